#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# Kit's DRC deck on chosen sign-off windows
# ==============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import drc_rules

MARGIN_UM = 0.6
DRAWING = 0
PIN_DATATYPE = 251
TAP_PREFIX = "TAPCELL"
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DEF_ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FW": db.DTrans.M135}

# Rules that look past the margin
LATCH_UP_UM = 30.0
LATCH_UP_LAYERS = (1, 11, 12, 13)
WIDE_SPACING_UM = {80: 1.0, 90: 1.0}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_window_list(path):
    windows = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                windows.append(int(words[0]))
    if not windows:
        raise ValueError("%s lists no windows" % path)
    return windows


def read_def(path):
    """Outline (um) and the placed components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not area or not section:
        raise ValueError("%s: no UNITS, DIEAREA or COMPONENTS" % path)
    scale = 1.0 / int(units.group(1))
    points = [db.DPoint(int(x) * scale, int(y) * scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    outline = db.DPolygon(db.DBox(points[0], points[1]) if len(points) == 2 else points)

    components = []
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        if place:
            components.append((name, master, db.DPoint(int(place.group(1)) * scale, int(place.group(2)) * scale),
                               place.group(3)))
    if len(components) != int(section.group(1)):
        raise ValueError("%s declares %s components, %d placed ones were read"
                         % (path, section.group(1), len(components)))
    return outline, components


def read_lef_pins(paths):
    """Size and pin shapes of each LEF macro: {name: (width, height, [(gds layer, DBox)])}."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
            if not size:
                raise ValueError("%s: macro %s has no SIZE" % (path, name))
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                raise ValueError("%s: macro %s has an ORIGIN off zero" % (path, name))
            shapes = []
            for pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                layer = None
                tokens = re.findall(r"[^\s;]+|;", pin[1])
                for position, token in enumerate(tokens):
                    if token == "LAYER":
                        layer = METAL_LAYERS.get(tokens[position + 1])
                    elif token in ("RECT", "POLYGON") and layer is not None:
                        end = tokens.index(";", position)
                        words = tokens[position + 1:end]
                        if words[0] == "MASK":
                            words = words[2:]
                        numbers = [float(word) for word in words]
                        points = [db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
                        shape = db.DPolygon(db.DBox(points[0], points[1]) if token == "RECT" else points)
                        shapes.append((layer, shape))
            macros[name] = (float(size.group(1)), float(size.group(2)), shapes)
    return macros


# ------------------------------------------------------------------------------
# Clips
# ------------------------------------------------------------------------------

class Die:
    """The layout, with the pin shapes that its GDS leaves off the drawing
    layers, cut into sign-off's window grid."""

    def __init__(self, gds, def_file, lef_files, columns, rows):
        self.layout = db.Layout()
        self.layout.read(gds)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError("%s has %d top cells" % (gds, len(tops)))
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.drawing = [index for index in self.layout.layer_indexes()
                        if self.layout.get_info(index).datatype == DRAWING]

        self.outline, components = read_def(def_file)
        die = self.outline.bbox()
        self.origin = die.p1
        self.columns, self.rows = columns, rows
        self.pitch_x, self.pitch_y = die.width() / columns, die.height() / rows

        # Block pins: the stream-out puts them on the pin datatype only
        self.pins = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.datatype == PIN_DATATYPE and info.layer in METAL_LAYERS.values():
                for shape in self.top.shapes(index).each():
                    if not shape.is_text():
                        self.pins.setdefault(info.layer, []).append(shape.polygon)

        # Macros without layout stand as their LEF pins
        macros = read_lef_pins(lef_files)
        self.macro_pins = {}
        for name, master, place, orientation in components:
            cell = self.layout.cell(master)
            if cell is not None and not cell.is_empty():
                continue
            if master not in macros:
                raise ValueError("%s (%s) has neither layout in the GDS nor a LEF given" % (name, master))
            width, height, shapes = macros[master]
            if orientation not in DEF_ORIENTATIONS:
                raise ValueError("%s has an unknown orientation %s" % (name, orientation))
            turn = DEF_ORIENTATIONS[orientation]
            footprint = db.DBox(0, 0, width, height).transformed(turn)
            placement = db.DTrans(place - footprint.p1) * turn
            for layer, shape in shapes:
                polygon = shape.transformed(placement).to_itype(self.dbu)
                self.macro_pins.setdefault(layer, []).append(polygon)

        self.taps = [instance for instance in self.top.each_inst() if instance.cell.name.startswith(TAP_PREFIX)]
        if not self.taps:
            raise ValueError("%s has no %s cells" % (gds, TAP_PREFIX))
        self.tap_cells = {}

    def window(self, index):
        column, row = index % self.columns, index // self.columns
        return db.DBox(self.origin.x + column * self.pitch_x, self.origin.y + row * self.pitch_y,
                       self.origin.x + (column + 1) * self.pitch_x, self.origin.y + (row + 1) * self.pitch_y)

    def in_outline(self, index):
        area = db.Region(self.outline.to_itype(self.dbu)) & db.Region(self.window(index).to_itype(self.dbu))
        return not area.is_empty()

    def tap_shapes(self, tap):
        """Flat shapes of a tap instance: {gds layer: [Polygon]}."""
        if tap.cell_index not in self.tap_cells:
            shapes = {}
            for index_in in self.drawing:
                layer = self.layout.get_info(index_in).layer
                found = db.RecursiveShapeIterator(self.layout, tap.cell, index_in)
                while not found.at_end():
                    if not found.shape().is_text():
                        shapes.setdefault(layer, []).append(found.shape().polygon.transformed(found.trans()))
                    found.next()
            self.tap_cells[tap.cell_index] = shapes
        return {layer: [polygon.transformed(tap.cplx_trans) for polygon in polygons]
                for layer, polygons in self.tap_cells[tap.cell_index].items()}

    def clip(self, index, with_layout=True, context=True):
        """Every shape that touches the window grown by the margin, whole and
        flat, with the nearest tap, as sign-off cuts it; then the context that
        the rules looking past the margin need. Without layout, the clip holds
        the macros' LEF pins alone."""
        box = self.window(index).enlarged(MARGIN_UM, MARGIN_UM).to_itype(self.dbu)
        clip = db.Layout()
        clip.dbu = self.dbu
        top = clip.create_cell(self.top.name)

        def target(layer):
            return top.shapes(clip.layer(layer, DRAWING))

        if with_layout:
            for index_in in self.drawing:
                shapes = target(self.layout.get_info(index_in).layer)
                found = db.RecursiveShapeIterator(self.layout, self.top, index_in, box, False)
                while not found.at_end():
                    if not found.shape().is_text():
                        shapes.insert(found.shape(), found.trans())
                    found.next()

            # Sign-off adds to every clip, whole, the tap whose origin lies
            # nearest to the clip's centre, even when another tap touches the
            # clip already. A touching tap can bring its substrate half alone,
            # without the well contact.
            centre = box.center()
            nearest = min(self.taps, key=lambda tap: db.Point(tap.trans.disp).sq_distance(centre))
            for layer, polygons in self.tap_shapes(nearest).items():
                for polygon in polygons:
                    if not polygon.bbox().touches(box):
                        target(layer).insert(polygon)

            for layer, polygons in self.pins.items():
                for polygon in polygons:
                    if polygon.bbox().touches(box):
                        target(layer).insert(polygon)

            if context:
                self.add_context(box, nearest, target)

        pins = 0
        for layer, polygons in self.macro_pins.items():
            for polygon in polygons:
                if polygon.bbox().touches(box):
                    target(layer).insert(polygon)
                    pins += 1
        return clip, pins

    # ACTIVE.LUP.1 passes a device only if a well or substrate contact lies
    # within 30 um of it, and M8.S.8 and M9.S.8 measure 1 um, so a clip cut at
    # the margin can neither pass nor fail them fairly. Every tap within 30 um
    # of the clip is added on the layers the latch-up rule reads (WELL, ACTIVE,
    # NSELECT, PSELECT), and M8 and M9 within 1 um of the window.
    def add_context(self, box, nearest, target):
        reach = box.enlarged(int(round(LATCH_UP_UM / self.dbu)), int(round(LATCH_UP_UM / self.dbu)))
        for tap in self.taps:
            if tap is nearest or not tap.bbox().touches(reach):
                continue
            for layer, polygons in self.tap_shapes(tap).items():
                if layer in LATCH_UP_LAYERS:
                    for polygon in polygons:
                        if not polygon.bbox().touches(box):
                            target(layer).insert(polygon)

        for index_in in self.drawing:
            layer = self.layout.get_info(index_in).layer
            if layer not in WIDE_SPACING_UM:
                continue
            grow = int(round((WIDE_SPACING_UM[layer] - MARGIN_UM) / self.dbu))
            wide = box.enlarged(grow, grow)
            found = db.RecursiveShapeIterator(self.layout, self.top, index_in, wide, False)
            while not found.at_end():
                shape = found.shape()
                if not shape.is_text() and not shape.bbox().transformed(found.trans()).touches(box):
                    target(layer).insert(shape, found.trans())
                found.next()
            for polygon in self.pins.get(layer, []):
                if polygon.bbox().touches(wide) and not polygon.bbox().touches(box):
                    target(layer).insert(polygon)


# ------------------------------------------------------------------------------
# Deck
# ------------------------------------------------------------------------------

def run_deck(deck, clip_path, report_path, log_path, timeout):
    """Run the kit's deck on one clip; return the reason it failed, or None."""
    # The deck takes a relative report path from the clip's folder
    clip_path, report_path = os.path.abspath(clip_path), os.path.abspath(report_path)
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + clip_path, "-rd", "report_file=" + report_path]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timed out after %d s" % timeout
    if status != 0:
        return "the deck exited with %d" % status
    if not os.path.isfile(report_path):
        return "the deck left no report"
    if not drc_rules.deck_finished(log_path):
        return "the deck did not finish"
    return None


