# ============================================================================
# stream_ref.py
# Reference of deskew, regressor, combiner and slicer
# ============================================================================

WEIGHT_FRACTION = 12
SKEW_LIMIT      = 8
PILOT_LEVEL     = 1024


def saturate(value, bits):
    low  = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_even(value, shift):
    quotient  = value >> shift
    remainder = value - (quotient << shift)
    half      = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Combiner and slicer
# ----------------------------------------------------------------------------

def combine(x, w):
    """y16 = sat16(round_half_even(sum conj(w_i) x_i / 2^12))"""
    total_re = sum(wr * xr + wi * xi for (xr, xi), (wr, wi) in zip(x, w))
    total_im = sum(wr * xi - wi * xr for (xr, xi), (wr, wi) in zip(x, w))
    return (saturate(round_half_even(total_re, WEIGHT_FRACTION), 16),
            saturate(round_half_even(total_im, WEIGHT_FRACTION), 16))


def decide(value, qam):
    levels = 2 << qam
    step   = 2048 // levels
    index  = min(max(value // (2 * step) + levels // 2, 0), levels - 1)
    return (2 * index + 1 - levels) * step


def reference(y, qam, tracking, pilot, index):
    if tracking:
        return (decide(y[0], qam), decide(y[1], qam))
    entry = (pilot >> (2 * index)) & 3
    return (-PILOT_LEVEL if entry & 1 else PILOT_LEVEL,
            -PILOT_LEVEL if entry & 2 else PILOT_LEVEL)


def row(x, d):
    return [(xr, -xi) for xr, xi in x] + [(d[0], -d[1])]


# ----------------------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------------------

def deskew(arrivals):
    """Pairs from lockstep arrivals.

    arrivals holds one (sample0, sample1) tuple a sample period, each sample
    (data, marker) or None. Returns the pairs (data0, data1, marker) in
    order, and whether the branches are aligned at the end.
    """
    fifo    = [[], []]
    aligned = False
    pairs   = []
    for step in arrivals:
        for branch in (0, 1):
            if step[branch] is not None:
                fifo[branch].append(step[branch])
        while True:
            heads = [f[0][1] if f else None for f in fifo]
            if aligned:
                if not (fifo[0] and fifo[1]):
                    break
                if heads[0] != heads[1]:
                    fifo    = [[], []]
                    aligned = False
                    break
                pairs.append((fifo[0][0][0], fifo[1][0][0], heads[0]))
                fifo[0].pop(0)
                fifo[1].pop(0)
                continue
            if heads[0] and heads[1]:
                aligned = True
                continue
            changed = False
            for branch in (0, 1):
                other = 1 - branch
                if heads[branch] is False:
                    fifo[branch].pop(0)
                    changed = True
                elif heads[branch] and not heads[other] and len(fifo[branch]) > SKEW_LIMIT:
                    fifo[branch] = []
                    changed = True
            if not changed:
                break
    return pairs, aligned


# ----------------------------------------------------------------------------
# Regressor
# ----------------------------------------------------------------------------

def regressor(pairs):
    """Symbols (x, index) from deskewed pairs."""
    symbols     = []
    second_half = False
    index       = 0
    even        = None
    for data0, data1, marker in pairs:
        if marker or not second_half:
            index       = 0 if marker else (index + 1) % 64
            even        = (data0, data1)
            second_half = True
        else:
            x = [sample(even[0]), sample(data0), sample(even[1]), sample(data1)]
            symbols.append((x, index))
            second_half = False
    return symbols


def sample(data):
    return (signed(data, 12), signed(data >> 12, 12))
