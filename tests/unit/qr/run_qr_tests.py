#!/usr/bin/env python3
# ============================================================================
# run_qr_tests.py
# QR array unit tests against the reference
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import qr_reference as reference  # noqa: E402

RTL = ["irc_qr_schedule_pkg.sv", "irc_qr_operand_mux.sv", "irc_cordic_scale.sv",
       "irc_cordic_stage.sv", "irc_cordic_gain.sv", "irc_cordic_round.sv",
       "irc_cordic_vector.sv", "irc_cordic_rotate.sv", "irc_sequencer.sv", "irc_qr_array.sv"]

FULL_SCALE = [-(1 << 19), (1 << 19) - 1]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def component(generator, kind):
    if kind == "zero":
        return 0
    if kind == "full":
        return generator.choice(FULL_SCALE + [generator.randint(-(1 << 19), (1 << 19) - 1)])
    return generator.randint(-2048, 2047)


def make_row(generator, kind):
    if kind == "quadrant":
        # x1 in a chosen quadrant, the rest random
        sign_re = generator.choice([-1, 1])
        sign_im = generator.choice([-1, 1])
        first = (sign_re * generator.randint(1, 2047), sign_im * generator.randint(1, 2047))
        return [first] + [(component(generator, "small"), component(generator, "small"))
                          for _ in range(4)]
    if kind == "axis":
        value = generator.choice([-2048, 2047, -1, 1])
        return [(value, 0), (0, value), (-value, 0), (0, -value), (value, value)]
    row = [(component(generator, kind), component(generator, kind)) for _ in range(4)]
    level = generator.choice([1024, 256 * generator.randint(1, 8)])
    row.append((generator.choice([-level, level]), generator.choice([-level, level])))
    return row


def stream(generator, symbols, spacing, pattern):
    """Rows of consecutive symbols; returns a list of row dictionaries."""
    rows = []
    for symbol in range(symbols):
        index = symbol % 64
        kind = generator.choices(["small", "quadrant", "full", "zero", "axis"],
                                 [6, 3, 2, 1, 1])[0]
        restart = (symbol == 0) or (index == 0 and generator.random() < 0.4)
        rows.append({
            "gap":     spacing(symbol) - 1 if symbol else generator.randint(0, 40),
            "restart": int(restart),
            "k":       generator.choice([3, 10, 3, 10, 6, 8]),
            "index":   index,
            "delta":   generator.choice([1024, 16, (1 << 19) - 1, generator.randint(0, (1 << 19) - 1)]),
            "row":     make_row(generator, kind),
        })
        if not pattern(index):
            rows[-1]["restart"] = 0
    return rows


