# ==============================================================================
# flatten_sdc.py
# Standalone SDC of one mode, budgets resolved
# ==============================================================================

import argparse
import pathlib
import re
import sys

RULE = "# " + "=" * 78

SOURCE_LOCAL = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
SOURCE_OTHER = re.compile(r"^source\s+")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
EXPANDED = re.compile(r"\{\*\}\$(\w+)")
DRIVER = re.compile(r"^set_driving_cell\b")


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


def flatten(path, arrivals, keep_drivers, sources):
    sources.append(path)
    variables = {}
    out = []
    for number, line in enumerate(without_banner(path.read_text().splitlines()), 1):
        stripped = line.strip()
        match = SOURCE_LOCAL.match(stripped)
        if match:
            out.extend(flatten(path.parent / match.group(1), arrivals, keep_drivers, sources))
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
    body = tidy(flatten(pathlib.Path(args.sdc), read_arrivals(args.arrivals), not args.no_driving_cell, sources))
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
