# ============================================================================
# test_cordic.py
# CORDIC engine and first vectoring checks
# ============================================================================

import math

import faults
import model.qr as qr
from model.cordic import Directions, cordic_rotate, cordic_vector, gain, output, scale, to_engine

# Sixteen iterations leave up to atan(2^-15) of angle, which adds |a| 2^-15 to
# the few LSB of rounding on 20-bit elements.
RESIDUAL_LSB  = 3
MAGNITUDE_LSB = 3
ANGLE_LIMIT   = 2.0 ** -15
MAGNITUDES    = (3, 100, 1448, 2896, 100000, 524000)
STEPS         = 720


def first_vectoring_misses():
    misses = []
    for magnitude in MAGNITUDES:
        for step in range(STEPS):
            angle   = 360.0 * step / STEPS - 180.0
            element = (round(magnitude * math.cos(math.radians(angle))),
                       round(magnitude * math.sin(math.radians(angle))))
            exact   = math.hypot(*element)
            result, directions = qr.vector_phase(element)
            residual = qr.rotate_phase(element, directions)
            allowed  = ANGLE_LIMIT * exact
            if abs(residual[1]) > RESIDUAL_LSB + allowed or abs(result - exact) > MAGNITUDE_LSB + allowed:
                misses.append((magnitude, angle, result, residual))
    return misses


# ----------------------------------------------------------------------------
# First vectoring
# ----------------------------------------------------------------------------

def test_first_vectoring_every_phase():
    with faults.applied(faults.selected()):
        misses = first_vectoring_misses()
    assert misses == [], misses[:8]


def test_first_vectoring_check_sees_missing_quadrant_step():
    with faults.applied("no_quadrant"):
        misses = first_vectoring_misses()
    angles = {round(abs(angle)) for _, angle, _, _ in misses}
    assert misses
    assert min(angles) > 99
    assert max(angles) == 180


# ----------------------------------------------------------------------------
# Rotation and number formats
# ----------------------------------------------------------------------------

def test_rotation_follows_vectoring_angle():
    for degrees in range(-180, 180, 7):
        reference = (math.cos(math.radians(degrees)) * 4000, math.sin(math.radians(degrees)) * 4000)
        _, _, directions = cordic_vector(to_engine(round(reference[0])), to_engine(round(reference[1])), True)
        element = (1200, -700)
        x, y    = cordic_rotate(to_engine(element[0]), to_engine(element[1]), directions)
        turned  = complex(*element) * complex(math.cos(math.radians(-degrees)), math.sin(math.radians(-degrees)))
        assert abs(output(x) - turned.real) <= 3
        assert abs(output(y) - turned.imag) <= 3


def test_quadrant_bit_negates_rotation_operand():
    plain   = Directions(0, (0,) * 16)
    negated = Directions(1, (0,) * 16)
    x0, y0  = cordic_rotate(400, -800, plain)
    x1, y1  = cordic_rotate(-400, 800, negated)
    assert (x0, y0) == (x1, y1)


def test_scale_rounds_half_up():
    assert scale(32, 6) == 31
    assert scale(31, 6) == 31
    assert scale(-32, 6) == -32
    assert scale(-33, 6) == -32
    assert scale(1 << 21, 3) == 7 << 18


def test_gain_and_output_rounding():
    assert gain(1 << 16) == 39797
    assert gain(-(1 << 16)) == -39797
    assert output(0) == 0
    assert output(1 << 22) == (1 << 19) - 1
    assert output(-(1 << 23)) == -(1 << 19)


def test_output_ties_to_even():
    # gain(V) = 2 and 6 land exactly on halves after the two fraction bits
    value_two = next(v for v in range(8) if gain(v) == 2)
    value_six = next(v for v in range(16) if gain(v) == 6)
    assert output(value_two) == 0
    assert output(value_six) == 2
