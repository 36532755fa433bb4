#!/usr/bin/env python3
# ============================================================================
# metal_held.py
# Cells and wiring that a metal-only fix must hold
# ============================================================================

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s+- (\S+)")


def sections(path):
    """The DEF's lines outside NETS, and the NETS entries by net name"""
    lines = open(path).read().splitlines()
    outside = []
    nets = {}
    name = None
    inside = False
    for line in lines:
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            outside.append(line)
            continue
        match = ENTRY_START.match(line)
        if match:
            name = match.group(1)
            nets[name] = []
        if name is None:
            raise SystemExit(f"metal_held: unparsed NETS line in {path}: {line[:80]}")
        nets[name].append(line)
    if not nets:
        raise SystemExit(f"metal_held: no NETS section in {path}")
    return outside, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the fix rerouted")
    arguments = parser.parse_args()

    fixed = {name for name in open(arguments.nets).read().split() if name}
    start_outside, start_nets = sections(arguments.start)
    final_outside, final_nets = sections(arguments.final)
    failures = []

    # Header, cells, pins and supply wiring, line by line
    if start_outside != final_outside:
        changed = [line for line in set(start_outside) ^ set(final_outside)]
        failures.append(f"{len(changed)} lines outside NETS differ, such as: {sorted(changed)[0][:100]}")

    held = 0
    for name, entry in start_nets.items():
        if name in fixed:
            continue
        if final_nets.get(name) != entry:
            failures.append(f"net {name} is not held")
        held += 1
    added = sorted(set(final_nets) - set(start_nets))
    unlisted = [name for name in added if name not in fixed]
    if unlisted:
        failures.append(f"{len(unlisted)} new nets are not the fix's, such as {unlisted[0]}")
    missing = sorted(name for name in fixed if name not in final_nets)
    if missing:
        failures.append(f"{len(missing)} of the fix's nets are missing, such as {missing[0]}")

    for failure in failures[:20]:
        print(f"metal_held: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"HELD {verdict} {arguments.final}: {held} nets held, {len(fixed)} rerouted, {len(added)} added")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
