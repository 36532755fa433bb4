# ============================================================================
# cordic.py
# CORDIC vectoring, rotation and output rounding
# ============================================================================

from dataclasses import dataclass

from model.arith import check_width, round_half_even, round_half_up, saturate

ITERATIONS      = 16
ENGINE_BITS     = 24
FRACTION_BITS   = 2
ELEMENT_BITS    = 20
GAIN_CORRECTION = 39797             # 2^16 / K, K = 1.646760
GAIN_SHIFT      = 16


@dataclass(frozen=True)
class Directions:
    quadrant: int                   # 1 when the operands are negated first
    signs:    tuple                 # s_0 .. s_15


# ----------------------------------------------------------------------------
# Operand formats
# ----------------------------------------------------------------------------

def to_engine(value):
    check_width(value, ELEMENT_BITS)
    return value << FRACTION_BITS


def scale(value, k):
    return value - round_half_up(value, k)


def gain(value):
    return round_half_up(value * GAIN_CORRECTION, GAIN_SHIFT)


def output(value):
    rounded = round_half_even(gain(value), FRACTION_BITS)
    return saturate(rounded, ELEMENT_BITS, "sat20")


# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------

def iterate(x, y, step, sign):
    if sign:
        x_next = x - (y >> step)
        y_next = y + (x >> step)
    else:
        x_next = x + (y >> step)
        y_next = y - (x >> step)
    check_width(x_next, ENGINE_BITS)
    check_width(y_next, ENGINE_BITS)
    return x_next, y_next


def cordic_vector(x, y, quadrant_step):
    quadrant = 0
    if quadrant_step and x < 0:
        quadrant = 1
        x, y = -x, -y

    signs = []
    for step in range(ITERATIONS):
        sign = 1 if y < 0 else 0
        x, y = iterate(x, y, step, sign)
        signs.append(sign)

    return x, y, Directions(quadrant, tuple(signs))


def cordic_rotate(x, y, directions):
    if directions.quadrant:
        x, y = -x, -y

    for step, sign in enumerate(directions.signs):
        x, y = iterate(x, y, step, sign)

    return x, y
