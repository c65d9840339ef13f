#!/usr/bin/env python3
# ==============================================================================
# remove_output.py
# Turns an output port of a netlist into a wire
# ==============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: remove_output.py MODULE PORT IN.v OUT.v")
module, port, source, target = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# Module header, non-ANSI: the port list holds bare names separated by commas
header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"remove_output.py: no module {module} with a port list in {source}")
names = header.group(1).split(",")
matches = [i for i, name in enumerate(names) if name.strip() == port]
if len(matches) != 1:
    sys.exit(f"remove_output.py: port {port} is listed {len(matches)} times in the header of {module}")
del names[matches[0]]

# Declaration inside that module alone
end = text.find("endmodule", header.end())
if end < 0:
    sys.exit(f"remove_output.py: module {module} has no endmodule")
body = text[header.end():end]
declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
body, count = declaration.subn(lambda found: found.group(1) + "wire " + (found.group(2) or "") + port + ";", body)
if count != 1:
    sys.exit(f"remove_output.py: output {port} is declared {count} times in {module}")

with open(target, "w") as handle:
    handle.write(text[:header.start(1)] + ",".join(names) + text[header.end(1):header.end()] + body + text[end:])
