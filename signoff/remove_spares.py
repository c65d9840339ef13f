#!/usr/bin/env python3
# ==============================================================================
# remove_spares.py
# Netlist copy without the spare cells and their ties
# ==============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_spares.py PREFIX IN.v OUT.v")
prefix, source, target = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# An instance statement runs from its master and name to the first ");"
statement = re.compile(r"^\s*\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\);\n", re.S | re.M)
text, cells = statement.subn("", text)
wire = re.compile(r"^\s*wire\s+\\?" + re.escape(prefix) + r"\S*\s*;\n", re.M)
text, wires = wire.subn("", text)
if cells == 0:
    sys.exit(f"remove_spares.py: no cell named {prefix}* in {source}")
if re.search(r"\b" + re.escape(prefix), text):
    sys.exit(f"remove_spares.py: {prefix}* is still named in the netlist after removal")

with open(target, "w") as handle:
    handle.write(text)
print(f"remove_spares.py: {cells} cells and {wires} wires named {prefix}* removed")
