# ============================================================================
# arith.py
# Fixed-point rounding, saturation and event counts
# ============================================================================

from collections import Counter

# Saturation and corner-path counts of the current run. The top class clears
# them at the start of a run, and the case generator reports them.
events = Counter()


def saturate(value, bits, event):
    high = (1 << (bits - 1)) - 1
    low  = -(1 << (bits - 1))
    if value > high:
        events[event] += 1
        return high
    if value < low:
        events[event] += 1
        return low
    return value


def check_width(value, bits):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{value} does not fit {bits} signed bits")
    return value


def round_half_even(value, shift):
    quotient  = value >> shift
    remainder = value - (quotient << shift)
    half      = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value