# Markers wholly in the margin are dropped, because the clip's cut edges cause
# false ones there. A marker on the line between two windows counts in both.
def reaches(box, window):
    return box[0] <= window.right and box[2] >= window.left and box[1] <= window.top and box[3] >= window.bottom


def check_window(job):
    """Deck on a window's clip (and on its macro pins alone, if any); the
    markers that reach into the window, less those of the pins alone."""
    index, window, clip_path, abstract_path, folder, deck, timeout = job
    start = time.monotonic()
    result = {"index": index, "failure": None, "markers": [], "abstract": 0}
    runs = [("layout", clip_path)] + ([("abstract", abstract_path)] if abstract_path else [])
    found = {}
    for kind, path in runs:
        stem = os.path.join(folder, "window%d%s" % (index, "" if kind == "layout" else "_abstract"))
        failure = run_deck(deck, path, stem + ".lyrdb", stem + ".log", timeout)
        if failure is None:
            try:
                found[kind] = [(rule, box) for rule, box in drc_rules.markers(stem + ".lyrdb")
                               if reaches(box, window)]
            except (OSError, ValueError, ElementTree.ParseError) as error:
                failure = "unread report: %s" % error
        if failure:
            result["failure"] = "%s: %s" % (kind, failure) if abstract_path else failure
            break
    # The memories' LEF abstracts break M4 width and spacing among their own
    # pins, so markers that the pins alone give are left out, as sign-off does
    if result["failure"] is None:
        own = {(rule, tuple(round(value, 4) for value in box)) for rule, box in found.get("abstract", [])}
        for rule, box in found["layout"]:
            if (rule, tuple(round(value, 4) for value in box)) in own:
                result["abstract"] += 1
            else:
                result["markers"].append((rule, box))
    result["seconds"] = time.monotonic() - start
    return result


