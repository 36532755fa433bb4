# ============================================================================
# test_branch_loss.py
# Floor rule with one branch delivering zeros
# ============================================================================

import cmath
import math

import numpy as np

import faults
from least_squares import combined_error, model_weights, weighted_solution
from model import LochesIrc
from model.gen_cases import DESIRED, OTHER
from model.registers import BEFORE_STREAM, CONTROL, FLOOR, Write, control_word, pilot_writes
from model.stimulus import Channel, Stimulus, polar

SEED          = 83
K             = 4
FLOOR_VALUE   = 80
DELTA         = 1024
LOSS          = 640
DRIFT         = 1280
DRIFT_STEPS   = 20                  # one degree each 32 symbols
SETTLED       = LOSS + 320
WEIGHT_ERROR  = 0.10
OUTPUT_EXCESS = 1.05
GOOD_TAPS     = (0, 1)


def branch0_turned(degrees):
    turn = polar(1.0, degrees)
    return (DESIRED[0] * turn, DESIRED[1] * turn, DESIRED[2], DESIRED[3])


def run_loss():
    pilots   = 0x243F6A8885A308D313198A2E03707344
    other    = tuple(0.3 * gain for gain in OTHER)
    stimulus = Stimulus(SEED, 640, pilots)
    stimulus.append(LOSS, Channel(DESIRED, other, noise=30.0))
    stimulus.append(DRIFT - LOSS, Channel(DESIRED, other, noise=30.0, branch1=False))
    for step in range(DRIFT_STEPS):
        stimulus.append(32, Channel(branch0_turned(step + 1), other, noise=30.0, branch1=False))
    writes = [Write(BEFORE_STREAM, CONTROL, control_word(1, K)),
              Write(BEFORE_STREAM, FLOOR, FLOOR_VALUE)] + pilot_writes(pilots)
    return LochesIrc(2).run(stimulus.branch0, stimulus.branch1, writes)


def misses(result):
    found = []
    for solution in result.solutions:
        if solution.opening < SETTLED:
            continue
        if not solution.floor_hit or solution.weights[2:] != ((0, 0), (0, 0)):
            found.append(("floor", solution.opening, solution.weights[2:]))
        exact = weighted_solution(result.trace, solution.opening, DELTA, K, GOOD_TAPS)
        error = np.linalg.norm(model_weights(solution)[:2] - exact) / np.linalg.norm(exact)
        if error > WEIGHT_ERROR:
            found.append(("weights", solution.opening, round(float(error), 3)))

    for publication in result.publications:
        if publication.opening < SETTLED:
            continue
        first = publication.symbol
        exact = weighted_solution(result.trace, publication.opening, DELTA, K, GOOD_TAPS)
        exact = np.concatenate([exact, np.zeros(2)])
        actual = combined_error(result.trace, first, first + 32)
        best   = combined_error(result.trace, first, first + 32, exact)
        if actual > OUTPUT_EXCESS * best:
            found.append(("output", publication.symbol, round(actual, 1), round(best, 1)))

    before = [p for p in result.publications if p.opening == DRIFT - 32]
    after  = result.publications[-1]
    if before and before[0].weights[0] != (0, 0) and after.weights[0] != (0, 0):
        turn = cmath.phase(complex(*after.weights[0]) / complex(*before[0].weights[0]))
        if abs(math.degrees(turn)) < DRIFT_STEPS / 2:
            found.append(("adapting", round(math.degrees(turn), 1)))
    else:
        found.append(("adapting", "no weight on the good branch"))
    return found


def test_floor_rule_keeps_good_branch_adapting():
    with faults.applied(faults.selected()):
        result = run_loss()
    assert result.floor_hit
    assert misses(result) == []


def test_check_sees_solver_stopping_at_floor():
    with faults.applied("floor_stops"):
        result = run_loss()
    found = misses(result)
    assert any(kind == "weights" for kind, *_ in found)
    assert any(kind == "output" for kind, *_ in found)
