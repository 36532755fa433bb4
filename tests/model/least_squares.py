# ============================================================================
# least_squares.py
# Floating-point weighted least squares of a model trace
# ============================================================================

import numpy as np

WEIGHT_SCALE = 4096.0


def as_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs])


def absorbed_rows(trace, opening):
    rows = []
    for entry in trace:
        if entry.number > opening:
            break
        if entry.restart:
            rows = []
        if entry.absorbed:
            rows.append(entry)
    return rows


def weighted_solution(trace, opening, delta, k, taps=(0, 1, 2, 3)):
    rows   = absorbed_rows(trace, opening)
    beta   = 1.0 - 2.0 ** -k
    count  = len(rows)
    taps   = list(taps)
    matrix = []
    target = []

    for position, entry in enumerate(rows):
        weight = beta ** (count - position)
        matrix.append(weight * np.conj(as_complex(entry.regressor)[taps]))
        target.append(weight * np.conj(complex(*entry.reference)))

    regular = delta * beta ** (count + 1) * np.eye(len(taps))
    matrix  = np.vstack([np.array(matrix), regular])
    target  = np.concatenate([np.array(target), np.zeros(len(taps))])
    weights, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return weights


def model_weights(solution):
    return as_complex(solution.weights) / WEIGHT_SCALE


def combined_error(trace, first, last, weights=None):
    errors = []
    for entry in trace[first:last]:
        if weights is None:
            y = complex(*entry.y)
        else:
            y = np.vdot(weights, as_complex(entry.regressor))
        errors.append(abs(y - complex(*entry.reference)) ** 2)
    return float(np.sqrt(np.mean(errors)))