def write_stimulus(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            word = row["gap"] << 432 | row["restart"] << 431 | row["k"] << 427
            word |= row["index"] << 421 | row["delta"] << 402
            for element, (re, im) in enumerate(row["row"]):
                word |= (re & 0xFFFFF) << (20 * element)
                word |= (im & 0xFFFFF) << (100 + 20 * element)
            handle.write(f"{word:0112x}\n")


# ----------------------------------------------------------------------------
# Expected behaviour
# ----------------------------------------------------------------------------

def admitted(rows, rotators):
    """Holding buffer on the slot grid; returns absorbed rows and the drop count."""
    ii = 32 // rotators
    step = 2 if rotators == 2 else 4
    cycle = -1
    offers = {}
    for row in rows:
        cycle += row["gap"] + 1
        offers[cycle] = row
    hold = None
    absorbed = []
    dropped = 0
    for cycle in range(max(offers) + ii + 1):
        row = offers.get(cycle)
        offer = row is not None and row["index"] % step == 0
        if cycle % ii == ii - 1:
            if hold is not None:
                absorbed.append(hold)
            hold = row if offer else None
        elif offer:
            if hold is None:
                hold = row
            else:
                dropped += 1
    return absorbed, dropped


def expected_writebacks(absorbed):
    r = [None] * 14
    per_entry = [[] for _ in range(14)]
    for row in absorbed:
        assert row["restart"] or r[0] is not None
        r = reference.absorb(r, row["row"], row["k"], row["restart"], row["delta"])
        snap = int(row["index"] % 32 == 0)
        for entry in range(14):
            per_entry[entry].append((r[entry][0], r[entry][1], snap))
    return per_entry


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build(rotators, folder, rtl):
    binary = os.path.join(folder, "Vtb_qr_array")
    sources = [os.path.join(rtl, name) for name in RTL]
    sources.append(os.path.join(HERE, "tb_qr_array.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_qr_array", f"-GROTATORS={rotators}",
               "--Mdir", folder, "-o", "Vtb_qr_array", "-j", "4"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def simulate(binary, rows, folder, name):
    stimulus = os.path.join(folder, f"{name}.mem")
    trace = os.path.join(folder, f"{name}.trace")
    write_stimulus(rows, stimulus)
    result = subprocess.run([binary, f"+stimulus={stimulus}", f"+trace={trace}",
                             f"+rows={len(rows)}"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        return None
    events = []
    with open(trace) as handle:
        for line in handle:
            events.append(line.split())
    return events


def compare(events, rows, rotators):
    absorbed, dropped = admitted(rows, rotators)
    expected = expected_writebacks(absorbed)
    seen = [[] for _ in range(14)]
    pulses = {"A": 0, "D": 0}
    finished = False
    for event in events:
        if event[0] == "W":
            entry = int(event[2])
            seen[entry].append((int(event[3]), int(event[4]), int(event[5])))
        elif event[0] in pulses:
            pulses[event[0]] += 1
        elif event[0] == "E":
            finished = True
    misses = []
    if not finished:
        misses.append("simulation did not finish")
    if pulses["A"] != len(absorbed):
        misses.append(f"absorbed pulses {pulses['A']}, expected {len(absorbed)}")
    if pulses["D"] != dropped:
        misses.append(f"dropped pulses {pulses['D']}, expected {dropped}")
    for entry in range(14):
        if len(seen[entry]) != len(expected[entry]):
            misses.append(f"{reference.ENTRIES[entry]}: {len(seen[entry])} write-backs, "
                          f"expected {len(expected[entry])}")
        for number, (got, want) in enumerate(zip(seen[entry], expected[entry])):
            if got != want:
                misses.append(f"{reference.ENTRIES[entry]} row {number}: got {got}, expected {want}")
                break
    return misses, len(absorbed), dropped


def coverage(rows, rotators):
    """Figures of what the absorbed rows exercise."""
    absorbed, _ = admitted(rows, rotators)
    quadrants = set()
    saturated = 0
    r = None
    for row in absorbed:
        re, im = row["row"][0]
        if re and im:
            quadrants.add((re > 0, im > 0))
        r = reference.absorb(r or [None] * 14, row["row"], row["k"], row["restart"], row["delta"])
        saturated += sum(value in (-(1 << 19), (1 << 19) - 1) for pair in r for value in pair)
    return {
        "restart": sum(row["restart"] for row in absorbed),
        "k3":      sum(row["k"] == 3 for row in absorbed),
        "k10":     sum(row["k"] == 10 for row in absorbed),
        "zero":    sum(all(v == 0 for pair in row["row"][:4] for v in pair) for row in absorbed),
        "full":    sum(any(abs(v) >= (1 << 19) - 1 for pair in row["row"] for v in pair)
                       for row in absorbed),
        "quadrants": len(quadrants),
        "saturated": saturated,
    }


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def cases(rotators, seed):
    generator = random.Random(seed)
    step = 2 if rotators == 2 else 4
    pattern = lambda index: index % step == 0
    yield "steady", stream(generator, 640, lambda _: 8, pattern)
    yield "random_gaps", stream(generator, 640, lambda _: generator.randint(8, 30), pattern)
    # Pattern rows faster than the slot grid, to exercise the drop path
    burst = stream(generator, 160, lambda _: generator.randint(1, 6), lambda _: True)
    for number, row in enumerate(burst):
        row["index"] = (step * number) % 64
        row["restart"] = int(number == 0)
    yield "overrun", burst


def main():
    parser = argparse.ArgumentParser(description="QR array unit tests")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "qr", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rotators", type=int, nargs="*", default=[1, 2])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="folder of the RTL under test")
    args = parser.parse_args()

    failures = 0
    for rotators in args.rotators:
        folder = os.path.join(args.build, f"rotators{rotators}")
        os.makedirs(folder, exist_ok=True)
        binary = build(rotators, folder, args.rtl)
        for name, rows in cases(rotators, args.seed + rotators):
            events = simulate(binary, rows, folder, name)
            if events is None:
                print(f"FAIL ROTATORS={rotators} {name}: simulation error")
                failures += 1
                continue
            misses, absorbed, dropped = compare(events, rows, rotators)
            status = "FAIL" if misses else "PASS"
            print(f"{status} ROTATORS={rotators} {name}: {absorbed} rows absorbed, "
                  f"{dropped} dropped, {14 * absorbed} write-backs compared")
            figures = coverage(rows, rotators)
            print("    covered: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
            for miss in misses[:10]:
                print(f"    {miss}")
            failures += bool(misses)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
