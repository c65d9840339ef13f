#!/usr/bin/env python3
# ==============================================================================
# drc_latchup_taps.py
# Taps removed around one window of a GDS copy
# ==============================================================================

# A deliberate bad input: the copy breaks ACTIVE.LUP.1, and the DRC window
# check must fail on it.

import sys

import klayout.db as db

from drc_fault_window import arguments, drc_windows, window_box

# Devices of the clip may stick out of it by a cell height
CLEARANCE_UM = 1.0


def main():
    args = arguments("a GDS copy without the taps within latch-up distance of a window")
    window = window_box(args)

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
