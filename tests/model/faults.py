# ============================================================================
# faults.py
# Deliberate model faults for the tests
# ============================================================================

import os
from contextlib import contextmanager

import model.loches
import model.qr
from model.error_power import LAST_INDEX, ErrorPower, error_term
from model.solver import divide
from model.qr import TAPS

VARIABLE = "IRC_MODEL_FAULT"
ORIGINAL_VECTOR = model.qr.cordic_vector


def vector_without_quadrant_step(x, y, quadrant_step):
    return ORIGINAL_VECTOR(x, y, False)


def row_without_conjugate(regressor, reference):
    return list(regressor) + [reference]


# Stops the back-substitution at the first diagonal under the floor, as a
# break in place of the specified continue would.
def solve_stopping_at_floor(snapshot, floor):
    weights = [(0, 0)] * TAPS
    for i in reversed(range(TAPS)):
        accumulator_re = snapshot[i][TAPS][0] << 12
        accumulator_im = snapshot[i][TAPS][1] << 12
        for j in range(i + 1, TAPS):
            r = snapshot[i][j]
            accumulator_re -= r[0] * weights[j][0] - r[1] * weights[j][1]
            accumulator_im -= r[0] * weights[j][1] + r[1] * weights[j][0]
        r_diagonal = snapshot[i][i][0]
        if r_diagonal < floor or r_diagonal <= 0:
            return [(0, 0)] * TAPS, True
        weights[i] = divide((accumulator_re, accumulator_im), r_diagonal)
    return weights, False


# A restart clears the register but lets the period that it cuts publish
def update_keeping_period(self, sym_index, y, reference, restart):
    term = error_term(y, reference)
    if restart:
        self.value = 0
    if sym_index == 0:
        self.total       = term
        self.period_open = True
    else:
        self.total = min(self.total + term, 0xFFFFFFFF)
    if sym_index == LAST_INDEX and self.period_open:
        self.value = self.total
    return self.value


def update_wrapping(self, sym_index, y, reference, restart):
    term = error_term(y, reference)
    if restart:
        self.value = 0
    if sym_index == 0:
        self.total       = term
        self.period_open = True
    else:
        self.total = (self.total + term) & 0xFFFFFFFF
        if restart:
            self.period_open = False
    if sym_index == LAST_INDEX and self.period_open:
        self.value = self.total
    return self.value


PATCHES = {
    "no_quadrant":  [(model.qr, "cordic_vector", vector_without_quadrant_step)],
    "no_conjugate": [(model.loches, "make_row", row_without_conjugate)],
    "floor_stops":  [(model.loches, "solve", solve_stopping_at_floor)],
    "restart_keeps_period": [(ErrorPower, "update", update_keeping_period)],
    "wrapping_sum":         [(ErrorPower, "update", update_wrapping)],
}


def selected():
    name = os.environ.get(VARIABLE, "")
    if name and name not in PATCHES:
        raise ValueError(f"{VARIABLE} names no known fault: {name}")
    return name


@contextmanager
def applied(name):
    saved = []
    for module, attribute, replacement in PATCHES.get(name, []):
        saved.append((module, attribute, getattr(module, attribute)))
        setattr(module, attribute, replacement)
    try:
        yield
    finally:
        for module, attribute, original in saved:
            setattr(module, attribute, original)
