#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py
# Cells and routes of an ECO layout against its base
# ==============================================================================

import argparse
import re
import sys


def sections(path):
    """Components as name -> (master, place) and routed nets as name -> routing text."""
    components = {}
    nets = {}
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None:
                continue
            current.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(current)
            current = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s+(.*?)\s*;", text)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(3))
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)\s+(.*)", text)
                if match:
                    body = match.group(2)
                    routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
                    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:body.find("+")] if "+" in body else body))
                    nets[match.group(1)] = (pins, routing)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="ECO layout against its base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--fill", default="FILLER", help="name prefix of fill cells, left out")
    args = parser.parse_args()

    base_cells, base_nets = sections(args.base)
    eco_cells, eco_nets = sections(args.eco)

    def real(cells):
        return {name: value for name, value in cells.items() if not name.startswith(args.fill)}

    base_cells = real(base_cells)
    eco_cells = real(eco_cells)
    moved = sorted(name for name in base_cells if name in eco_cells and eco_cells[name] != base_cells[name])
    removed = sorted(name for name in base_cells if name not in eco_cells)
    added = sorted(name for name in eco_cells if name not in base_cells)

    new_nets = sorted(name for name in eco_nets if name not in base_nets)
    lost_nets = sorted(name for name in base_nets if name not in eco_nets)
    repinned = sorted(name for name in base_nets if name in eco_nets and eco_nets[name][0] != base_nets[name][0])
    rerouted = sorted(name for name in base_nets if name in eco_nets and eco_nets[name][0] == base_nets[name][0]
                      and eco_nets[name][1] != base_nets[name][1])
    kept = sum(1 for name in base_nets if name in eco_nets and eco_nets[name] == base_nets[name])

    print("cells: %d in the base, %d added, %d moved or resized, %d removed (fill left out)"
          % (len(base_cells), len(added), len(moved), len(removed)))
    print("nets: %d in the base, %d added, %d removed, %d with changed pins, %d rerouted with the same pins, "
          "%d kept exactly" % (len(base_nets), len(new_nets), len(lost_nets), len(repinned), len(rerouted), kept))
    for title, names in (("moved", moved), ("removed", removed), ("nets removed", lost_nets),
                         ("rerouted with the same pins", rerouted)):
        for name in names[:20]:
            print("  %s: %s" % (title, name))
        if len(names) > 20:
            print("  %s: %d more" % (title, len(names) - 20))
    return 1 if moved or removed or lost_nets else 0


if __name__ == "__main__":
    sys.exit(main())
