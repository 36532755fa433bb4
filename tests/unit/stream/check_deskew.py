# ============================================================================
# check_deskew.py
# Compares a deskew bench log with the reference
# ============================================================================

import sys

import stream_ref


def parse(value):
    if value == "-":
        return None
    word = int(value, 16)
    return (word & 0xFFFFFF, bool(word >> 24))


def main(log_name, expect):
    segments = [[]]
    observed = []
    aligned  = None
    errors   = []
    for line in open(log_name):
        fields = line.split()
        if fields[0] == "A":
            segments[-1].append((parse(fields[2]), parse(fields[3])))
        elif fields[0] == "P":
            observed.append((int(fields[2], 16), int(fields[3], 16), fields[4] == "1"))
        elif fields[0] == "R":
            segments.append([])
        elif fields[0] == "E":
            aligned = fields[1] == "1"
        elif fields[0] == "X":
            errors.append(line.strip())

    expected = []
    for arrivals in segments:
        pairs, model_aligned = stream_ref.deskew(arrivals)
        expected += pairs

    if observed != expected:
        errors.append(f"pairs differ from the reference: {len(observed)} seen, {len(expected)} expected")
        for index, (seen, want) in enumerate(zip(observed, expected)):
            if seen != want:
                errors.append(f"first difference at pair {index}: {seen} against {want}")
                break
    if aligned != model_aligned:
        errors.append(f"aligned {aligned} at the end, reference {model_aligned}")

    # Case expectations, independent of the reference
    mixed = [pair for pair in observed if pair[0] != pair[1]]
    if mixed:
        errors.append(f"{len(mixed)} pairs join different samples, first {mixed[0]}")
    if expect == "none" and observed:
        errors.append("a skew beyond the limit aligned")
    if expect.startswith("frame"):
        first_frame = int(expect[5:])
        if not observed or observed[0] != (first_frame << 12, first_frame << 12, True):
            errors.append(f"alignment does not start at frame {first_frame}: {observed[:1]}")

    for error in errors:
        print("ERROR", error)
    print(f"{'PASS' if not errors else 'FAIL'} deskew {log_name}: {len(observed)} pairs")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
