# ============================================================================
# gen_vectors.py
# Stimulus and expected files for the stream benches
# ============================================================================

import random
import sys

import stream_ref

WEIGHT_MAX = (1 << 17) - 1
WEIGHT_MIN = -(1 << 17)
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
UNIT       = 1 << stream_ref.WEIGHT_FRACTION


def pack(fields):
    """Packs (value, width) pairs, first pair in the lowest bits."""
    word  = 0
    shift = 0
    for value, width in fields:
        word  |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word, shift


def hex_line(fields):
    word, width = pack(fields)
    return f"{word:0{(width + 3) // 4}x}"


def complex_fields(values, width):
    return [(part, width) for value in values for part in value]


# ----------------------------------------------------------------------------
# Combiner and slicer vectors
# ----------------------------------------------------------------------------

def random_sample(rng):
    return (rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX))


def datapath_cases(rng):
    """(x, w) pairs: moderate, full-scale, ties and decision boundaries."""
    cases = []
    for _ in range(150):
        w = [(rng.randint(-UNIT, UNIT), rng.randint(-UNIT, UNIT)) for _ in range(4)]
        cases.append(([random_sample(rng) for _ in range(4)], w))
    for _ in range(40):
        w = [(rng.randint(WEIGHT_MIN, WEIGHT_MAX), rng.randint(WEIGHT_MIN, WEIGHT_MAX)) for _ in range(4)]
        cases.append(([random_sample(rng) for _ in range(4)], w))
    extremes = [(WEIGHT_MIN, WEIGHT_MIN), (WEIGHT_MAX, WEIGHT_MAX), (WEIGHT_MIN, WEIGHT_MAX),
                (WEIGHT_MAX, WEIGHT_MIN), (0, 0)]
    corners  = [(SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX),
                (SAMPLE_MAX, SAMPLE_MIN), (0, 0)]
    for weight in extremes:
        for value in corners:
            cases.append(([value] * 4, [weight] * 4))
    # Half a unit gives exact ties, with even and odd truncated parts
    for value in list(range(-9, 10)) + [SAMPLE_MIN, SAMPLE_MAX, -2047, 2046]:
        half = UNIT // 2
        cases.append(([(value, min(-value, SAMPLE_MAX))] + [random_sample(rng)] * 3,
                      [(half, 0), (0, 0), (0, 0), (0, 0)]))
    # Unit weight puts y on every decision boundary and its neighbours
    for boundary in range(-2048, 2049, 128):
        for delta in (-1, 0, 1):
            value = max(SAMPLE_MIN, min(SAMPLE_MAX, boundary + delta))
            cases.append(([(value, -value - 1 if value > SAMPLE_MIN else value)] + [(0, 0)] * 3,
                          [(UNIT, 0), (0, 0), (0, 0), (0, 0)]))
    # Eight times unit drives y through the slicer's clamp
    for _ in range(30):
        cases.append(([random_sample(rng) for _ in range(4)],
                      [(8 * UNIT, 0), (0, 0), (0, 0), (0, 0)]))
    return cases


def write_datapath(directory, rng):
    pilot = rng.getrandbits(128)
    lines_in  = []
    lines_out = []
    count = 0
    for qam in range(4):
        for tracking in (0, 1):
            for x, w in datapath_cases(rng):
                index = rng.randrange(64)
                y     = stream_ref.combine(x, w)
                d     = stream_ref.reference(y, qam, tracking, pilot, index)
                row   = stream_ref.row(x, d)
                lines_in.append(hex_line(complex_fields(x, 12) + complex_fields(w, 18)
                                         + [(index, 6), (qam, 2), (tracking, 1)]))
                lines_out.append(hex_line([(y[0], 16), (y[1], 16)] + complex_fields(row, 20)))
                count += 1
    with open(f"{directory}/dp_in.mem", "w") as handle:
        handle.write("\n".join(lines_in) + "\n")
    with open(f"{directory}/dp_out.mem", "w") as handle:
        handle.write("\n".join(lines_out) + "\n")
    with open(f"{directory}/dp_meta.mem", "w") as handle:
        handle.write(f"{count:08x}\n{pilot:032x}\n")


# ----------------------------------------------------------------------------
# Stream vectors
# ----------------------------------------------------------------------------

FRAME_SYMBOLS = 64


def write_stream(directory, rng, frames, skew):
    """Branch samples and the expected output for the whole chain."""
    samples = 2 * FRAME_SYMBOLS * frames
    lead    = 11
    streams = [[], []]
    for branch in (0, 1):
        for position in range(samples + 2 * lead):
            marker = (position - lead - (skew if branch == 1 else 0)) % (2 * FRAME_SYMBOLS) == 0
            data   = rng.getrandbits(24)
            streams[branch].append((data, marker))
    w     = [(rng.randint(-UNIT, UNIT), rng.randint(-UNIT, UNIT)) for _ in range(4)]
    qam   = rng.randrange(4)
    pilot = rng.getrandbits(128)

    pairs, _ = stream_ref.deskew(list(zip(streams[0], streams[1])))
    symbols  = stream_ref.regressor(pairs)
    lines    = []
    for x, index in symbols:
        y = stream_ref.combine(x, w)
        lines.append(hex_line([(y[0], 16), (y[1], 16), (index, 6)]))

    for branch in (0, 1):
        with open(f"{directory}/st_br{branch}.mem", "w") as handle:
            for data, marker in streams[branch]:
                handle.write(f"{(int(marker) << 24) | data:07x}\n")
    with open(f"{directory}/st_sym.mem", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{directory}/st_meta.mem", "w") as handle:
        handle.write(f"{len(streams[0]):08x}\n{len(symbols):08x}\n{qam:08x}\n{pilot:032x}\n")
        handle.write(hex_line(complex_fields(w, 18)) + "\n")


if __name__ == "__main__":
    target = sys.argv[1]
    write_datapath(target, random.Random(1))
    write_stream(target, random.Random(2), frames=3, skew=6)
