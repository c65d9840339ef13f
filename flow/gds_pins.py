# ==============================================================================
# gds_pins.py
# Block pin shapes copied onto their drawing layers
# ==============================================================================
"""The stream-out puts the block's pin shapes on the pin datatype of each
metal only. Checks that read the drawing datatype then see the wires stop
short of the pins, so the top cell's pin shapes are copied onto it.

Usage: gds_pins.py GDS [--pin-datatype 251] [--drawing-datatype 0]
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: {args.gds} has {len(tops)} top cells, not one")
    top = tops[0]

    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        # Only what the drawing layer lacks, so a second run adds nothing
        drawing = layout.layer(info.layer, args.drawing_datatype)
        missing = db.Region(shapes) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        copied += shapes.size()
        print(f"gds_pins: {shapes.size()} pin shapes of layer {info.layer} "
              f"on datatype {args.drawing_datatype} too ({missing.count()} pieces added)")
    if copied == 0:
        sys.exit(f"gds_pins: no pin shapes on datatype {args.pin_datatype} in {top.name}")

    temporary = args.gds + ".pins.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)


if __name__ == "__main__":
    main()
