#!/usr/bin/env python3
# ============================================================================
# splice.py
# Fix nets' routes spliced into the rewired DEF
# ============================================================================

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s+- (\S+)")


def net_entries(lines):
    """NETS section as (start, end) line ranges by net name, and the section's bounds"""
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = ENTRY_START.match(lines[index])
        if not match:
            raise SystemExit(f"splice: unparsed NETS line {index + 1}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"splice: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        order.append(match.group(1))
        index += 1
    return start, end, entries, order


def section(lines, label):
    inside = False
    found = []
    for line in lines:
        if line.startswith(label + " "):
            inside = True
        if inside:
            found.append(line)
        if line.startswith("END " + label):
            break
    return found


def connections(lines):
    text = " ".join(line.strip() for line in lines)
    return text.split(" + ")[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rewired = open(arguments.rewired).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    names = [name for name in open(arguments.nets).read().split() if name]
    start, end, entries, order = net_entries(rewired)
    routed_start, routed_end, routed_entries, routed_order = net_entries(routed)

    # The fix's routes may only use vias that the rewired DEF defines
    for label in ("VIAS", "NONDEFAULTRULES"):
        if section(rewired, label) != section(routed, label):
            raise SystemExit(f"splice: the routed DEF's {label} differ from the rewired DEF's")

    replacement = {}
    for name in names:
        if name not in entries or name not in routed_entries:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        old = rewired[slice(*entries[name])]
        new = routed[slice(*routed_entries[name])]
        if connections(old) != connections(new):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in "".join(new):
            raise SystemExit(f"splice: net {name} has no routes in the routed DEF")
        replacement[name] = new

    out = rewired[: start + 1]
    for name in order:
        out.extend(replacement.get(name, rewired[slice(*entries[name])]))
    out.extend(rewired[end:])
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacement)} nets routed, {len(order) - len(replacement)} held")


if __name__ == "__main__":
    main()
