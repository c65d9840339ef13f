# ==============================================================================
# def_pins.py
# Outline and port pins of a routed DEF
# ==============================================================================

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def read_def(path):
    """Returns the units per micron, the outline's points and the pins, in DEF units."""
    units = None
    outline = None
    pins = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
                if len(outline) == 2:
                    (lx, ly), (ux, uy) = outline
                    outline = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
            elif line.startswith("PINS "):
                pins = read_pins(lines)
                break
    if units is None or outline is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, outline, pins


def read_pins(lines):
    pins = []
    text = []
    for line in lines:
        if line.startswith("END PINS"):
            break
        text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        pin = Pin(words[1])
        port = []
        place = ((0, 0), "N")
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "PORT":
                if port:
                    pin.shapes.extend(placed(port, place))
                port = []
                place = ((0, 0), "N")
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                port.append((layer, numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
            index += 1
        pin.shapes.extend(placed(port, place))
        pins.append(pin)
    return pins


def placed(port, place):
    (x0, y0), orientation = place
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, (ax, ay, bx, by) in port:
        (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
        shapes.append((layer, (x0 + min(px, qx), y0 + min(py, qy), x0 + max(px, qx), y0 + max(py, qy))))
    return shapes


def l_corners(outline):
    """lx, ly, ux, uy of the box and nx, ny of the north-east notch's inner corner."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"the outline is not an L: {outline}")
    lx, nx, ux = xs
    ly, ny, uy = ys
    if (ux, uy) in outline or (nx, ny) not in outline:
        raise ValueError(f"the outline has no north-east notch: {outline}")
    return lx, ly, ux, uy, nx, ny


def edge_of(box, corners):
    """The edge of the L that a pin shape touches, or None."""
    lx, ly, ux, uy, nx, ny = corners
    x1, y1, x2, y2 = box
    if y1 == ly:
        return "south"
    if x1 == lx:
        return "west"
    if y2 == uy and x2 <= nx:
        return "north"
    if x2 == ux and y2 <= ny:
        return "east"
    if y2 == ny and x1 >= nx:
        return "notch_h"
    if x2 == nx and y1 >= ny:
        return "notch_v"
    return None
