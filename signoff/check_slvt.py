#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the standard cells in a layout
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Threshold voltage by the ASAP7 cell name's suffix
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Cells without logic: fill, decap and taps are counted apart
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def masters_of_def(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ValueError("no COMPONENTS section in %s" % path)
    declared = int(found.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(2), re.M)
    if len(masters) != declared:
        raise ValueError("%s declares %d components, %d were read" % (path, declared, len(masters)))
    return masters


def masters_of_netlist(path):
    with open(path) as handle:
        text = handle.read()
    # Instances of cells: a master name, an instance name and an opening bracket
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [master for master in masters if master not in ("module", "input", "output", "wire")]


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="structural Verilog")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    path = args.def_file or args.netlist
    try:
        masters = masters_of_def(path) if args.def_file else masters_of_netlist(path)
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1

    by_vt = Counter()
    physical = 0
    other = Counter()
    for master in masters:
        match = VT_SUFFIX.search(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            by_vt[VT_NAMES[match.group(1)]] += 1

    cells = sum(by_vt.values())
    if cells == 0:
        print("FAIL  no standard cells found in %s" % path)
        return 1

    print("%-8s %8s %7s" % ("Vt", "cells", "share"))
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        print("%-8s %8d %6.2f%%" % (vt, by_vt[vt], 100.0 * by_vt[vt] / cells))
    print("%-8s %8d" % ("total", cells))
    print("not counted: %d fill, decap and tap cells; %s" % (
        physical, ", ".join("%d %s" % (count, name) for name, count in sorted(other.items())) or "nothing else"))

    share = 100.0 * by_vt["SLVT"] / cells
    if share > args.limit:
        print("FAIL  SLVT share %.2f%% is over %.1f%%" % (share, args.limit))
        return 1
    print("PASS  SLVT share %.2f%% (limit %.1f%%)" % (share, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