# ------------------------------------------------------------------------------
# Comparison with sign-off's clips
# ------------------------------------------------------------------------------

def shape_sets(layout):
    top = layout.top_cell()
    sets = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sets[(info.layer, info.datatype)] = {str(shape.polygon) for shape in top.shapes(index).each()
                                             if not shape.is_text()}
    return {key: value for key, value in sets.items() if value}


def match_clips(die, run_folder, quiet=False):
    """Match each clip of a sign-off drc run to the window whose own clip holds
    the same shapes; return the windows matched and the count that differ."""
    paths = sorted(glob.glob(os.path.join(run_folder, "drc", "window*.gds")),
                   key=lambda path: int(re.sub(r"\D", "", os.path.basename(path))))
    if not paths:
        raise ValueError("%s: no window clips in drc/" % run_folder)
    matched = 0
    windows = set()
    exact = set()
    for path in paths:
        theirs = db.Layout()
        theirs.read(path)
        their_sets = shape_sets(theirs)
        middle = theirs.top_cell().dbbox_per_layer(theirs.layer(21, DRAWING)).center()
        column = min(die.columns - 1, max(0, int((middle.x - die.origin.x) // die.pitch_x)))
        row = min(die.rows - 1, max(0, int((middle.y - die.origin.y) // die.pitch_y)))
        candidates = [(column + dx) + (row + dy) * die.columns for dy in (0, -1, 1) for dx in (0, -1, 1)
                      if 0 <= column + dx < die.columns and 0 <= row + dy < die.rows]
        best = None
        for index in candidates:
            mine = shape_sets(die.clip(index, context=False)[0])
            differences = sum(len(their_sets.get(key, set()) ^ mine.get(key, set()))
                              for key in set(their_sets) | set(mine))
            if best is None or differences < best[1]:
                best = (index, differences)
            if differences == 0:
                break
        shapes = sum(len(value) for value in their_sets.values())
        if not quiet:
            print("%-14s window %3d  %7d shapes  %s" % (os.path.basename(path), best[0], shapes,
                                                         "same" if best[1] == 0 else "%d differ" % best[1]))
        matched += best[1] == 0
        windows.add(best[0])
        if best[1] == 0:
            exact.add(best[0])
    return windows, len(paths) - matched, exact


def compare_clips(die, run_folder):
    windows, differing, _ = match_clips(die, run_folder)
    count = len(windows) + differing
    print("%d of %d of sign-off's clips equal this script's clip of their window" % (count - differing, count))
    return 0 if not differing else 1


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="the kit's DRC deck on chosen sign-off windows")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout: outline and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros that have no layout")
    parser.add_argument("--grid", default="16x16", help="columns x rows of sign-off's windows")
    parser.add_argument("--windows", help="file of the windows to check, one index a line")
    parser.add_argument("--select", help="check only these windows of the file (commas)")
    parser.add_argument("--deck", help="the kit's KLayout deck")
    parser.add_argument("--stock", help="rules that sign-off counts as stock")
    parser.add_argument("--out", help="folder for clips, reports and the table")
    parser.add_argument("--jobs", type=int, default=4, help="deck runs at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one deck run")
    parser.add_argument("--compare", help="a sign-off run folder whose window clips are compared with these")
    parser.add_argument("--undrawn-from", help="check the windows that this sign-off run's drc did not draw")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        columns, rows = (int(word) for word in args.grid.split("x"))
        die = Die(args.gds, args.def_file, args.lef, columns, rows)
        if args.compare:
            return compare_clips(die, args.compare)
        if not ((args.windows or args.undrawn_from) and args.deck and args.stock and args.out):
            raise ValueError("--windows or --undrawn-from, --deck, --stock and --out are needed")
        if args.undrawn_from:
            # Only a window whose clip sign-off drew exactly as this script
            # cuts it counts as drawn; the window of a clip that differs is
            # checked here too, so that none is taken for drawn that was not
            _, differing, drawn = match_clips(die, args.undrawn_from, quiet=True)
            windows = sorted(set(range(columns * rows)) - drawn)
            print("%s drew %d windows exactly as cut here and %d clips that differ; the other %d windows are checked"
                  % (args.undrawn_from, len(drawn), differing, len(windows)))
        else:
            windows = read_window_list(args.windows)
        if args.select:
            chosen = [int(word) for word in args.select.split(",")]
            if set(chosen) - set(windows):
                raise ValueError("windows %s are not in %s" % (sorted(set(chosen) - set(windows)), args.windows))
            windows = chosen
        if any(not 0 <= index < columns * rows for index in windows):
            raise ValueError("a window index lies outside the %s grid" % args.grid)
        stock = drc_rules.read_stock(args.stock)
        if not stock:
            raise ValueError("%s holds no stock rules" % args.stock)
        if not os.path.isfile(args.deck):
            raise ValueError("no deck at %s" % args.deck)

        os.makedirs(args.out, exist_ok=True)
        jobs = []
        for index in windows:
            clip, _ = die.clip(index)
            clip_path = os.path.join(args.out, "window%d.gds" % index)
            clip.write(clip_path)
            abstract_path = None
            abstract, pins = die.clip(index, with_layout=False)
            if pins:
                abstract_path = os.path.join(args.out, "window%d_abstract.gds" % index)
                abstract.write(abstract_path)
            jobs.append((index, die.window(index), clip_path, abstract_path, args.out, args.deck, args.timeout))
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1
    clipped = time.monotonic() - start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = sorted(pool.map(check_window, jobs), key=lambda result: result["index"])

    table = ["%-6s  %-6s  %-3s  %-5s  %7s  %7s  %-6s  %s"
             % ("window", "column", "row", "part", "seconds", "markers", "result", "rules with kept markers")]
    judged = []
    failed = []
    for result in results:
        index = result["index"]
        counts = {}
        for rule, _ in result["markers"]:
            counts[rule] = counts.get(rule, 0) + 1
        faults = sorted(rule for rule in counts if rule not in stock)
        judged += [(index, rule, box) for rule, box in result["markers"] if rule not in stock]
        rules = ", ".join("%s %d" % (rule, counts[rule]) for rule in sorted(counts)) or "-"
        if result["failure"]:
            rules = result["failure"]
        elif faults:
            rules += "; judged: " + ", ".join(faults)
        verdict = "pass" if not (result["failure"] or faults) else "FAIL"
        if verdict != "pass":
            failed.append(index)
        table.append("%-6d  %-6d  %-3d  %-5s  %7.1f  %7d  %-6s  %s"
                     % (index, index % columns, index // columns, "L" if die.in_outline(index) else "notch",
                        result["seconds"], len(result["markers"]), verdict, rules))

    elapsed = time.monotonic() - start
    kept = sum(len(result["markers"]) for result in results)
    abstract = sum(result["abstract"] for result in results)
    lines = table + [""]
    for index, rule, box in judged:
        lines.append("judged  window %d  %s  at (%.4f, %.4f; %.4f, %.4f)" % ((index, rule) + tuple(box)))
    if judged:
        lines.append("")
    lines.append("%d windows of %s in %.0f s (clips %.0f s, %d deck runs at a time); %d markers kept, "
                 "%d of them judged; %d markers of the macros' LEF pins alone left out"
                 % (len(results), args.gds, elapsed, clipped, args.jobs, kept, len(judged), abstract))
    if failed:
        lines.append("FAIL  windows %s: a judged marker, or a deck run that did not finish"
                     % ", ".join(str(index) for index in failed))
    else:
        lines.append("PASS  every marker in the %d windows is of a rule that sign-off counts as stock" % len(results))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "windows.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
