#!/usr/bin/env python3
# ============================================================================
# eco_times.py
# Patched copy's file times from their inputs
# ============================================================================

import argparse
import os
import re
from pathlib import Path

# A patched file takes the newest time of its release source and the patches
# that changed it, so that make rebuilds only what a changed patch touches.


def touched_files(patch):
    names = []
    for line in patch.read_text().splitlines():
        match = re.match(r"^\+\+\+ b/(\S+)", line)
        if match:
            names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", type=Path, required=True)
    parser.add_argument("--source", type=Path, default=Path("."))
    parser.add_argument("patches", type=Path, nargs="+")
    arguments = parser.parse_args()

    newest = {}
    for patch in arguments.patches:
        for name in touched_files(patch):
            newest[name] = max(newest.get(name, 0), patch.stat().st_mtime)

    for name, patch_time in sorted(newest.items()):
        target = arguments.copy / name
        if not target.exists():
            raise SystemExit(f"eco_times: {target} was not written by its patch")
        source = arguments.source / name
        source_time = source.stat().st_mtime if source.exists() else 0
        stamp = max(patch_time, source_time)
        os.utime(target, (stamp, stamp))
        print(f"{name:48s} {stamp:.0f}")


if __name__ == "__main__":
    main()
