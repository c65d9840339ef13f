#!/usr/bin/env python3
# ==============================================================================
# drc_latchup_taps.py
# Taps removed around one window of a GDS copy
# ==============================================================================

# A deliberate bad input: the copy breaks ACTIVE.LUP.1, and the DRC window
# check must fail on it.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff"))
import drc_windows  # noqa: E402

# Devices of the clip may stick out of it by a cell height
CLEARANCE_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description="a GDS copy without the taps within latch-up distance of a window")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for its outline")
    parser.add_argument("--grid", default="16x16")
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns, rows = (int(word) for word in args.grid.split("x"))
    outline, _ = drc_windows.read_def(args.def_file)
    die = outline.bbox()
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    column, row = args.window % columns, args.window // columns
    window = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                     die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    taps = [instance for instance in top.each_inst() if instance.cell.name.startswith(drc_windows.TAP_PREFIX)]

    # Devices to leave without a tap
    devices = db.Region(top.begin_shapes_rec_touching(layout.layer(11, 0), window))
    devices = devices.interacting(db.Region(top.begin_shapes_rec_touching(layout.layer(7, 0), window)))
    if devices.is_empty():
        print("drc_latchup_taps.py: window %d holds no devices" % args.window)
        return 1

    # Every tap whose cell comes within the rule's distance of the clip goes,
    # which takes several neighbouring tap columns
    grow = drc_windows.MARGIN_UM + drc_windows.LATCH_UP_UM + CLEARANCE_UM
    region = window.enlarged(grow, grow)
    removed = [tap for tap in taps if tap.dbbox().touches(region)]
    if not removed:
        print("drc_latchup_taps.py: no tap lies within %.1f um of window %d" % (grow, args.window))
        return 1
    columns_x = sorted({round(tap.dbbox().left, 3) for tap in removed})
    kept = [tap.dbbox() for tap in taps if not tap.dbbox().touches(region)]
    for tap in removed:
        tap.delete()

    def distance(box):
        dx = max(window.left - box.right, box.left - window.right, 0.0)
        dy = max(window.bottom - box.top, box.bottom - window.top, 0.0)
        return (dx * dx + dy * dy) ** 0.5

    nearest = min(distance(box) for box in kept) if kept else float("inf")
    if nearest <= drc_windows.LATCH_UP_UM + drc_windows.MARGIN_UM:
        print("drc_latchup_taps.py: a tap stays %.3f um from window %d" % (nearest, args.window))
        return 1

    layout.write(args.out)
    print("drc_latchup_taps.py: %d taps in %d columns (x %s um) removed around window %d of %s"
          % (len(removed), len(columns_x), ", ".join("%.3f" % x for x in columns_x), args.window, args.out))
    print("drc_latchup_taps.py: the nearest tap left is %.3f um from the window, %d taps are left"
          % (nearest, len(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
