# ==============================================================================
# check_views.py
# Hand-off views against the routed layout
# ==============================================================================

import argparse
import bisect
import fnmatch
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M8"
FREE_LAYERS = ["M9", "Pad"]

# Sign-off's own bound between a view and its layout: 1%, or 0.5 ps on small values
RELATIVE = 0.01
ABSOLUTE_PS = 0.5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units, outline, pins = None, None, {}
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    outline = list(zip(numbers[0::2], numbers[1::2]))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, port = set(), []
        for match in re.finditer(r"\+ (PORT)|\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"|\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if match.group(1):
                port = []
            elif match.group(2):
                port.append((match.group(2), [int(value) for value in match.group(3, 4, 5, 6)]))
            else:
                x0, y0, turn = int(match.group(7)), int(match.group(8)), TURN[match.group(9)]
                for layer, (ax, ay, bx, by) in port:
                    (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
                    shapes.add((layer, (x0 + min(px, qx), y0 + min(py, qy), x0 + max(px, qx), y0 + max(py, qy))))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return units, outline, pins


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, units):
    macro = {"size": None, "pins": {}, "obs": []}
    pin, layer, in_obs = None, None, False

    def dbu(values):
        return tuple(round(float(value) * units) for value in values)

    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = dbu([words[1], words[3]])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = dbu(words[1:5])
            if in_obs:
                macro["obs"].append((layer, box))
            elif pin is not None:
                pin["shapes"].add((layer, box))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] not in ("",):
            if len(words) == 2 and words[1] in macro["pins"]:
                pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


