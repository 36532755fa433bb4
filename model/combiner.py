# ============================================================================
# combiner.py
# Combining filter y = w^H x
# ============================================================================

from model.arith import round_half_even, saturate
from model.solver import WEIGHT_FRACTION

OUTPUT_BITS = 16


def combine(weights, regressor):
    total_re = 0
    total_im = 0
    for (w_re, w_im), (x_re, x_im) in zip(weights, regressor):
        total_re += w_re * x_re + w_im * x_im
        total_im += w_re * x_im - w_im * x_re

    y_re = saturate(round_half_even(total_re, WEIGHT_FRACTION), OUTPUT_BITS, "sat16")
    y_im = saturate(round_half_even(total_im, WEIGHT_FRACTION), OUTPUT_BITS, "sat16")
    return y_re, y_im
