# =============================================================================
# gen_vectors.py
# Random snapshots and expected weights for the solver bench
# =============================================================================

import argparse
import random

from solver_ref import ENTRY_INDEX, saturate, solve

FULL = (1 << 19) - 1


def component(rng, bound):
    return rng.randint(-bound - 1 if bound == FULL else -bound, bound)


def diagonal_value(rng, floor):
    pick = rng.random()
    if pick < 0.06:
        return 1
    if pick < 0.12:
        return FULL
    if pick < 0.16:
        return floor
    if pick < 0.20:
        return max(floor - 1, 0)
    if pick < 0.24:
        return 0
    if pick < 0.28:
        return rng.choice([-1, -(1 << 19), -rng.randint(1, FULL)])
    if pick < 0.40:
        return rng.randint(1, 63)
    return int(2 ** rng.uniform(0, 19)) & FULL or 1


def floor_value(rng):
    pick = rng.random()
    if pick < 0.5:
        return 16
    if pick < 0.65:
        return 0
    if pick < 0.80:
        return 1
    return rng.randint(0, FULL)


def empty_snapshot():
    return [(0, 0)] * 14


def put(entries, name, value):
    entries[ENTRY_INDEX[name]] = value


def conditioned_snapshot(rng, floor):
    """Triangle with off-diagonals below the diagonal and z = R w for a small w."""
    entries = empty_snapshot()
    diagonals = {}
    for row in range(1, 5):
        diagonals[row] = rng.randint(max(floor, 64), FULL)
        put(entries, f"r{row}{row}", (diagonals[row], 0))
    for row in range(1, 5):
        for column in range(row + 1, 5):
            bound = diagonals[row] // 4
            put(entries, f"r{row}{column}", (rng.randint(-bound, bound), rng.randint(-bound, bound)))
    target = [(rng.randint(-2048, 2048), rng.randint(-2048, 2048)) for _ in range(4)]
    for row in range(1, 5):
        z_re = 0
        z_im = 0
        for column in range(row, 5):
            r_re, r_im = entries[ENTRY_INDEX[f"r{row}{column}"]]
            w_re, w_im = target[column - 1]
            z_re += r_re * w_re - r_im * w_im
            z_im += r_re * w_im + r_im * w_re
        put(entries, f"z{row}", (saturate(z_re >> 12, 20), saturate(z_im >> 12, 20)))
    return entries


def random_snapshot(rng, floor):
    entries = empty_snapshot()
    scale = rng.choice([FULL, FULL, 1 << 12, 1 << 4, 0])
    for row in range(1, 5):
        put(entries, f"r{row}{row}", (diagonal_value(rng, floor), component(rng, FULL)))
        for column in range(row + 1, 5):
            put(entries, f"r{row}{column}", (component(rng, scale), component(rng, scale)))
        put(entries, f"z{row}", (component(rng, FULL), component(rng, FULL)))
    return entries


def edge_snapshots():
    cases = []

    # Identity diagonal of ones, full-scale references
    for z in [(FULL, FULL), (-(1 << 19), -(1 << 19)), (FULL, -(1 << 19)), (0, 0), (1, -1)]:
        entries = empty_snapshot()
        for row in range(1, 5):
            put(entries, f"r{row}{row}", (1, 0))
            put(entries, f"z{row}", z)
        cases.append((entries, 0))

    # Full-scale diagonal and off-diagonals, both signs
    for sign in [1, -1]:
        entries = empty_snapshot()
        for row in range(1, 5):
            put(entries, f"r{row}{row}", (FULL, 0))
            for column in range(row + 1, 5):
                put(entries, f"r{row}{column}", (sign * FULL, -sign * FULL))
            put(entries, f"z{row}", (sign * FULL, sign * FULL))
        cases.append((entries, 16))

    # Every diagonal below the floor
    entries = empty_snapshot()
    for row in range(1, 5):
        put(entries, f"r{row}{row}", (15, 0))
        put(entries, f"z{row}", (1000, -1000))
    cases.append((entries, 16))

    # Maximum floor, diagonal equal to it
    entries = empty_snapshot()
    for row in range(1, 5):
        put(entries, f"r{row}{row}", (FULL, 0))
        put(entries, f"z{row}", (12345, -54321))
    cases.append((entries, FULL))

    # Zero snapshot
    cases.append((empty_snapshot(), 0))

    # Each bit length of the diagonal
    for length in range(1, 20):
        entries = empty_snapshot()
        for row in range(1, 5):
            put(entries, f"r{row}{row}", ((1 << (length - 1)) + row - 1 if length > 2 else 1 << (length - 1), 0))
            put(entries, f"z{row}", ((length * 7919) % 4096 - 2048, -((length * 104729) % 4096)))
        cases.append((entries, 0))

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = edge_snapshots()
    for _ in range(args.random):
        floor = floor_value(rng)
        if rng.random() < 0.4:
            cases.append((conditioned_snapshot(rng, floor), floor))
        else:
            cases.append((random_snapshot(rng, floor), floor))

    coverage = {name: 0 for name in ["floored", "length_below_6", "length_19", "scaled_saturated",
                                     "weight_saturated", "acc_zero", "acc_negative", "acc_positive",
                                     "diagonal_one", "diagonal_negative", "diagonal_zero"]}
    lines = ["// generated by tests/unit/solver/gen_vectors.py", f"{len(cases):010x}"]
    for entries, floor in cases:
        weights, hits, record = solve(entries, floor)
        for row, info in record.items():
            coverage["diagonal_one"] += info["diagonal"] == 1
            coverage["diagonal_negative"] += info["diagonal"] < 0
            coverage["diagonal_zero"] += info["diagonal"] == 0
            for acc in info["acc"]:
                coverage["acc_zero"] += acc == 0
                coverage["acc_negative"] += acc < 0
                coverage["acc_positive"] += acc > 0
            if info["floored"]:
                coverage["floored"] += 1
                continue
            coverage["length_below_6"] += info["length"] < 6
            coverage["length_19"] += info["length"] == 19
            coverage["scaled_saturated"] += any(s != saturate(s, 24) for s in info["scaled"])
            coverage["weight_saturated"] += any(u != saturate(u, 18) for u in info["unsaturated"])
        for re, im in entries:
            lines.append(f"{((im & 0xFFFFF) << 20) | (re & 0xFFFFF):010x}")
        lines.append(f"{floor:010x}")
        for re, im in weights:
            lines.append(f"{re & 0x3FFFF:010x}")
            lines.append(f"{im & 0x3FFFF:010x}")
        lines.append(f"{hits:010x}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, count in coverage.items():
        print(f"coverage {name:18s} {count}")
    missing = [name for name, count in coverage.items() if count == 0]
    if missing:
        raise SystemExit(f"uncovered: {' '.join(missing)}")
    print(f"cases {len(cases)}")


if __name__ == "__main__":
    main()