def l_region(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        raise SystemExit(f"check_views: the DEF's outline is not an L: {outline}")
    lx, nx, ux = xs
    ly, ny, uy = ys
    return (lx, ly, ux, uy), (nx, ny, ux, uy)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def check_lef(lef, units, outline, pins, clocks):
    box, notch = l_region(outline)
    macro = read_lef(lef, units)
    um = 1.0 / units
    if macro["size"] != (box[2] - box[0], box[3] - box[1]):
        fail(f"lef: SIZE {macro['size'][0] * um} by {macro['size'][1] * um} is not the DEF's box")

    for name, pin in sorted(pins.items()):
        other = macro["pins"].get(name)
        if other is None:
            fail(f"lef: pin {name} is missing")
            continue
        if other["direction"] != pin["direction"]:
            fail(f"lef: pin {name} direction {other['direction']}, the DEF has {pin['direction']}")
        use = "CLOCK" if name in clocks else pin["use"]
        if other["use"] != use:
            fail(f"lef: pin {name} use {other['use']}, expected {use}")
        if other["shapes"] != pin["shapes"]:
            fail(f"lef: pin {name} shapes {sorted(other['shapes'])}, the DEF has {sorted(pin['shapes'])}")
    for name in sorted(set(macro["pins"]) - set(pins)):
        fail(f"lef: pin {name} is not in the DEF")

    l_area = (box[2] - box[0]) * (box[3] - box[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    covered = {}
    for layer, shape in macro["obs"]:
        if overlap(shape, notch):
            fail(f"lef: obstruction on {layer} lies in the notch: {[value * um for value in shape]}")
        if overlap(shape, box) != (shape[2] - shape[0]) * (shape[3] - shape[1]):
            fail(f"lef: obstruction on {layer} reaches outside the box: {[value * um for value in shape]}")
        if layer in FREE_LAYERS:
            fail(f"lef: obstruction on {layer}, which the chip's grid crosses")
        covered[layer] = covered.get(layer, 0) + (shape[2] - shape[0]) * (shape[3] - shape[1])
    for layer in SIGNAL_LAYERS:
        share = covered.get(layer, 0) / l_area
        if share < 0.95:
            fail(f"lef: obstructions cover {100 * share:.1f}% of the L on {layer}")
    for layer, shape in macro["obs"]:
        for name, pin in pins.items():
            for pin_layer, pin_shape in pin["shapes"]:
                if pin_layer == layer and overlap(shape, pin_shape):
                    fail(f"lef: obstruction on {layer} covers pin {name}")
    return len(macro["pins"]), len(macro["obs"])


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, at):
    """Group body from the token after '{' to its '}': (attributes, groups, index after '}')."""
    attributes, groups = {}, []
    while items[at] != "}":
        name = items[at]
        if items[at + 1] == ":":
            value = items[at + 2]
            attributes[name] = value.strip('"')
            at += 3
            if items[at] == ";":
                at += 1
            continue
        if items[at + 1] != "(":
            raise ValueError(f"unexpected {name} {items[at + 1]}")
        close = items.index(")", at)
        arguments = [item.strip('"') for item in items[at + 2:close] if item != ","]
        at = close + 1
        if items[at] == "{":
            inner, children, at = parse_group(items, at + 1)
            groups.append((name, arguments, inner, children))
        else:
            attributes.setdefault(name, arguments)
            if items[at] == ";":
                at += 1
    return attributes, groups, at + 1


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


def read_liberty(path):
    items = tokens(open(path).read())
    if items[0] != "library":
        raise ValueError("no library group")
    _, groups, _ = parse_group(items, items.index("{") + 1)
    templates, pins = {}, {}
    for name, arguments, attributes, children in groups:
        if name == "lu_table_template":
            indices = [numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes]
            templates[arguments[0]] = indices
        if name == "cell":
            members = []
            for kind, names, pin_attributes, timing_groups in children:
                if kind == "bus":
                    for bit, bit_names, bit_attributes, bit_groups in timing_groups:
                        if bit == "pin":
                            members.append((bit_names, {"direction": pin_attributes.get("direction"), **bit_attributes},
                                            bit_groups))
                elif kind == "pin":
                    members.append((names, pin_attributes, timing_groups))
            for names, pin_attributes, timing_groups in members:
                arcs = []
                for group, _, arc, tables in timing_groups:
                    if group != "timing":
                        continue
                    arc = dict(arc)
                    arc["tables"] = {table: (arguments[0], numbers(values["values"]))
                                     for table, arguments, values, _ in tables if "values" in values}
                    arcs.append(arc)
                pins[names[0]] = {"direction": pin_attributes.get("direction"),
                                  "clock": pin_attributes.get("clock") == "true", "arcs": arcs}
    return templates, pins


def corner_value(templates, template, values):
    """The table's value with both slews at 0."""
    indices = templates.get(template, [])
    if not indices or indices[0][0] != 0.0 or (len(indices) > 1 and indices[1][0] != 0.0):
        return None
    return values[0]


def at_load(templates, template, values, load):
    """Clock slew 0, linear in the load between the table's points."""
    indices = templates.get(template, [])
    if len(indices) != 2 or indices[0][0] != 0.0:
        return None
    loads = indices[1]
    row = values[:len(loads)]
    upper = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return row[lower] + share * (row[upper] - row[lower])


def read_sdc(path):
    clocks, derates, bounded, held = {}, {"late": 1.0, "early": 1.0}, set(), []
    for line in open(path):
        line = line.split("#", 1)[0]
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            held += match.group(1).split()
        match = re.match(r"\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            bounded.update(match.group(1).split())
        match = re.match(r"\s*create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?(\S+?)\}?\]", line)
        if match:
            clocks[match.group(1)] = match.group(2)
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    return clocks, derates, bounded, held


def within(model, reference):
    return abs(model - reference) <= max(RELATIVE * abs(reference), ABSOLUTE_PS)


def check_liberty(mode, corner, lib, reference, sdc, ports):
    tag = f"lib {mode} {corner}"
    try:
        templates, pins = read_liberty(lib)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{tag}: cannot read {lib}: {error}")
        return 0
    clocks, derates, bounded, held = read_sdc(sdc)

    for name, pin in sorted(ports.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        other = pins.get(name)
        if other is None:
            fail(f"{tag}: port {name} is missing")
        elif other["direction"] != pin["direction"].lower():
            fail(f"{tag}: port {name} is {other['direction']}, the DEF has {pin['direction'].lower()}")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{tag}: pin {name} is no port of the layout")
    if not clocks:
        fail(f"{tag}: {sdc} creates no clock")
    for clock, port in sorted(clocks.items()):
        if port not in pins or not pins[port]["clock"]:
            fail(f"{tag}: {clock} is not a clock")

    compared = 0
    closest = (-1.0, 0.0, 0.0, "")
    seen, skipped, constant = set(), set(), set()
    for line in open(reference):
        words = line.split()
        if not words:
            continue
        check, port, clock, edge, value = words[:5]
        value = float(value)
        # A port under a maximum delay is bounded inside the block, which no
        # arc of the model can say: the chip keeps the block's bound
        if port in bounded:
            skipped.add(port)
            continue
        label = f"{check} {port} {clock} {edge}"
        arcs = [arc for arc in pins.get(port, {"arcs": []})["arcs"] if arc.get("related_pin") == clocks.get(clock)]
        if check in ("setup", "hold"):
            kind = f"{check}_rising"
            seen.add((port, clock, kind))
            table = f"{edge}_constraint"
            found = [arc["tables"][table] for arc in arcs if arc.get("timing_type") == kind and table in arc["tables"]]
            model = corner_value(templates, *found[0]) if found else None
            scale = 1.0
        else:
            seen.add((port, clock, "rising_edge"))
            table = f"cell_{edge}"
            found = [arc["tables"][table] for arc in arcs if arc.get("timing_type") == "rising_edge"
                     and ("sdf_cond" in arc) == (check == "early") and table in arc["tables"]]
            model = at_load(templates, *found[0], float(words[5])) if found else None
            # The model's delays are left for its user to derate
            scale = derates[check]
        if model is None:
            fail(f"{tag}: {label} has no arc in the model, the layout gives {value:.2f} ps")
            continue
        compared += 1
        bound = max(RELATIVE * abs(value), ABSOLUTE_PS)
        if abs(model * scale - value) / bound > closest[0]:
            closest = (abs(model * scale - value) / bound, abs(model * scale - value), bound, label)
        if not within(model * scale, value):
            fail(f"{tag}: {label} is {model * scale:.2f} ps in the model, {value:.2f} ps on the layout")
    for name, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            kind = arc.get("timing_type")
            if kind in ("setup_rising", "hold_rising", "rising_edge"):
                clock = [label for label, port in clocks.items() if port == arc.get("related_pin")]
                if name in bounded:
                    continue
                # The model does not follow a constant set on an output
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in held):
                    constant.add(name)
                    continue
                if not clock or (name, clock[0], kind) not in seen:
                    fail(f"{tag}: {kind} of {name} to {arc.get('related_pin')} is not on the layout")
    if skipped:
        print(f"{tag}: bounded by a maximum delay, not compared: {' '.join(sorted(skipped))}")
    if constant:
        print(f"{tag}: arcs of {len(constant)} outputs held constant by case analysis, not compared")
    if compared:
        print(f"{tag}: nearest the bound {closest[3]}, {closest[1]:.2f} ps of {closest[2]:.2f} ps")
    return compared


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="MODE:CORNER:LIBERTY:REFERENCE:SDC")
    parser.add_argument("--clocks", nargs="*", default=[], help="input pins that the LEF gives USE CLOCK")
    args = parser.parse_args()

    units, outline, ports = read_def(args.def_file)
    if not ports:
        fail(f"def: no pins in {args.def_file}")
    pin_count, obstruction_count = check_lef(args.lef, units, outline, ports, set(args.clocks))
    print(f"lef: {pin_count} pins and {obstruction_count} obstructions against {len(ports)} pins of the DEF")
    if not args.lib:
        fail("no Liberty file given")
    for entry in args.lib:
        mode, corner, lib, reference, sdc = entry.split(":")
        compared = check_liberty(mode, corner, lib, reference, sdc, ports)
        if compared == 0:
            fail(f"lib {mode} {corner}: no arc compared")
        print(f"lib {mode} {corner}: {compared} arcs compared")
    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} faults")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
