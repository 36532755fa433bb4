# ============================================================================
# qr_reference.py
# Bit-exact reference of the QR row update
# ============================================================================

GAIN        = 39797
WIDTH       = 24
ENTRIES     = ["r11", "r12", "r13", "r14", "z1",
               "r22", "r23", "r24", "z2",
               "r33", "r34", "z3",
               "r44", "z4"]


def entry_index(i, j):
    # i, j counted from 0, j = 4 is the reference column
    index = 0
    for row in range(i):
        index += 5 - row
    return index + (j - i)


def check_width(value):
    assert -(1 << (WIDTH - 1)) <= value < (1 << (WIDTH - 1)), value
    return value


def scale(value, k):
    return check_width(value - ((value + (1 << (k - 1))) >> k))


def gain(value):
    return (value * GAIN + (1 << 15)) >> 16


def output(value):
    corrected = gain(value)
    quotient  = corrected >> 2
    remainder = corrected & 3
    if remainder > 2 or (remainder == 2 and quotient & 1):
        quotient += 1
    return max(-(1 << 19), min((1 << 19) - 1, quotient))


def iterate(x, y, bits):
    for t in range(16):
        if bits[t]:
            x, y = x - (y >> t), y + (x >> t)
        else:
            x, y = x + (y >> t), y - (x >> t)
        check_width(x)
        check_width(y)
    return x, y


def vector(x, y, quadrant):
    q = 0
    if quadrant and x < 0:
        q    = 1
        x, y = -x, -y
    bits = []
    for t in range(16):
        s = 1 if y < 0 else 0
        bits.append(s)
        if s:
            x, y = x - (y >> t), y + (x >> t)
        else:
            x, y = x + (y >> t), y - (x >> t)
        check_width(x)
        check_width(y)
    return output(x), (q, bits)


def rotate(x, y, directions):
    q, bits = directions
    if q:
        x, y = -x, -y
    x, y = iterate(x, y, bits)
    return output(x), output(y)


def direction_word(directions):
    q, bits = directions
    word = q << 16
    for t in range(16):
        word |= bits[t] << t
    return word


def initial_r(delta):
    r = [(0, 0)] * 14
    for i in range(4):
        r[entry_index(i, i)] = (delta, 0)
    return r


def absorb(r, row, k, restart, delta):
    """r: 14 (re, im) pairs; row: 5 (re, im) pairs. Returns the new r."""
    operand = initial_r(delta) if restart else list(r)
    result  = list(operand)
    element = list(row)
    for i in range(4):
        magnitude, phase = vector(4 * element[i][0], 4 * element[i][1], True)
        rotated = {}
        for j in range(i + 1, 5):
            rotated[j] = rotate(4 * element[j][0], 4 * element[j][1], phase)
        diagonal = operand[entry_index(i, i)][0]
        r_ii, givens = vector(scale(4 * diagonal, k), 4 * magnitude, False)
        result[entry_index(i, i)] = (r_ii, 0)
        for j in range(i + 1, 5):
            r_re, r_im = operand[entry_index(i, j)]
            new_re, a_re = rotate(scale(4 * r_re, k), 4 * rotated[j][0], givens)
            new_im, a_im = rotate(scale(4 * r_im, k), 4 * rotated[j][1], givens)
            result[entry_index(i, j)] = (new_re, new_im)
            element[j] = (a_re, a_im)
    return result
