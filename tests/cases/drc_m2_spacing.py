#!/usr/bin/env python3
# ==============================================================================
# drc_m2_spacing.py
# Two M2 bars too close, drawn into a GDS copy
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff"))
import drc_windows  # noqa: E402

M2 = (20, 0)
GAP_UM = 0.012
LENGTH_UM = 1.0
CLEARANCE_UM = 1.0

# The deck drops an M2 spacing marker that touches an edge of 36 nm or less,
# so bars of the minimum width (18 nm ends) would pass. These are wider.
WIDTH_UM = 0.072


def main():
    parser = argparse.ArgumentParser(description="two M2 bars 12 nm apart at a window's centre")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for its outline")
    parser.add_argument("--grid", default="16x16")
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns, rows = (int(word) for word in args.grid.split("x"))
    outline, _ = drc_windows.read_def(args.def_file)
    die = outline.bbox()
    column, row = args.window % columns, args.window // columns
    x = round(die.left + (column + 0.5) * die.width() / columns, 3)
    y = round(die.bottom + (row + 0.5) * die.height() / rows, 3)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.layer(*M2)
    bars = [db.DBox(x, y, x + WIDTH_UM, y + LENGTH_UM),
            db.DBox(x + WIDTH_UM + GAP_UM, y, x + 2 * WIDTH_UM + GAP_UM, y + LENGTH_UM)]

    # The bars must stand alone, so that the one marker they cause is theirs
    area = bars[0] + bars[1]
    near = db.RecursiveShapeIterator(layout, top, layer, area.enlarged(CLEARANCE_UM, CLEARANCE_UM).to_itype(layout.dbu),
                                     False)
    if not near.at_end():
        print("drc_m2_spacing.py: window %d has M2 within %.1f um of its centre" % (args.window, CLEARANCE_UM))
        return 1

    for bar in bars:
        top.shapes(layer).insert(bar.to_itype(layout.dbu))
    layout.write(args.out)
    print("drc_m2_spacing.py: M2 bars %s and %s (%.0f nm apart) drawn in window %d of %s"
          % (bars[0], bars[1], GAP_UM * 1000, args.window, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
