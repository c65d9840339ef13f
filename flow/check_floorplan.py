#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Outline, notch, pin, macro and chain checks on a DEF
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys

# Macro rules: instance, master and required orientation (None: any allowed)
MACROS = [
    ("u_hist0", "fakeram_256x128", "S"),
    ("u_hist1", "fakeram_256x128", "N"),
    ("u_tap0a", "fakeregfile_32x46", None),
    ("u_tap0b", "fakeregfile_32x46", None),
    ("u_tap1a", "fakeregfile_32x46", None),
    ("u_tap1b", "fakeregfile_32x46", None),
    ("u_cal", "fakeram7_128x64", None),
]

# DEF orientations: N is R0, S is R180, FN is MY and FS is MX. The others
# turn by 90 degrees, which stands the macros' M4 pin stubs across the tracks.
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
UPRIGHT = {"N", "S", "FN", "FS"}

# In R0 the signal pins are on the west edge, and R180 and MY bring them east
PINS_EAST = {"S", "FN"}

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def expand(word):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            ports = [port for word in words[2:] for port in expand(word)]
            rows.append((words[0], words[1], ports))
    return rows


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def points_of(text):
    return [(x, y) for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", text)]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
        self.die = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in points_of(die)]

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
                self.components[name] = (master, x, y, place.group(4))
            else:
                self.components[name] = (master, None, None, None)

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            box = None
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                box = tuple(value / self.dbu for value in (
                    x + int(layer.group(2)), y + int(layer.group(3)),
                    x + int(layer.group(4)), y + int(layer.group(5))))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL",
                               "layer": layer.group(1) if layer else None, "box": box}

        self.special = self.wires(section(text, "SPECIALNETS"), extend=False)
        self.signal = self.wires(section(text, "NETS"), extend=True)
        self.connections = {}
        for statement in statements(section(text, "NETS")):
            match = re.match(r"-\s+(\S+)", statement)
            if match:
                body = statement.split("+")[0]
                self.connections[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    def wires(self, text, extend):
        """Segments of routed wires: net, layer and box in microns."""
        found = []
        for statement in statements(text):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            net = match.group(1)
            for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                width = 0.0
                if len(words) > 1 and re.match(r"^\d+$", words[1]):
                    width = int(words[1]) / self.dbu
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
                if rect:
                    x0, y0, x1, y1 = (int(value) / self.dbu for value in rect.groups())
                    found.append((net, layer, (x0, y0, x1, y1)))
                    continue
                x, y = None, None
                trail = []
                for px, py in points_of(part):
                    x = x if px == "*" else int(px) / self.dbu
                    y = y if py == "*" else int(py) / self.dbu
                    trail.append((x, y))
                # A regular wire extends half its width past each point, a
                # special wire ends at its points (the DEF rule), so a supply
                # strap that stops at the notch's edge stays out of it.
                half = width / 2.0
                if len(trail) == 1:
                    trail.append(trail[0])
                for (x0, y0), (x1, y1) in zip(trail, trail[1:]):
                    along_x = half if extend or x0 == x1 else 0.0
                    along_y = half if extend or y0 == y1 else 0.0
                    found.append((net, layer, (min(x0, x1) - along_x, min(y0, y1) - along_y,
                                               max(x0, x1) + along_x, max(y0, y1) + along_y)))
        return found


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def l_corners(points):
    xs = sorted(set(x for x, y in points))
    ys = sorted(set(y for x, y in points))
    if len(xs) != 3 or len(ys) != 3 or len(points) != 6:
        return None
    return {"lx": xs[0], "nx": xs[1], "ux": xs[2], "ly": ys[0], "ny": ys[1], "uy": ys[2]}


def overlaps(a, b, slack=1e-3):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def component_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", required=True, help="folder of the LEF files")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="utilization tolerance in points of percent")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-spread", type=float, default=1.1)
    parser.add_argument("--macro", action="append", default=[], metavar="WRAPPER:MASTER[:ORIENTATION]",
                        help="a macro to expect in place of the seven of Release 1.1, orientation as R0, R180, MY or MX")
    args = parser.parse_args()

    macros = MACROS
    if args.macro:
        turn = {value: key for key, value in ORIENT_NAMES.items()}
        macros = []
        for word in args.macro:
            fields = word.split(":")
            if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] not in turn):
                print("FAIL  bad macro setting %s" % word)
                return 1
            macros.append((fields[0], fields[1], turn[fields[2]] if len(fields) == 3 else None))

    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL  " + text)

    for path in (args.def_file, args.config, args.pin_order):
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    design = Design(args.def_file)
    order = read_pin_order(args.pin_order)
    if not sizes or not design.components:
        print("FAIL  no cells read from %s or %s" % (args.lef, args.def_file))
        return 1

    # Outline
    die = l_corners(design.die)
    if die is None:
        print("FAIL  the die is not an L: %s" % design.die)
        return 1
    margin = float(config["OUTLINE_DIE_MARGIN"])
    core = {key: value + (margin if key in ("lx", "ly") else -margin) for key, value in die.items()}
    core_area = ((core["ux"] - core["lx"]) * (core["uy"] - core["ly"])
                 - (core["ux"] - core["nx"]) * (core["uy"] - core["ny"]))
    notch = (die["nx"], die["ny"], die["ux"], die["uy"])
    print("die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" % (
        die["ux"], die["uy"], die["ux"] - die["nx"], die["uy"] - die["ny"], die["nx"], die["ny"]))

    # Utilization over the L: cells, taps and macros, fill and decap left out
    used = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if master not in sizes:
            fault("no LEF size for %s (%s)" % (name, master))
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    target = float(config["OUTLINE_UTILIZATION"])
    utilization = 100.0 * used / core_area
    print("utilization %.1f%% of the L's %.1f um2 (target %.0f%% +- %.1f)" % (
        utilization, core_area, target, args.tolerance))
    if abs(utilization - target) > args.tolerance:
        fault("utilization %.1f%% is off %.0f%% by more than %.1f points" % (utilization, target, args.tolerance))

    # Nothing in the notch
    for name in design.components:
        master, x, y, orient = design.components[name]
        if x is None:
            continue
        if overlaps(component_box(design, sizes, name), notch):
            fault("cell %s (%s) lies in the notch" % (name, master))
    for name, pin in design.pins.items():
        if pin["box"] and overlaps(pin["box"], notch):
            fault("pin %s lies in the notch" % name)
    for net, layer, box in design.special:
        if overlaps(box, notch):
            fault("supply %s on %s lies in the notch at (%.3f, %.3f)" % (net, layer, box[0], box[1]))
            break
    for net, layer, box in design.signal:
        if overlaps(box, notch):
            fault("wire of %s on %s lies in the notch" % (net, layer))

    # Signal layers
    for net, layer, box in design.signal:
        if re.match(r"^M\d+$", layer) and layer not in SIGNAL_LAYERS:
            fault("net %s is routed on %s, above M7" % (net, layer))
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and pin["layer"] not in SIGNAL_LAYERS:
            fault("pin %s is on %s, above M7" % (name, pin["layer"]))

    # Pins on the edge that the pin order gives, in its order
    edges = {
        "south": ("y", die["ly"], die["lx"], die["ux"]),
        "north": ("y", die["uy"], die["lx"], die["nx"]),
        "west": ("x", die["lx"], die["ly"], die["uy"]),
        "east": ("x", die["ux"], die["ly"], die["ny"]),
        "notch_v": ("x", die["nx"], die["ny"], die["uy"]),
        "notch_h": ("y", die["ny"], die["nx"], die["ux"]),
    }
    listed = set()
    for edge, place, ports in order:
        if edge not in edges:
            fault("pin order names an unknown edge %s" % edge)
            continue
        axis, level, start, end = edges[edge]
        positions = []
        for port in ports:
            listed.add(port)
            pin = design.pins.get(port)
            if pin is None or pin["box"] is None:
                fault("port %s of the pin order has no placed pin" % port)
                continue
            x0, y0, x1, y1 = pin["box"]
            across = (x0, x1) if axis == "x" else (y0, y1)
            along = ((y0 + y1) / 2.0) if axis == "x" else ((x0 + x1) / 2.0)
            if not (across[0] - 1e-3 <= level <= across[1] + 1e-3) or not (start <= along <= end):
                fault("pin %s is not on the %s edge" % (port, edge))
            positions.append(along)
        if positions != sorted(positions):
            fault("pins %s ... are not in the pin order along %s" % (ports[0], edge))
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and name not in listed:
            fault("pin %s is not in the pin order" % name)

    # Macros: orientation and the channel in front of the pin edge
    channel = float(config["MACRO_CHANNEL"])
    macro_boxes = {}
    for wrapper, master, orient in macros:
        found = [name for name, (m, x, y, o) in design.components.items()
                 if m == master and re.match(r"^%s[./]" % re.escape(wrapper), name)]
        if len(found) != 1:
            fault("expected one %s in %s, found %d" % (master, wrapper, len(found)))
            continue
        name = found[0]
        placed = design.components[name][3]
        if placed not in UPRIGHT:
            fault("%s is turned by 90 degrees (%s)" % (name, ORIENT_NAMES.get(placed, placed)))
        if orient and placed != orient:
            fault("%s is in %s, not %s" % (name, ORIENT_NAMES.get(placed, placed), ORIENT_NAMES[orient]))
        box = component_box(design, sizes, name)
        if not (core["lx"] - 1e-3 <= box[0] and box[2] <= core["ux"] + 1e-3
                and core["ly"] - 1e-3 <= box[1] and box[3] <= core["uy"] + 1e-3) or overlaps(box, notch):
            fault("%s lies outside the core" % name)
        macro_boxes[name] = (box, placed)
    for name, (box, placed) in macro_boxes.items():
        if placed in PINS_EAST:
            lane = (box[2], box[1], box[2] + channel, box[3])
        else:
            lane = (box[0] - channel, box[1], box[0], box[3])
        for other, (other_box, _) in macro_boxes.items():
            if other != name and overlaps(lane, other_box):
                fault("%s enters the pin channel of %s" % (other, name))
            if other != name and overlaps(box, other_box):
                fault("%s overlaps %s" % (other, name))

    # Scan chains, once stitched: from each scan_in through the SI pins to a scan_out
    ties = {net for net, pins in design.connections.items()
            if any(pin == "Y" or pin == "L" for inst, pin in pins
                   if inst in design.components and design.components[inst][0].startswith("TIELO"))}
    scan_inputs = [(net, inst) for net, pins in design.connections.items() for inst, pin in pins if pin == "SI"]
    if scan_inputs and all(net in ties for net, inst in scan_inputs):
        print("scan chains not stitched yet: %d scan inputs tied low" % len(scan_inputs))
    elif scan_inputs:
        si_of_net = {}
        for net, inst in scan_inputs:
            si_of_net.setdefault(net, []).append(inst)
        qn_net = {inst: net for net, pins in design.connections.items() for inst, pin in pins if pin == "QN"}
        # Buffers and inverters that repair puts on a shift path are passed through
        through = {}
        output_net = {inst: net for net, pins in design.connections.items() for inst, pin in pins if pin == "Y"}
        for net, pins in design.connections.items():
            for inst, pin in pins:
                master = design.components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "HB")) and inst in output_net:
                    through.setdefault(net, []).append(output_net[inst])
        def reach(net):
            """Scan inputs and nets reached from a net through buffers and inverters."""
            nets, flops, todo = [], [], [net]
            while todo:
                current = todo.pop()
                if current in nets:
                    continue
                nets.append(current)
                flops.extend(si_of_net.get(current, []))
                todo.extend(through.get(current, []))
            return flops, nets

        lengths = []
        for index in range(args.chains):
            net = next((n for n, pins in design.connections.items()
                        if ("PIN", "scan_in[%d]" % index) in pins), None)
            length = 0
            seen = set()
            nets = []
            while net is not None and net not in seen:
                seen.add(net)
                flops, nets = reach(net)
                if len(flops) != 1:
                    break
                length += 1
                net = qn_net.get(flops[0])
            ends = net is not None and any(("PIN", "scan_out[%d]" % index) in design.connections.get(n, [])
                                           for n in reach(net)[1])
            if not ends:
                fault("chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
            lengths.append(length)
        # Spare flip-flops, added by an ECO, keep their scan input and their
        # clock tied low
        clock_net = {inst: net for net, pins in design.connections.items() for inst, pin in pins if pin == "CLK"}
        spares = sum(1 for net, inst in scan_inputs if net in ties and clock_net.get(inst) in ties)
        stitched = sum(lengths)
        print("chains %s, %d of %d scan flops, %d spare flops with the scan input tied low"
              % (lengths, stitched, len(scan_inputs) - spares, spares))
        if stitched != len(scan_inputs) - spares:
            fault("%d scan flops are on no chain" % (len(scan_inputs) - spares - stitched))
        mean = stitched / float(args.chains)
        if lengths and max(lengths) > args.chain_spread * mean:
            fault("longest chain %d is over %.2f times the mean %.1f" % (max(lengths), args.chain_spread, mean))

    print("%s: %d faults" % ("FAILED" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
