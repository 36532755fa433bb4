# ============================================================================
# qr.py
# Givens QR update of one absorbed row
# ============================================================================

from model.cordic import cordic_rotate, cordic_vector, output, scale, to_engine

TAPS = 4

# R is held as state[i][j] for i = 0..3 and j = i..4, column 4 being z.
# Every entry is a (re, im) pair of 20-bit integers, the diagonal's im is 0.


def r_init(delta):
    state = []
    for i in range(TAPS):
        row = [None] * i + [(0, 0)] * (TAPS + 1 - i)
        row[i] = (delta, 0)
        state.append(row)
    return state


def entry_order():
    return [(i, j) for i in range(TAPS) for j in range(i, TAPS + 1)]


# ----------------------------------------------------------------------------
# Engine operations of one row
# ----------------------------------------------------------------------------

def vector_phase(element):
    x, _, directions = cordic_vector(to_engine(element[0]), to_engine(element[1]), True)
    return output(x), directions


def rotate_phase(element, directions):
    x, y = cordic_rotate(to_engine(element[0]), to_engine(element[1]), directions)
    return output(x), output(y)


def vector_givens(r_diagonal, magnitude, k):
    x, _, directions = cordic_vector(scale(to_engine(r_diagonal), k), to_engine(magnitude), False)
    return output(x), directions


def rotate_givens(r_component, element_component, directions, k):
    x, y = cordic_rotate(scale(to_engine(r_component), k), to_engine(element_component), directions)
    return output(x), output(y)


# ----------------------------------------------------------------------------
# Row update
# ----------------------------------------------------------------------------

def qr_update_row(state, row, k):
    updated  = [list(entries) for entries in state]
    elements = list(row)

    for i in range(TAPS):
        magnitude, phase = vector_phase(elements[0])
        rotated = [rotate_phase(element, phase) for element in elements[1:]]

        r_diagonal, givens = vector_givens(state[i][i][0], magnitude, k)
        updated[i][i] = (r_diagonal, 0)

        remaining = []
        for offset, element in enumerate(rotated):
            j = i + 1 + offset
            r_re, a_re = rotate_givens(state[i][j][0], element[0], givens, k)
            r_im, a_im = rotate_givens(state[i][j][1], element[1], givens, k)
            updated[i][j] = (r_re, r_im)
            remaining.append((a_re, a_im))

        elements = remaining

    return updated
