#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chains traced through a netlist, with their lengths
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from sim_netlist import model_files  # noqa: E402

# Cells that repair may put on a shift path, passed through by the trace
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, default=1.1, help="longest chain over the mean, at most")
    parser.add_argument("--locate", help="print the chain that holds this flop")
    parser.add_argument("--table", help="lengths and inversions for the testbench, one hex word a chain")
    args = parser.parse_args()

    try:
        outputs = netlist.model_outputs(model_files(args.models) + args.macro_models)
        design = netlist.Netlist(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        print("FAIL  %s" % error)
        return 1

    def is_output(master, pin):
        if master not in outputs:
            raise netlist.NetlistError("no model of %s" % master)
        return pin in outputs[master]

    try:
        loads, drivers = design.loads_and_drivers(is_output)
    except netlist.NetlistError as error:
        print("FAIL  %s" % error)
        return 1
    aliases = {}
    for target, source in design.assigns:
        aliases.setdefault(source, []).append(target)

    # Spare flops have every input tied low, the clock too, and stay off the
    # chains
    def tied_low(net):
        driver = drivers.get(net)
        return driver is not None and design.instances[driver[0]].master.startswith("TIELO")

    scan_flops = []
    spare_flops = []
    for name, instance in design.instances.items():
        if instance.master.startswith("SDFH"):
            (spare_flops if tied_low(instance.net("CLK")) else scan_flops).append(name)

    def next_stage(net):
        """Scan inputs and scan outputs reached from a net through buffers, inverters
        and assigns, each with the number of inversions on the way."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if design.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for target in aliases.get(current, []):
                todo.append((target, inversions))
            for name, pin in loads.get(current, []):
                instance = design.instances[name]
                if pin == "SI" and instance.master.startswith("SDFH"):
                    found.append(("flop", name, inversions))
                elif pin == "A" and instance.master.startswith(BUFFERS + INVERTERS):
                    odd = instance.master.startswith(INVERTERS)
                    todo.append((instance.net("Y"), inversions + odd))
        return found

    # ----------------------------------------------------------------------------
    # Trace
    # ----------------------------------------------------------------------------

    faults = []
    chains = []
    on_chain = set()
    chain_of = {}
    for index in range(args.chains):
        start = "scan_in[%d]" % index
        end = "scan_out[%d]" % index
        if design.ports.get(start) != "input" or design.ports.get(end) != "output":
            faults.append("no port %s or %s" % (start, end))
            chains.append(None)
            continue
        net = start
        length = 0
        inversions = 0
        first = last = None
        while True:
            found = next_stage(net)
            if len(found) != 1:
                names = ", ".join(name for kind, name, odd in found) or "nothing"
                faults.append("chain %d: after %d flops, %s leads to %s" % (index, length, net, names))
                break
            kind, name, odd = found[0]
            inversions += odd
            if kind == "port":
                if name != end:
                    faults.append("chain %d ends at %s" % (index, name))
                break
            if name in on_chain:
                faults.append("chain %d: %s is on a chain already" % (index, name))
                break
            on_chain.add(name)
            chain_of[name] = index
            length += 1
            inversions += 1
            first = first or name
            last = name
            net = design.instances[name].net("QN")
        chains.append((length, inversions % 2, first, last))

    # ----------------------------------------------------------------------------
    # Lengths
    # ----------------------------------------------------------------------------

    print("%-6s %7s %9s  %s" % ("chain", "length", "inverted", "first and last flop"))
    for index, chain in enumerate(chains):
        if chain:
            length, inverted, first, last = chain
            print("%-6d %7d %9s  %s ... %s" % (index, length, "yes" if inverted else "no", first, last))
    lengths = [chain[0] for chain in chains if chain]
    stitched = sum(lengths)
    if stitched != len(scan_flops):
        faults.append("%d of %d scan flops are on a chain" % (stitched, len(scan_flops)))
    if lengths:
        mean = stitched / float(args.chains)
        print("mean %.1f, longest %d (%.3f x mean, limit %.2f)" % (
            mean, max(lengths), max(lengths) / mean if mean else 0.0, args.spread))
        if max(lengths) > args.spread * mean:
            faults.append("longest chain %d is over %.2f x the mean %.1f" % (max(lengths), args.spread, mean))

    if args.table:
        with open(args.table, "w") as handle:
            for chain in chains:
                length, inverted = (chain[0], chain[1]) if chain else (0, 0)
                handle.write("%05x\n" % (inverted << 16 | length))

    if args.locate:
        chain = chain_of.get(args.locate)
        if chain is None:
            faults.append("%s is on no chain" % args.locate)
        else:
            print("located: %s is on chain %d" % (args.locate, chain))

    for fault in faults:
        print("FAIL  %s" % fault)
    if faults:
        return 1
    print("PASS  %d chains, %d scan flops, %d spare flops off the chains" % (args.chains, stitched, len(spare_flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
