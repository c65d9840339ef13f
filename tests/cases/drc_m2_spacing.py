#!/usr/bin/env python3
# ==============================================================================
# drc_m2_spacing.py
# Two M2 bars too close, drawn into a GDS copy
# ==============================================================================

import sys

import klayout.db as db

from drc_fault_window import arguments, window_place

M2 = (20, 0)
GAP_UM = 0.012
LENGTH_UM = 1.0
CLEARANCE_UM = 1.0

# The deck drops an M2 spacing marker that touches an edge of 36 nm or less,
# so bars of the minimum width (18 nm ends) would pass. These are wider.
WIDTH_UM = 0.072


def main():
    args = arguments("two M2 bars 12 nm apart at a window's centre")
    die, columns, rows, column, row = window_place(args)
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
