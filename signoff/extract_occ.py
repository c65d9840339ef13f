#!/usr/bin/env python3
# ==============================================================================
# extract_occ.py
# One clock controller cut out of the chem netlist
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from sim_netlist import model_files  # noqa: E402

# A controller and its port buffers are a few dozen cells. A larger cone has
# left the controller through some net, and is refused.
CONE_LIMIT = 200

TREE_CELLS = ("BUF", "HB", "INV")


def main():
    parser = argparse.ArgumentParser(description="one clock controller cut out of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--instance", required=True, help="the controller's instance, e.g. u_occ_core")
    parser.add_argument("--ports", nargs="+", required=True,
                        help="controller port = chem port, e.g. clk_pll=clk_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outputs = netlist.model_outputs(model_files(args.models) + args.macro_models)
        design = netlist.Netlist(args.netlist)
        loads, drivers = design.loads_and_drivers(lambda master, pin: pin in outputs.get(master, ()))
    except (OSError, netlist.NetlistError) as error:
        print("FAIL  %s" % error)
        return 1
    sources = {target: source for target, source in design.assigns}
    ports = dict(word.split("=", 1)[::-1] for word in args.ports)

    # The controller's output is its clock mux
    muxes = [instance for name, instance in design.instances.items()
             if name.startswith(args.instance + ".u_mux") and instance.master.startswith("AO22")]
    if len(muxes) != 1:
        print("FAIL  expected one AO22 mux in %s, found %d" % (args.instance, len(muxes)))
        return 1
    mux_output = muxes[0].net("Y")

    # The clock is observed behind the tree: from the mux through buffers and
    # inverters alone, at the register clock pin at the end of the longest run
    observed, depth, inversions = mux_output, 0, 0
    todo = [(mux_output, 0, 0)]
    while todo:
        net, stages, odd = todo.pop()
        for name, pin in loads.get(net, []):
            instance = design.instances[name]
            if instance.master.startswith(TREE_CELLS) and pin == "A":
                todo.append((instance.net("Y"), stages + 1, odd + instance.master.startswith("INV")))
            elif pin == "CLK" and instance.master.startswith(("SDFH", "DFFH")) and stages >= depth:
                observed, depth, inversions = net, stages, odd
    print("observed at %s, %d buffers or inverters behind the mux%s" % (
        observed, depth, ", inverted" if inversions % 2 else ""))

    # ----------------------------------------------------------------------------
    # Cone of the observed net, back to the ports
    # ----------------------------------------------------------------------------

    cells = {}
    nets = set()
    todo = [observed]
    while todo:
        net = todo.pop()
        while net in sources:
            net = sources[net]
        if net in nets:
            continue
        nets.add(net)
        if net in ports or net.startswith(("1'b", "1'h")):
            continue
        if design.ports.get(net) == "input":
            print("FAIL  the controller's cone reaches port %s, which --ports does not name" % net)
            return 1
        if net not in drivers:
            print("FAIL  net %s in the controller's cone has no driver" % net)
            return 1
        name, pin = drivers[net]
        if name in cells:
            continue
        cells[name] = design.instances[name]
        if len(cells) > CONE_LIMIT:
            print("FAIL  the cone of %s passes %d cells, so it has left the controller" % (observed, CONE_LIMIT))
            return 1
        for input_pin, bits in cells[name].pins.items():
            if input_pin not in outputs[cells[name].master]:
                todo.extend(bits)

    for port in ports:
        if port not in nets:
            print("note: port %s is not in the cone" % port)

    # ----------------------------------------------------------------------------
    # Module
    # ----------------------------------------------------------------------------

    wire = {}
    for net in sorted(nets):
        if net in ports:
            wire[net] = ports[net]
        elif not net.startswith(("1'b", "1'h")):
            wire[net] = "n%d" % len(wire)
    lines = ["module occ (", "  input  clk_pll,", "  input  clk_test,", "  input  test_mode,",
             "  input  scan_en,", "  input  double_pulse,", "  output clk_out", ");", ""]
    lines += ["  wire %s;" % name for net, name in sorted(wire.items(), key=lambda item: item[1])
              if net not in ports]
    root = observed
    while root in sources:
        root = sources[root]
    lines += ["", "  assign clk_out = %s;" % wire[root], ""]
    for name in sorted(cells):
        instance = cells[name]
        connections = []
        for pin, bits in instance.pins.items():
            resolved = []
            for bit in bits:
                while bit in sources:
                    bit = sources[bit]
                resolved.append(wire.get(bit, bit))
            connections.append(".%s(%s)" % (pin, resolved[0] if len(resolved) == 1 else "{%s}" % ", ".join(resolved)))
        lines.append("  %s %s(%s);" % (instance.master, netlist.verilog_name(name), ", ".join(connections)))
    lines += ["", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    masters = sorted({instance.master for instance in cells.values()})
    print("%s: %d cells (%s)" % (args.out, len(cells), ", ".join(masters)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
