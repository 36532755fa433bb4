# ============================================================================
# slicer.py
# QAM decision, pilot reference and array row
# ============================================================================

PILOT_AMPLITUDE = 1024
FULL_SCALE      = 2048


def levels(qam):
    return 2 << qam


def slice_component(value, qam):
    count   = levels(qam)
    spacing = FULL_SCALE // count
    index   = value // (2 * spacing) + count // 2
    index   = min(max(index, 0), count - 1)
    return (2 * index + 1 - count) * spacing


def slice_symbol(y, qam):
    return slice_component(y[0], qam), slice_component(y[1], qam)


def pilot_entry(table, sym_index):
    return (table >> (2 * sym_index)) & 3


def pilot_reference(table, sym_index):
    entry = pilot_entry(table, sym_index)
    d_re  = -PILOT_AMPLITUDE if entry & 1 else PILOT_AMPLITUDE
    d_im  = -PILOT_AMPLITUDE if entry & 2 else PILOT_AMPLITUDE
    return d_re, d_im


def conjugate(value):
    return value[0], -value[1]


def make_row(regressor, reference):
    return [conjugate(x) for x in regressor] + [conjugate(reference)]
