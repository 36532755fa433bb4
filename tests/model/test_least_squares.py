# ============================================================================
# test_least_squares.py
# Model weights against floating-point least squares
# ============================================================================

import numpy as np

import faults
from least_squares import combined_error, model_weights, weighted_solution
from model import LochesIrc
from model.gen_cases import DESIRED, OTHER
from model.registers import BEFORE_STREAM, CONTROL, Write, control_word, pilot_writes
from model.stimulus import Channel, Stimulus

SEED          = 71
SYMBOLS       = 1536
NOISE         = 60.0
K             = 6
DELTA         = 1024
SETTLED       = 512
WEIGHT_ERROR  = 0.10                # of |w| from floating least squares
OUTPUT_EXCESS = 1.05                # rms error against the same problem's floating weights
FLOOR_EXCESS  = 1.15                # rms error against the minimum mean square error
POWER         = 2 * 1024.0 ** 2


def run_pilots(rotators):
    pilots   = 0x9E3779B97F4A7C15F39CC0605CEDC834
    stimulus = Stimulus(SEED, 640, pilots)
    stimulus.append(SYMBOLS, Channel(DESIRED, OTHER, noise=NOISE))
    writes = [Write(BEFORE_STREAM, CONTROL, control_word(0, K))] + pilot_writes(pilots)
    return LochesIrc(rotators).run(stimulus.branch0, stimulus.branch1, writes)


def minimum_error():
    desired    = np.array(DESIRED)
    other      = np.array(OTHER)
    covariance = (POWER * np.outer(desired, desired.conj()) + POWER * np.outer(other, other.conj())
                  + 2 * NOISE ** 2 * np.eye(4))
    error      = POWER - POWER ** 2 * np.real(desired.conj() @ np.linalg.solve(covariance, desired))
    return float(np.sqrt(error))


def misses(result):
    found = []
    for solution in result.solutions:
        if solution.opening < SETTLED:
            continue
        exact = weighted_solution(result.trace, solution.opening, DELTA, K)
        error = np.linalg.norm(model_weights(solution) - exact) / np.linalg.norm(exact)
        if error > WEIGHT_ERROR:
            found.append(("weights", solution.opening, round(float(error), 3)))

    for publication in result.publications:
        if publication.opening < SETTLED:
            continue
        first  = publication.symbol
        exact  = weighted_solution(result.trace, publication.opening, DELTA, K)
        actual = combined_error(result.trace, first, first + 32)
        best   = combined_error(result.trace, first, first + 32, exact)
        if actual > OUTPUT_EXCESS * best:
            found.append(("output", publication.symbol, round(actual, 1), round(best, 1)))

    start = result.publications[0].symbol + SETTLED
    total = combined_error(result.trace, start, len(result.trace))
    if total > FLOOR_EXCESS * minimum_error():
        found.append(("floor", round(total, 1), round(minimum_error(), 1)))
    return found


def run_with(fault, rotators):
    with faults.applied(fault):
        return misses(run_pilots(rotators))


# ----------------------------------------------------------------------------
# Selected model, both rotator counts
# ----------------------------------------------------------------------------

def test_weights_match_least_squares_two_rotators():
    assert run_with(faults.selected(), 2) == []


def test_weights_match_least_squares_one_rotator():
    assert run_with(faults.selected(), 1) == []


# ----------------------------------------------------------------------------
# The same check on faulty variants
# ----------------------------------------------------------------------------

def test_check_sees_missing_conjugate():
    found = run_with("no_conjugate", 2)
    assert any(kind == "weights" for kind, *_ in found)
    assert any(kind == "floor" for kind, *_ in found)


def test_check_sees_missing_quadrant_step():
    found = run_with("no_quadrant", 2)
    assert any(kind == "weights" for kind, *_ in found)
    assert any(kind == "floor" for kind, *_ in found)
