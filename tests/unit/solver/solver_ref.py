# =============================================================================
# solver_ref.py
# Reference arithmetic of the weight solve
# =============================================================================

# Write-back entry order of the R triangle and reference column
ENTRY_NAMES = ["r11", "r12", "r13", "r14", "z1",
               "r22", "r23", "r24", "z2",
               "r33", "r34", "z3",
               "r44", "z4"]

ENTRY_INDEX = {name: index for index, name in enumerate(ENTRY_NAMES)}


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def element(entries, row, column):
    if column == 5:
        return entries[ENTRY_INDEX[f"z{row}"]]
    return entries[ENTRY_INDEX[f"r{row}{column}"]]


def reciprocal(divisor):
    return ((1 << 38) - 1) // divisor


def normalize(accumulator, length):
    if length >= 6:
        return saturate(accumulator >> (length - 6), 24)
    return saturate(accumulator << (6 - length), 24)


def divide(accumulator, length, inverse):
    return saturate((normalize(accumulator, length) * inverse + (1 << 24)) >> 25, 18)


def solve(entries, floor):
    """Back-substitution of one snapshot.

    entries holds 14 (re, im) pairs in write-back order, floor is the 19-bit
    threshold. Returns the weights w1..w4 as (re, im) pairs, the number of
    floored diagonals and a record of the intermediate values of each row.
    """
    weights = [None] * 5
    hits = 0
    record = {}

    for row in range(4, 0, -1):
        z_re, z_im = element(entries, row, 5)
        acc_re = z_re << 12
        acc_im = z_im << 12
        for column in range(row + 1, 5):
            r_re, r_im = element(entries, row, column)
            w_re, w_im = weights[column]
            acc_re -= r_re * w_re - r_im * w_im
            acc_im -= r_re * w_im + r_im * w_re

        diagonal = element(entries, row, row)[0]
        info = {"acc": (acc_re, acc_im), "diagonal": diagonal}

        if diagonal < floor or diagonal <= 0:
            weights[row] = (0, 0)
            hits += 1
            info["floored"] = True
            record[row] = info
            continue

        length = diagonal.bit_length()
        divisor = diagonal << (19 - length)
        inverse = reciprocal(divisor)
        weights[row] = (divide(acc_re, length, inverse), divide(acc_im, length, inverse))

        info["floored"] = False
        info["length"] = length
        info["scaled"] = tuple(a >> (length - 6) if length >= 6 else a << (6 - length) for a in (acc_re, acc_im))
        info["unsaturated"] = tuple((normalize(a, length) * inverse + (1 << 24)) >> 25 for a in (acc_re, acc_im))
        record[row] = info

    return weights[1:], hits, record
