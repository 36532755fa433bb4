#!/usr/bin/env python3
# ============================================================================
# compare_flat.py
# Pair boundary slacks, block views against flat netlists
# ============================================================================

import argparse
import math
import sys

# The specification's limit, as a share of the capturing clock's period
LIMIT_SHARE = 0.03

GROUPS = ["pass_in", "pass_out", "abutment", "branch", "symbol", "register", "scan", "reset"]
CHECKS = ["setup", "hold"]

# The reset pins carry a bound that ignores clock latency, which a timing
# view can only give as a setup check against the clock at the block pin.
# They are held to that bound in flat timing alone, and left out of the
# comparison.
UNCOMPARED = {"reset"}


class Unreadable(Exception):
    pass


def read_table(path, corner, analysis):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if len(lines) < 3:
        raise Unreadable(f"{path}: no boundary points")

    header = lines[0].split()
    fields = dict(zip(header[1::2], header[2::2])) if header[:1] == ["#"] else {}
    if "kit" not in fields or "unit" not in fields:
        raise Unreadable(f"{path}: no kit or unit in the first line")
    if fields.get("corner") != corner or fields.get("analysis") != analysis:
        raise Unreadable(f"{path}: written for corner {fields.get('corner')} and analysis "
                         f"{fields.get('analysis')}, read as {corner} {analysis}")
    if lines[1].split("\t") != ["group", "point", "clock", "period", "setup", "hold"]:
        raise Unreadable(f"{path}: unknown columns")

    points = {}
    for number, line in enumerate(lines[2:], start=3):
        columns = line.split("\t")
        if len(columns) != 6 or columns[0] not in GROUPS or columns[1] in points:
            raise Unreadable(f"{path}:{number}: {line!r}")
        group, point, clock, period, setup, hold = columns
        try:
            period = None if period == "-" else float(period)
            slacks = {check: None if text == "none" else float(text)
                      for check, text in zip(CHECKS, (setup, hold))}
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line!r}")
        if any(value is not None and not math.isfinite(value) for value in slacks.values()):
            raise Unreadable(f"{path}:{number}: {line!r}")
        if period is None and any(value is not None for value in slacks.values()):
            raise Unreadable(f"{path}:{number}: a timed point without a clock")
        points[point] = {"group": group, "clock": clock, "period": period, **slacks}
    absent = [group for group in GROUPS if group not in {point["group"] for point in points.values()}]
    if absent:
        raise Unreadable(f"{path}: no points of {', '.join(absent)}")
    return (fields["kit"], fields["unit"]), points


def compare_corner(folder, corner):
    (kit, unit), views = read_table(f"{folder}/{corner}_views.tsv", corner, "views")
    flat_kit_unit, flat = read_table(f"{folder}/{corner}_flat.tsv", corner, "flat")
    if (kit, unit) != flat_kit_unit:
        raise Unreadable(f"{corner}: views of {kit} in {unit}, flat of {' in '.join(flat_kit_unit)}")

    misses = []
    for point in sorted(set(views) ^ set(flat)):
        side = "views" if point in views else "flat"
        misses.append(f"{point} only in the {side} analysis")

    # per group and check: worst views, worst flat, worst ratio and its point
    rows = {}
    untimed = 0
    for point in sorted(set(views) & set(flat)):
        view, full = views[point], flat[point]
        if view["group"] != full["group"]:
            misses.append(f"{point} in group {view['group']} against {full['group']}")
            continue
        for check in CHECKS:
            view_slack, flat_slack = view[check], full[check]
            if view_slack is None and flat_slack is None:
                untimed += 1
                continue
            if view_slack is None or flat_slack is None:
                side = "views" if view_slack is None else "flat"
                misses.append(f"{point} {check} has no path in the {side} analysis")
                continue
            if flat_slack < 0:
                misses.append(f"{point} {check}: flat timing misses by {-flat_slack:.4f} {unit}")
            period = min(view["period"], full["period"])
            limit = LIMIT_SHARE * period
            difference = flat_slack - view_slack
            if view["group"] in UNCOMPARED:
                row = rows.setdefault((view["group"], check), {
                    "views": view_slack, "flat": flat_slack, "ratio": 0.0, "count": 0,
                    "difference": difference, "limit": limit, "point": point})
                row["views"] = min(row["views"], view_slack)
                row["flat"] = min(row["flat"], flat_slack)
                row["count"] += 1
                continue
            row = rows.setdefault((view["group"], check), {
                "views": view_slack, "flat": flat_slack, "ratio": -1.0, "count": 0})
            row["views"] = min(row["views"], view_slack)
            row["flat"] = min(row["flat"], flat_slack)
            row["count"] += 1
            ratio = abs(difference) / limit
            if ratio > row["ratio"]:
                row.update(ratio=ratio, difference=difference, limit=limit, point=point)
            if ratio > 1.0:
                misses.append(f"{point} {check}: views {view_slack:.4f}, flat {flat_slack:.4f}, "
                              f"difference {difference:+.4f} over {limit:.4f} {unit}")
    return f"{kit}, slacks in {unit}", rows, untimed, misses


def main():
    parser = argparse.ArgumentParser(description="Compare boundary slacks of views and flat timing")
    parser.add_argument("--folder", required=True, help="folder of CORNER_views.tsv and CORNER_flat.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", help="copy of the printed table")
    parser.add_argument("--misses", type=int, default=20, help="misses listed for each corner")
    arguments = parser.parse_args()

    lines = []
    failed = False
    for corner in arguments.corners:
        try:
            title, rows, untimed, misses = compare_corner(arguments.folder, corner)
        except Unreadable as error:
            lines += [f"corner {corner}: cannot compare, {error}", ""]
            failed = True
            continue

        lines.append(f"corner {corner} of {title}, limit {100 * LIMIT_SHARE:.0f}% of the capturing clock's period")
        lines.append(f"{'group':<10} {'check':<6} {'points':>6} {'views':>9} {'flat':>9} "
                     f"{'difference':>10} {'limit':>8}  {'at point':<24} verdict")
        for group in GROUPS:
            for check in CHECKS:
                row = rows.get((group, check))
                if row is None:
                    continue
                if group in UNCOMPARED:
                    verdict = "flat only, " + ("pass" if row["flat"] >= 0 else "FAIL")
                else:
                    verdict = "pass" if row["ratio"] <= 1.0 and row["flat"] >= 0 else "FAIL"
                lines.append(f"{group:<10} {check:<6} {row['count']:>6} {row['views']:>9.4f} {row['flat']:>9.4f} "
                             f"{row['difference']:>+10.4f} {row['limit']:>8.4f}  {row['point']:<24} {verdict}")
        lines.append(f"{untimed} checks without a path in either analysis")
        if misses:
            failed = True
            lines.append(f"{len(misses)} misses:")
            lines += [f"  {miss}" for miss in misses[:arguments.misses]]
            if len(misses) > arguments.misses:
                lines.append(f"  and {len(misses) - arguments.misses} more")
        lines.append("")

    lines.append("FLAT FAIL" if failed else "FLAT PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
