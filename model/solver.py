# ============================================================================
# solver.py
# Back-substitution of the R snapshot into weights
# ============================================================================

from model.arith import events, saturate
from model.qr import TAPS

WEIGHT_BITS      = 18
WEIGHT_FRACTION  = 12
NORMALISED_BITS  = 19
RECIPROCAL_SHIFT = 38
SHIFTED_BITS     = 24
PRODUCT_SHIFT    = 25


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def reciprocal(r_diagonal):
    length     = r_diagonal.bit_length()
    normalised = r_diagonal << (NORMALISED_BITS - length)
    return length, ((1 << RECIPROCAL_SHIFT) - 1) // normalised


def align_accumulator(value, length):
    if length >= 6:
        shifted = value >> (length - 6)
    else:
        shifted = value << (6 - length)
        events["short_diagonal"] += 1
    return saturate(shifted, SHIFTED_BITS, "sat24")


def divide(accumulator, r_diagonal):
    length, inverse = reciprocal(r_diagonal)
    weight = []
    for part in accumulator:
        shifted = align_accumulator(part, length)
        product = (shifted * inverse + (1 << (PRODUCT_SHIFT - 1))) >> PRODUCT_SHIFT
        weight.append(saturate(product, WEIGHT_BITS, "sat18"))
    return tuple(weight)


def solve(snapshot, floor):
    weights   = [(0, 0)] * TAPS
    floor_hit = False

    for i in reversed(range(TAPS)):
        z = snapshot[i][TAPS]
        accumulator_re = z[0] << WEIGHT_FRACTION
        accumulator_im = z[1] << WEIGHT_FRACTION
        for j in range(i + 1, TAPS):
            product = complex_multiply(snapshot[i][j], weights[j])
            accumulator_re -= product[0]
            accumulator_im -= product[1]

        r_diagonal = snapshot[i][i][0]
        if r_diagonal < floor or r_diagonal <= 0:
            events["floor"] += 1
            if r_diagonal <= 0:
                events["diagonal_not_positive"] += 1
            floor_hit = True
            continue

        weights[i] = divide((accumulator_re, accumulator_im), r_diagonal)

    return weights, floor_hit
