#!/usr/bin/env python3
# ==============================================================================
# sim_netlist.py
# Layout netlist prepared for simulation on kit models
# ==============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The kit's Verilog models exist for the RVT cells only. LVT and SLVT cells
# have the same function, so they are simulated on the RVT models.
OTHER_VT = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(?=\s)", re.M)


def model_files(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    return files


def reconnect(text, design, rules):
    """Moves pins onto other nets, for the deliberate faults of the tests."""
    for instance_name, pin, source_name, source_pin in rules:
        for name in (instance_name, source_name):
            if name not in design.instances:
                raise netlist.NetlistError("no instance %s in the netlist" % name)
        source = design.instances[source_name].net(source_pin)
        if source is None:
            raise netlist.NetlistError("%s has no single net on %s" % (source_name, source_pin))
        start = text.find(netlist.verilog_name(instance_name).rstrip() + " ")
        end = text.find(";", start)
        if start < 0 or end < 0:
            raise netlist.NetlistError("instance %s not found in the text" % instance_name)
        statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin,
                                   ".%s(%s)" % (pin, netlist.verilog_name(source)),
                                   text[start:end])
        if count != 1:
            raise netlist.NetlistError("pin %s of %s not found" % (pin, instance_name))
        text = text[:start] + statement + text[end:]
        print("fault: %s.%s now on %s (from %s.%s)" % (instance_name, pin, source, source_name, source_pin))
    return text


def read_rules(path):
    rules = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4:
                raise netlist.NetlistError("%s: unparsed line %r" % (path, line))
            rules.append(words)
    if not rules:
        raise netlist.NetlistError("%s holds no reconnection" % path)
    return rules


def main():
    parser = argparse.ArgumentParser(description="simulation copy of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="models of the memories")
    parser.add_argument("--list", help="file list for the simulator, models first")
    parser.add_argument("--reconnect", help="file of deliberate reconnections: INSTANCE PIN FROM_INSTANCE FROM_PIN")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text, mapped = OTHER_VT.subn(r"\1R", text)
        if args.reconnect:
            design = netlist.Netlist(args.netlist)
            text = reconnect(text, design, read_rules(args.reconnect))
        with open(args.out, "w") as handle:
            handle.write(text)

        # Every cell must have a model
        models = model_files(args.models) + args.macro_models
        outputs = netlist.model_outputs(models)
        design = netlist.Netlist(args.out)
        missing = sorted({instance.master for instance in design.instances.values()
                          if instance.master not in outputs})
    except (OSError, netlist.NetlistError) as error:
        print("FAIL  %s" % error)
        return 1
    if missing:
        print("FAIL  cells without a model: %s" % ", ".join(missing))
        return 1

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(os.path.abspath(path) + "\n" for path in models + [args.out]))
    print("%s: %d cells, %d moved from LVT or SLVT to the RVT models" % (
        args.out, len(design.instances), mapped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
