# ==============================================================================
# flatten_sdc.py
# Standalone SDC of one mode, budgets resolved
# ==============================================================================

import argparse
import math
import pathlib
import re
import sys

RULE = "# " + "=" * 78

SOURCE_LOCAL = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
SOURCE_OTHER = re.compile(r"^source\s+")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
EXPANDED = re.compile(r"\{\*\}\$(\w+)")
DRIVER = re.compile(r"^set_driving_cell\b")
DEFAULT = re.compile(r"^if\s+\{!\[info exists (\w+)\]\}\s+\{$")
SETTING = re.compile(r"^set\s+(\w+)\s+([0-9.]+)$")
COMPUTED = re.compile(r"^set\s+(\w+)\s+\[expr\s+\{(.+)\}\]$")
VARIABLE = re.compile(r"\$(\w+)")
ARITHMETIC = re.compile(r"^[0-9.+\-*/() ]*$")


def fail(message):
    print(f"flatten_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        clock, pin = words[0], words[1]
        means = dict(zip(words[2::2], words[3::2]))
        arrivals[clock] = (pin, means)
    return arrivals


def without_banner(lines):
    """The lines after the file's ruled banner."""
    if lines and lines[0].startswith("# ====="):
        for index in range(1, len(lines)):
            if lines[index].startswith("# ====="):
                rest = lines[index + 1:]
                while rest and not rest[0].strip():
                    rest = rest[1:]
                return rest
    return lines


def computed(path, number, expression, variables):
    """The value of an expr of numbers, settings and ceil, as Tcl gives it."""

    def value(found):
        if found.group(1) not in variables:
            fail(f"{path.name}:{number}: unresolved ${found.group(1)}")
        return variables[found.group(1)]

    arithmetic = VARIABLE.sub(value, expression)
    if not ARITHMETIC.match(arithmetic.replace("ceil", "")):
        fail(f"{path.name}:{number}: expression left unresolved: {expression}")
    return str(float(eval(arithmetic, {"__builtins__": {}}, {"ceil": math.ceil})))


def flatten(path, arrivals, keep_drivers, sources, variables):
    sources.append(path)
    out = []
    default = None
    for number, line in enumerate(without_banner(path.read_text().splitlines()), 1):
        stripped = line.strip()
        match = SOURCE_LOCAL.match(stripped)
        if match:
            out.extend(flatten(path.parent / match.group(1), arrivals, keep_drivers, sources, variables))
            continue

        # Settings with a default, such as the grade's core period, are
        # resolved here and their values written into the lines that use them
        match = DEFAULT.match(stripped)
        if match:
            default = match.group(1)
            continue
        if default is not None:
            match = SETTING.match(stripped)
            if stripped == "}":
                default = None
            elif match and match.group(1) == default:
                variables.setdefault(default, match.group(2))
            else:
                fail(f"{path.name}:{number}: unexpected line in the default of {default}: {stripped}")
            continue
        match = SETTING.match(stripped)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        match = COMPUTED.match(stripped)
        if match:
            variables[match.group(1)] = computed(path, number, match.group(2), variables)
            continue
        if SOURCE_OTHER.match(stripped):
            # The sourced file only defines at_mean_arrival, which is resolved here
            continue
        match = ARRIVAL.match(stripped)
        if match:
            name, clock = match.groups()
            if clock not in arrivals or arrivals[clock][0] == "-":
                fail(f"{path.name}: no reference pin for {clock}")
            pin, means = arrivals[clock]
            variables[name] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            spread = ", ".join(f"{mean} ps at {corner}" for corner, mean in means.items())
            out.append(f"# Budgets count from the {clock} pin of the register nearest the mean")
            out.append(f"# arrival at every corner ({spread}).")
            continue
        if DRIVER.match(stripped) and not keep_drivers:
            if not any(line.startswith("# Drivers are left out") for line in out):
                out.append("# Drivers are left out: the model would count the clock ports' driver")
                out.append("# into every arc, which the instance's own driver then adds again.")
            continue

        def expand(found):
            if found.group(1) not in variables:
                fail(f"{path.name}:{number}: unresolved ${found.group(1)}")
            return variables[found.group(1)]

        line = EXPANDED.sub(expand, line)
        if not stripped.startswith("#"):
            line = VARIABLE.sub(lambda found: variables.get(found.group(1), found.group(0)), line)
        code = line.split("#", 1)[0]
        if "$" in code.replace("$_", "") or "[expr" in code or stripped.startswith("set "):
            fail(f"{path.name}:{number}: left unresolved: {stripped}")
        out.append(line)
    return out


def tidy(lines):
    """Drops a comment label or section ruler left with nothing under it."""
    result = []
    for line in lines:
        result.append(line)
    changed = True
    while changed:
        changed = False
        kept = []
        for index, line in enumerate(result):
            following = next((later for later in result[index + 1:] if later.strip()), None)
            if line.startswith("#") and not line.startswith("# ---") and (
                following is None or following.startswith("# ---")
            ) and (index == 0 or not result[index - 1].startswith("#")):
                changed = True
                continue
            kept.append(line)
        result = kept
    squeezed = []
    for line in result:
        if not line.strip() and squeezed and not squeezed[-1].strip():
            continue
        squeezed.append(line)
    while squeezed and not squeezed[-1].strip():
        squeezed.pop()
    return squeezed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()

    sources = []
    body = tidy(flatten(pathlib.Path(args.sdc), read_arrivals(args.arrivals), not args.no_driving_cell, sources, {}))
    names = " and ".join(str(source) for source in sources)
    header = [
        RULE,
        f"# {pathlib.Path(args.out).name}",
        f"# {args.title}",
        RULE,
        "# Generated by flow/views/flatten_sdc.py, do not edit. Flattened from",
        f"# {names}",
        "# with the reference pins of the routed layout"
        + (", and without set_driving_cell." if args.no_driving_cell else "."),
        "",
    ]
    pathlib.Path(args.out).write_text("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
