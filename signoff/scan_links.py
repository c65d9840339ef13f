#!/usr/bin/env python3
# ==============================================================================
# scan_links.py
# Scan link lengths and buffers of a routed DEF
# ==============================================================================

import argparse
import re
import sys

BUFFER_CELLS = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOPS = re.compile(r"^SDFH")


def read_def(path):
    """Places of cells and pins, cell masters, and each net's connections and
    routed length in um."""
    units = 1000.0
    cells, pins, nets = {}, {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text, statement = statement, []
            if section == "COMPONENTS":
                name, master = text[1], text[2]
                if "PLACED" in text or "FIXED" in text:
                    at = text.index("PLACED") if "PLACED" in text else text.index("FIXED")
                    cells[name] = (master, int(text[at + 2]) / units, int(text[at + 3]) / units)
                else:
                    cells[name] = (master, None, None)
            elif section == "PINS":
                name = text[1]
                for key in ("PLACED", "FIXED"):
                    if key in text:
                        at = text.index(key)
                        pins[name] = (int(text[at + 2]) / units, int(text[at + 3]) / units)
            elif section == "NETS":
                name = text[1]
                connections = []
                position = 2
                while position < len(text) and text[position] == "(":
                    connections.append((text[position + 1], text[position + 2]))
                    position += 4
                nets[name] = (connections, routed_length(text[position:], units))
    return cells, pins, nets


def routed_length(words, units):
    length = 0.0
    previous = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            previous = None
        elif word == "(":
            x, y = words[position + 1], words[position + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            position += 3
            continue
        position += 1
    return length / units


def main():
    parser = argparse.ArgumentParser(description="scan link lengths and buffers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    cells, pins, nets = read_def(args.def_file)
    net_of_pin = {}
    output_net = {}
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
            if inst != "PIN" and pin in ("Y", "QN"):
                output_net[inst] = net

    def place(inst, pin):
        if inst == "PIN":
            return pins[pin]
        return cells[inst][1:]

    # Wire counts only on nets that serve the link alone, since a flop's
    # output net also carries its functional loads
    def own(net, length):
        return length if len(nets[net][0]) == 2 else 0.0

    def next_link(net, seen):
        """Depth first through buffers and inverters to the next SI pin or
        scan output: the element, the buffers passed and their routed wire."""
        connections, length = nets[net]
        for inst, pin in connections:
            if inst == "PIN" and pin.startswith("scan_out"):
                return (inst, pin), [], own(net, length)
            if inst == "PIN" or inst in seen:
                continue
            master = cells[inst][0]
            if pin == "SI" and SCAN_FLOPS.match(master):
                return (inst, pin), [], own(net, length)
            if pin == "A" and BUFFER_CELLS.match(master) and inst in output_net:
                seen.add(inst)
                found = next_link(output_net[inst], seen)
                if found:
                    element, buffers, tail = found
                    return element, [inst] + buffers, own(net, length) + tail
        return None

    total_manhattan = total_routed = 0.0
    buffers_by_kind = {}
    longest = (0.0, None)
    failures = 0
    print("%-6s %6s %12s %12s %8s %8s" % ("chain", "flops", "links (um)", "own wire (um)", "buffers", "hold"))
    for index in range(args.chains):
        port = "scan_in[%d]" % index
        if ("PIN", port) not in net_of_pin:
            print("FAIL  no net on %s" % port)
            failures += 1
            continue
        net = net_of_pin[("PIN", port)]
        here = place("PIN", port)
        flops = manhattan = routed = 0.0
        buffers = hold = 0
        while True:
            found = next_link(net, set())
            if found is None:
                print("FAIL  chain %d breaks after %s" % (index, net))
                failures += 1
                break
            (inst, pin), passed, length = found
            there = place(inst, pin)
            step = abs(there[0] - here[0]) + abs(there[1] - here[1])
            manhattan += step
            routed += length
            buffers += len(passed)
            for name in passed:
                kind = "port" if name.endswith("port_buffer") else re.sub(r"[0-9_]+$", "", name) or "other"
                buffers_by_kind[kind] = buffers_by_kind.get(kind, 0) + 1
                hold += kind == "hold"
            if step > longest[0]:
                longest = (step, "chain %d to %s" % (index, inst if inst != "PIN" else pin))
            here = there
            if inst == "PIN":
                break
            flops += 1
            net = output_net.get(inst)
            if net is None:
                print("FAIL  %s drives no net" % inst)
                failures += 1
                break
        total_manhattan += manhattan
        total_routed += routed
        print("%-6d %6d %12.1f %12.1f %8d %8d" % (index, flops, manhattan, routed, buffers, hold))

    print("total links %.1f um from pin to pin, %.1f um routed on nets of their own" % (total_manhattan, total_routed))
    print("buffers on links: %s" % ", ".join("%s %d" % item for item in sorted(buffers_by_kind.items())))
    print("longest link %.1f um (%s)" % longest)
    placed = [name for name, (master, x, y) in cells.items() if x is not None]
    hold_buffers = [name for name in placed if re.match(r"^hold[0-9]+$", name)]
    print("hold buffers in the block %d" % len(hold_buffers))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
