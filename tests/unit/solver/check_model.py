# =============================================================================
# check_model.py
# Cross-check of the unit reference against the project model
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import solver as model_solver  # noqa: E402

import gen_vectors  # noqa: E402
from solver_ref import element, solve  # noqa: E402


def model_snapshot(entries):
    snapshot = [[(0, 0)] * 5 for _ in range(4)]
    for row in range(1, 5):
        for column in range(row, 6):
            snapshot[row - 1][column - 1] = element(entries, row, column)
    return snapshot


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = gen_vectors.edge_snapshots()
    for _ in range(args.random):
        floor = gen_vectors.floor_value(rng)
        if rng.random() < 0.4:
            cases.append((gen_vectors.conditioned_snapshot(rng, floor), floor))
        else:
            cases.append((gen_vectors.random_snapshot(rng, floor), floor))

    mismatches = 0
    for index, (entries, floor) in enumerate(cases):
        weights, hits, _ = solve(entries, floor)
        expected, floor_hit = model_solver.solve(model_snapshot(entries), floor)
        if [tuple(w) for w in expected] != weights or floor_hit != (hits > 0):
            mismatches += 1
            print(f"case {index}: reference {weights} {hits}, model {expected} {floor_hit}")

    print(f"model cross-check: {len(cases)} snapshots, {mismatches} mismatches")
    if mismatches:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
