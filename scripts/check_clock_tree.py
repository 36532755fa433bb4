#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Clock insertion, skew and SLVT share against the targets
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Insertion is the latest register clock arrival behind the clock pin, skew
# the spread of arrivals over the registers of one clock, both in the
# session's time unit (ps on ASAP7, ns on IHP).
KITS = {
    "asap7": {"insertion": 350.0, "skew": 80.0, "slvt_pct": 28.0, "unit": "ps"},
    "ihp":   {"insertion": 2.7,   "skew": 0.6,  "slvt_pct": None, "unit": "ns"},
}
CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk", "reg_clk")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_figures(path):
    if not os.path.exists(path):
        raise ValueError("no figures file %s" % path)
    figures = {}
    pattern = re.compile(r"^set figure\((\w+)\) (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = pattern.match(line.strip())
            if not found:
                raise ValueError("%s:%d: unreadable line %r" % (path, number, line.strip()))
            figures[found.group(1)] = float(found.group(2))
    return figures


def figure(figures, key, path):
    if key not in figures:
        raise ValueError("%s has no figure %s" % (path, key))
    return figures[key]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--block", required=True, help="block layout folder with view_CORNER.figures.tcl")
    parser.add_argument("--pair", help="pair layout folder with arrival_CORNER.figures.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    limits = KITS[arguments.kit]
    unit = limits["unit"]

    rows = []
    failed = 0
    try:
        for corner in CORNERS:
            path = os.path.join(arguments.block, "view_%s.figures.tcl" % corner)
            block = read_figures(path)
            ring = {}
            if arguments.pair:
                pair_path = os.path.join(arguments.pair, "arrival_%s.figures.tcl" % corner)
                pair = read_figures(pair_path)
            for clock in CLOCKS:
                insertion = figure(block, "insertion_%s_%s" % (clock, corner), path)
                skew = figure(block, "spread_%s_%s" % (clock, corner), path)
                checks = [("block insertion", insertion, limits["insertion"]),
                          ("block skew", skew, limits["skew"])]
                if arguments.pair:
                    ring = figure(pair, "insertion_%s_%s" % (clock, corner), pair_path)
                    checks.append(("pair insertion", ring + insertion, limits["insertion"]))
                for name, value, limit in checks:
                    verdict = "pass" if value <= limit else "FAIL"
                    failed += verdict != "pass"
                    rows.append((corner, clock, name, "%.3f" % value, "%.3f" % limit, verdict))
        if limits["slvt_pct"] is not None:
            path = os.path.join(arguments.block, "view_slow.figures.tcl")
            share = figure(read_figures(path), "slvt_pct", path)
            verdict = "pass" if share <= limits["slvt_pct"] else "FAIL"
            failed += verdict != "pass"
            rows.append(("any", "", "SLVT share (%)", "%.2f" % share, "%.2f" % limits["slvt_pct"], verdict))
    except ValueError as error:
        print("CLOCKS FAIL: %s" % error)
        return 1

    lines = ["%-8s %-8s %-16s %10s %10s  %s" % ("corner", "clock", "figure (%s)" % unit, "value", "limit", "verdict")]
    lines += ["%-8s %-8s %-16s %10s %10s  %s" % row for row in rows]
    lines.append("CLOCKS %s" % ("PASS" if not failed else "FAIL"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
