#!/usr/bin/env python3
# ==============================================================================
# timing_by_clock.py
# Worst slack per clock and mode, insertion and skew per domain
# ==============================================================================

import argparse
import os
import sys

MODES = ("func", "shift", "capture")


def read_run(folder, mode, corner):
    """Worst setup and hold slack per clock, and sink arrivals per clock, from
    the table that sign-off's timing run writes beside its reports."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit("timing_by_clock.py: no %s" % path)
    clock_of = {}
    arrivals = {}
    slacks = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                clock, pin, arrival = fields[1], fields[2], float(fields[3])
                clock_of[pin.rsplit("/", 1)[0]] = clock
                arrivals.setdefault(clock, []).append(arrival)
            elif fields[0] == "sdc" and fields[1] == "set_output_delay":
                clock = next(word[len("clocks:"):] for word in fields if word.startswith("clocks:"))
                for word in fields:
                    if word.startswith("ports:"):
                        clock_of[word[len("ports:"):]] = clock
            elif fields[0] == "slack" and fields[2] in ("setup", "hold"):
                slacks.append((fields[2], float(fields[4]), fields[5]))
    worst = {}
    for kind, slack, endpoint in slacks:
        clock = clock_of.get(endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint, "other")
        key = (kind, clock)
        worst[key] = min(worst.get(key, slack), slack)
    return worst, arrivals


def main():
    parser = argparse.ArgumentParser(description="per-clock timing of sign-off timing runs")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with timing")
    args = parser.parse_args()

    runs = [run.split("=", 1) for run in args.runs]
    print("Worst slack in ps, setup at SS and hold at FF")
    print("%-8s %-9s %-6s %s" % ("mode", "clock", "check", " ".join("%10s" % label for label, _ in runs)))
    tables = {}
    for label, folder in runs:
        for mode in MODES:
            for corner, kind in (("SS", "setup"), ("FF", "hold")):
                worst, _ = read_run(folder, mode, corner)
                for (check, clock), slack in worst.items():
                    if check == kind:
                        tables.setdefault((mode, clock, kind), {})[label] = slack
    for (mode, clock, kind) in sorted(tables):
        row = tables[(mode, clock, kind)]
        print("%-8s %-9s %-6s %s" % (mode, clock, kind, " ".join(
            "%10.1f" % (row[label] * 1000.0) if label in row else "%10s" % "-" for label, _ in runs)))

    print()
    print("Sink arrivals in ps at SS in func: insertion (latest) and spread per clock")
    print("%-9s %s" % ("clock", " ".join("%21s" % label for label, _ in runs)))
    spreads = {}
    for label, folder in runs:
        _, arrivals = read_run(folder, "func", "SS")
        for clock, values in arrivals.items():
            spreads.setdefault(clock, {})[label] = (max(values) * 1000.0, (max(values) - min(values)) * 1000.0,
                                                    len(values))
    for clock in sorted(spreads):
        row = spreads[clock]
        print("%-9s %s" % (clock, " ".join(
            "%8.1f %6.1f %5d" % row[label] if label in row else "%21s" % "-" for label, _ in runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
