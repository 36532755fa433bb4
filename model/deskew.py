# ============================================================================
# deskew.py
# Branch alignment and regressor forming
# ============================================================================

from dataclasses import dataclass

SAMPLES_PER_SYMBOL = 2
INDEX_MODULUS      = 64


@dataclass(frozen=True)
class Sample:
    marker: int
    re:     int
    im:     int


@dataclass(frozen=True)
class Symbol:
    number:    int                  # counted from the first sample of the stream
    sym_index: int                  # counted from the last marker, modulo 64
    regressor: tuple                # x1 .. x4 as (re, im)


# The bench applies skew, so the model takes streams that are already aligned
# and checks that the markers of both branches coincide.
def align_branches(branch0, branch1):
    if len(branch0) != len(branch1):
        raise ValueError("branches differ in length")
    if not branch0 or not branch0[0].marker or not branch1[0].marker:
        raise ValueError("streams must open with a marker on both branches")

    for position, (first, second) in enumerate(zip(branch0, branch1)):
        if first.marker != second.marker:
            raise ValueError(f"markers differ at sample {position}")

    return list(zip(branch0, branch1))


def form_regressors(pairs):
    symbols = []
    count   = 0
    for position in range(0, len(pairs) - 1, SAMPLES_PER_SYMBOL):
        (even0, even1), (odd0, odd1) = pairs[position], pairs[position + 1]
        if odd0.marker:
            raise ValueError(f"marker on an odd sample at {position + 1}")
        if even0.marker:
            count = 0

        regressor = ((even0.re, even0.im), (odd0.re, odd0.im),
                     (even1.re, even1.im), (odd1.re, odd1.im))
        symbols.append(Symbol(position // SAMPLES_PER_SYMBOL, count % INDEX_MODULUS, regressor))
        count += 1

    return symbols
