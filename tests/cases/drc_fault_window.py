# ==============================================================================
# drc_fault_window.py
# Arguments and window of the DRC fault cases
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff"))
import drc_windows  # noqa: E402


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for its outline")
    parser.add_argument("--grid", default="16x16")
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def window_place(args):
    """The die's box in um, the grid's columns and rows, and the window's
    column and row, numbered from the die's south-west corner"""
    columns, rows = (int(word) for word in args.grid.split("x"))
    outline, _ = drc_windows.read_def(args.def_file)
    return outline.bbox(), columns, rows, args.window % columns, args.window // columns


def window_box(args):
    die, columns, rows, column, row = window_place(args)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    return db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                   die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
