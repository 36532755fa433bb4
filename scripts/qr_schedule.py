#!/usr/bin/env python3
# ============================================================================
# qr_schedule.py
# Modulo schedule generator and checker, QR array
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Pipeline timing
# ----------------------------------------------------------------------------

DATA_LATENCY      = 13          # read at t, value readable at t + 13
DIRECTION_LATENCY = 10          # directions registered at the end of t + 9
WRITE_OFFSET      = 12          # result written at the end of t + 12
DIRECTION_OFFSET  = 9
RECURSION_LIMIT   = 14

ENTRIES = ["r11", "r12", "r13", "r14", "z1",
           "r22", "r23", "r24", "z2",
           "r33", "r34", "z3",
           "r44", "z4"]

# Read source numbering, shared with the RTL
READ_R_BASE     = 128
READ_DELTA      = 160

# Write source numbering, shared with the RTL
WRITE_VECTOR_X  = 0
WRITE_ROTATOR   = 1             # 1 + 2e is rotator e X, 2 + 2e its Y
WRITE_HOLD_BASE = 8             # 8 + 2 * element + part
WRITE_DATA_BASE = 32            # move from data register m

DIRECTION_FROM_VECTOR = 0
DIRECTION_DATA_BASE   = 1


def entry_index(i, j):
    index = 0
    for row in range(1, i):
        index += 6 - row
    return index + (j - i)


def component(i, j, part):
    return 2 * entry_index(i, j) + part


def component_name(comp):
    return ENTRIES[comp // 2] + (".re", ".im")[comp % 2]


# ----------------------------------------------------------------------------
# Operations of one absorbed row
# ----------------------------------------------------------------------------

class Operation:
    def __init__(self, name, engine_class, scale, reads_data, reads_r, reads_direction,
                 out_x, out_y, out_direction, writes_r):
        self.name            = name
        self.engine_class    = engine_class
        self.scale           = scale
        self.reads_data      = reads_data           # {port: value name}
        self.reads_r         = reads_r              # R component on port x, or None
        self.reads_direction = reads_direction
        self.out_x           = out_x
        self.out_y           = out_y
        self.out_direction   = out_direction
        self.writes_r        = writes_r
        self.time            = None
        self.engine          = None


def build_operations():
    operations = []
    for i in range(1, 5):
        operations.append(Operation(
            f"V1_{i}", "vector", False,
            {"x": f"a{i}{i}.re", "y": f"a{i}{i}.im"}, None, None,
            f"m{i}", None, f"P{i}", None))
        operations.append(Operation(
            f"V2_{i}", "vector", True,
            {"y": f"m{i}"}, component(i, i, 0), None,
            None, None, f"G{i}", component(i, i, 0)))
        for j in range(i + 1, 6):
            operations.append(Operation(
                f"PR_{i}{j}", "rotator", False,
                {"x": f"a{i}{j}.re", "y": f"a{i}{j}.im"}, None, f"P{i}",
                f"b{i}{j}.re", f"b{i}{j}.im", None, None))
            for part, suffix in ((0, "re"), (1, "im")):
                next_value = f"a{i + 1}{j}.{suffix}" if i < 4 else None
                operations.append(Operation(
                    f"GR{suffix}_{i}{j}", "rotator", True,
                    {"y": f"b{i}{j}.{suffix}"}, component(i, j, part), f"G{i}",
                    None, next_value, None, component(i, j, part)))
    return operations


def input_values():
    values = {}
    for j in range(1, 6):
        for part, suffix in ((0, "re"), (1, "im")):
            values[f"a1{j}.{suffix}"] = WRITE_HOLD_BASE + 2 * (j - 1) + part
    return values


# ----------------------------------------------------------------------------
# Modulo list scheduling
# ----------------------------------------------------------------------------

def producers(operations):
    table = {}
    for op in operations:
        for value in (op.out_x, op.out_y):
            if value:
                table[value] = (op, DATA_LATENCY)
        if op.out_direction:
            table[op.out_direction] = (op, DIRECTION_LATENCY)
    return table


def predecessors(op, produced):
    result = []
    names = list(op.reads_data.values())
    if op.reads_direction:
        names.append(op.reads_direction)
    for name in names:
        if name in produced:
            result.append(produced[name])
    return result


def heights(operations, produced):
    successors = {op.name: [] for op in operations}
    for op in operations:
        for pred, latency in predecessors(op, produced):
            successors[pred.name].append((op, latency))
    memo = {}

    def height(op):
        if op.name not in memo:
            memo[op.name] = max([latency + height(succ) for succ, latency in successors[op.name]],
                                default=DATA_LATENCY)
        return memo[op.name]

    return {op.name: height(op) for op in operations}


def schedule(operations, ii, rotators):
    produced = producers(operations)
    height   = heights(operations, produced)
    table    = {"vector": [[None] for _ in range(ii)],
                "rotator": [[None] * rotators for _ in range(ii)]}
    pending  = list(operations)
    while pending:
        ready = []
        for op in pending:
            preds = predecessors(op, produced)
            if all(pred.time is not None for pred, _ in preds):
                earliest = max([pred.time + latency for pred, latency in preds], default=0)
                ready.append((earliest, -height[op.name], op))
        ready.sort(key=lambda item: (item[0], item[1]))
        earliest, _, op = ready[0]
        time = earliest
        while True:
            slots = table[op.engine_class][time % ii]
            if None in slots:
                engine = slots.index(None)
                slots[engine] = op
                op.time   = time
                op.engine = engine
                break
            time += 1
        pending.remove(op)


# ----------------------------------------------------------------------------
# Value lifetimes and register allocation
# ----------------------------------------------------------------------------

class Segment:
    def __init__(self, value, index, write, first, last, source):
        self.value    = value
        self.index    = index
        self.write    = write           # written at the end of this cycle
        self.first    = first           # first cycle it is held for
        self.last     = last            # last cycle it is read in
        self.source   = source          # ("engine", id) or ("segment", Segment)
        self.register = None


def engine_write_source(op, port):
    if op.engine_class == "vector":
        return WRITE_VECTOR_X
    return WRITE_ROTATOR + 2 * op.engine + (0 if port == "x" else 1)


def value_lifetimes(operations, ii):
    readers = {}
    for op in operations:
        for port, name in op.reads_data.items():
            readers.setdefault(name, []).append(op.time)
        if op.reads_direction:
            readers.setdefault(op.reads_direction, []).append(op.time)
    values = {}
    for name, source in input_values().items():
        values[name] = ("data", -1, source)
    for op in operations:
        if op.out_x:
            values[op.out_x] = ("data", op.time + WRITE_OFFSET, engine_write_source(op, "x"))
        if op.out_y:
            values[op.out_y] = ("data", op.time + WRITE_OFFSET, engine_write_source(op, "y"))
        if op.out_direction:
            values[op.out_direction] = ("direction", op.time + DIRECTION_OFFSET,
                                        DIRECTION_FROM_VECTOR)
    segments = {"data": [], "direction": []}
    for name, (pool, write, source) in values.items():
        last = max(readers[name])
        previous = None
        index = 0
        start = write
        while True:
            end = min(last, start + ii)
            origin = ("engine", source) if previous is None else ("segment", previous)
            segment = Segment(name, index, start, start + 1, end, origin)
            segments[pool].append(segment)
            if end == last:
                break
            previous = segment
            start += ii
            index += 1
    return segments


def claimed(segment, ii):
    return {cycle % ii for cycle in range(segment.first, segment.last + 1)}


def allocate(segments, ii):
    registers = []
    for segment in sorted(segments, key=lambda s: (-(s.last - s.first), s.first)):
        cycles = claimed(segment, ii)
        for number, used in enumerate(registers):
            if not (used & cycles):
                used |= cycles
                segment.register = number
                break
        else:
            registers.append(set(cycles))
            segment.register = len(registers) - 1
    return len(registers)


def segment_for(segments, name, cycle):
    for segment in segments:
        if segment.value == name and segment.first <= cycle <= segment.last:
            return segment
    raise KeyError((name, cycle))


# ----------------------------------------------------------------------------
# Write-back bus phases
# ----------------------------------------------------------------------------

def writeback(operations, ii):
    writes = {}
    for op in operations:
        if op.writes_r is not None:
            writes.setdefault(op.writes_r // 2, []).append(op.time + WRITE_OFFSET)
    windows = {}
    for entry, cycles in writes.items():
        windows[entry] = list(range(max(cycles) + 1, min(cycles) + ii + 1))
    owner = {}

    def place(entry, seen):
        for cycle in windows[entry]:
            phase = cycle % ii
            if phase in seen:
                continue
            seen.add(phase)
            if phase not in owner or place(owner[phase][0], seen):
                owner[phase] = (entry, cycle)
                return True
        return False

    for entry in sorted(windows):
        if not place(entry, set()):
            raise SystemExit(f"error: no write-back phase for {ENTRIES[entry]}")
    return {entry: cycle for entry, cycle in owner.values()}


# ----------------------------------------------------------------------------
# Plan of one configuration
# ----------------------------------------------------------------------------

class Plan:
    def __init__(self, rotators, inject=None):
        self.rotators   = rotators
        self.ii         = 32 // rotators
        self.operations = build_operations()
        schedule(self.operations, self.ii, rotators)
        if inject == "engine":
            # Put both Givens rotations of z4 on one engine in one phase.
            self.find("GRim_45").engine = self.find("GRre_45").engine
            self.find("GRim_45").time   = self.find("GRre_45").time
        self.segments = value_lifetimes(self.operations, self.ii)
        self.data_registers      = allocate(self.segments["data"], self.ii)
        self.direction_registers = allocate(self.segments["direction"], self.ii)
        if inject == "register":
            # Merge two registers whose values overlap in time.
            self.segments["data"][1].register = self.segments["data"][0].register
        self.writeback = writeback(self.operations, self.ii)
        last = max([op.time + WRITE_OFFSET for op in self.operations] +
                   list(self.writeback.values()))
        self.latency = last + 1
        self.ages    = last // self.ii + 1
        if inject == "recursion":
            self.ii = 12

    def find(self, name):
        return next(op for op in self.operations if op.name == name)

    def engine_name(self, op):
        return "vec" if op.engine_class == "vector" else f"rot{op.engine}"

    # read source of each operand
    def read_sources(self, op):
        sources = {}
        for port, name in op.reads_data.items():
            segment = segment_for(self.segments["data"], name, op.time)
            sources[port] = segment.register
        if op.reads_r is not None:
            sources["x"] = READ_R_BASE + op.reads_r
        if op.reads_direction:
            segment = segment_for(self.segments["direction"], op.reads_direction, op.time)
            sources["d"] = segment.register
        return sources


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(plan):
    errors = []
    ii     = plan.ii
    ops    = plan.operations

    # engine reservation
    used = {}
    for op in ops:
        key = (plan.engine_name(op), op.time % ii)
        if key in used:
            errors.append(f"engine conflict: {op.name} and {used[key]} on {key[0]} phase {key[1]}")
        used[key] = op.name

    # data and direction dependencies
    produced = producers(ops)
    for op in ops:
        for pred, latency in predecessors(op, produced):
            if op.time < pred.time + latency:
                errors.append(f"dependency: {op.name} at {op.time} before {pred.name} + {latency}")

    # recursion of every R component
    if ii < DATA_LATENCY:
        errors.append(f"recursion: II {ii} below the read-to-read distance {DATA_LATENCY}")
    if WRITE_OFFSET + 1 > RECURSION_LIMIT:
        errors.append("recursion: read to write-back exceeds the limit")
    writes = {}
    for op in ops:
        if op.writes_r is not None:
            phase = (op.time + WRITE_OFFSET) % ii
            if (op.writes_r, phase) in writes:
                errors.append(f"two writes to {component_name(op.writes_r)} in phase {phase}")
            writes[(op.writes_r, phase)] = op.name

    errors += simulate(plan)
    return errors


def simulate(plan):
    """Run the schedule for several rows and check every read sees its own row's value."""
    errors  = []
    ii      = plan.ii
    rows    = plan.ages + 3
    horizon = rows * ii + plan.latency
    data    = {}
    direction = {}
    bank    = {}
    events  = {}

    def add(cycle, kind, item):
        events.setdefault(cycle, {}).setdefault(kind, []).append(item)

    for row in range(rows):
        base = row * ii
        for op in plan.operations:
            add(base + op.time, "read", (row, op))
            if op.writes_r is not None:
                add(base + op.time + WRITE_OFFSET, "r", (row, op.writes_r))
        for pool in ("data", "direction"):
            for segment in plan.segments[pool]:
                add(base + segment.write, pool, (row, segment))
        for entry, cycle in plan.writeback.items():
            add(base + cycle, "bus", (row, entry))

    for cycle in range(-1, horizon):
        now = events.get(cycle, {})
        for row, op in now.get("read", []):
            for port, name in op.reads_data.items():
                segment = segment_for(plan.segments["data"], name, op.time)
                held = data.get(segment.register)
                if held != (row, name):
                    errors.append(f"row {row} {op.name}.{port} reads {held}, needs {name}")
            if op.reads_direction:
                segment = segment_for(plan.segments["direction"], op.reads_direction, op.time)
                held = direction.get(segment.register)
                if held != (row, op.reads_direction):
                    errors.append(f"row {row} {op.name}.d reads {held}")
            if op.reads_r is not None and row > 0:
                held = bank.get(op.reads_r)
                if held != row - 1:
                    errors.append(f"row {row} {op.name} reads {component_name(op.reads_r)} "
                                  f"of row {held}, needs row {row - 1}")
        for row, entry in now.get("bus", []):
            parts = (0,) if entry in (0, 5, 9, 12) else (0, 1)
            for part in parts:
                if bank.get(2 * entry + part) != row:
                    errors.append(f"row {row} write-back of {ENTRIES[entry]} sees another row")
        # end of cycle updates
        updates = {"data": {}, "direction": {}, "r": {}}
        for pool, store in (("data", data), ("direction", direction)):
            for row, segment in now.get(pool, []):
                if segment.register in updates[pool]:
                    errors.append(f"cycle {cycle}: two writes to {pool} register {segment.register}")
                if segment.source[0] == "segment":
                    value = store.get(segment.source[1].register)
                    if value != (row, segment.value):
                        errors.append(f"row {row} move of {segment.value} copies {value}")
                updates[pool][segment.register] = (row, segment.value)
        for row, comp in now.get("r", []):
            if comp in updates["r"]:
                errors.append(f"cycle {cycle}: two writes to {component_name(comp)}")
            updates["r"][comp] = row
        data.update(updates["data"])
        direction.update(updates["direction"])
        bank.update(updates["r"])
    return errors


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(plan):
    ii = plan.ii
    engines = ["vec"] + [f"rot{e}" for e in range(plan.rotators)]
    cells = {(name, phase): "." for name in engines + ["wb"] for phase in range(ii)}
    for op in plan.operations:
        cells[(plan.engine_name(op), op.time % ii)] = f"{op.name}/{op.time // ii}"
    for entry, cycle in plan.writeback.items():
        cells[("wb", cycle % ii)] = f"{ENTRIES[entry]}/{cycle // ii}"
    print(f"ROTATORS {plan.rotators}  II {ii}")
    print(f"  row latency          {plan.latency} cycles (first read to last write-back)")
    print(f"  rows in flight       {plan.ages}")
    print(f"  data registers       {plan.data_registers} x 20 bits")
    print(f"  direction registers  {plan.direction_registers} x 17 bits")
    print(f"  recursion            read t, write end of t + {WRITE_OFFSET}, "
          f"next read t + {ii} (limit {RECURSION_LIMIT} to write-back)")
    print("  reservation table (operation/row age)")
    header = "  phase  " + "".join(f"{name:<12}" for name in engines + ["wb"])
    print(header)
    for phase in range(ii):
        print(f"  {phase:>5}  " + "".join(f"{cells[(name, phase)]:<12}" for name in engines + ["wb"]))
    print("  issue times")
    for op in sorted(plan.operations, key=lambda op: op.time):
        print(f"    {op.time:>4}  {plan.engine_name(op):<5} {op.name}")
    print()


# ----------------------------------------------------------------------------
# Package output
# ----------------------------------------------------------------------------

def mask(phases):
    value = 0
    for phase in phases:
        value |= 1 << phase
    return value


def packed(values, width):
    """Packed literal, highest index first, so that [i] selects values[i]."""
    if isinstance(values, list):
        return "{" + ", ".join(packed(item, width) for item in reversed(values)) + "}"
    if width == 32:
        return f"32'h{values:08x}"
    return f"{width}'d{values}"


def declare(name, dimensions, values, width):
    shape = "".join(f"[{size}-1:0]" if isinstance(size, str) else f"[{size - 1}:0]"
                    for size in dimensions)
    return f"  localparam logic {shape}[{width - 1}:0] {name} =\n    {packed(values, width)};"


class Tables:
    """Tables of one configuration in the shape the RTL reads."""

    def __init__(self, plan):
        ii = plan.ii
        self.plan = plan
        # operand ports: 0 vec x, 1 vec y, 2 + 2e rotator x, 3 + 2e rotator y
        self.ports = [dict() for _ in range(6)]
        self.direction_ports = [dict() for _ in range(2)]
        self.issue = [set() for _ in range(3)]
        self.scale = [set() for _ in range(3)]
        self.issue_age = [[0] * 32 for _ in range(3)]
        for op in plan.operations:
            phase = op.time % ii
            sources = plan.read_sources(op)
            if op.engine_class == "vector":
                engine, port_x, port_y = 0, 0, 1
            else:
                engine, port_x, port_y = 1 + op.engine, 2 + 2 * op.engine, 3 + 2 * op.engine
                self.direction_ports[op.engine].setdefault(sources["d"], set()).add(phase)
            self.ports[port_x].setdefault(sources["x"], set()).add(phase)
            self.ports[port_y].setdefault(sources["y"], set()).add(phase)
            if op.engine_class == "vector" and op.reads_r is not None:
                self.ports[port_x].setdefault(READ_DELTA, set()).add(phase)
            self.issue[engine].add(phase)
            if op.scale:
                self.scale[engine].add(phase)
            self.issue_age[engine][phase] = op.time // ii

        self.data_writers = self.writers(plan.segments["data"], plan.data_registers,
                                         WRITE_DATA_BASE)
        self.direction_writers = self.writers(plan.segments["direction"],
                                              plan.direction_registers, DIRECTION_DATA_BASE)

        self.r_source = [-1] * 28
        self.r_phase  = [0] * 28
        self.r_age    = [0] * 28
        for op in plan.operations:
            if op.writes_r is not None:
                cycle = op.time + WRITE_OFFSET
                self.r_source[op.writes_r] = engine_write_source(op, "x")
                self.r_phase[op.writes_r]  = cycle % ii
                self.r_age[op.writes_r]    = cycle // ii

        self.wb_entry = [0] * 32
        self.wb_age   = [0] * 32
        self.wb_phases = set()
        for entry, cycle in plan.writeback.items():
            self.wb_entry[cycle % ii] = entry
            self.wb_age[cycle % ii]   = cycle // ii
            self.wb_phases.add(cycle % ii)

        order = sorted(plan.writeback, key=lambda entry: plan.writeback[entry])
        self.wb_first    = order[0]
        self.wb_previous = [0] * 14
        for rank, entry in enumerate(order):
            self.wb_previous[entry] = order[rank - 1] if rank else entry

    @staticmethod
    def writers(segments, count, move_base):
        table = [dict() for _ in range(count)]
        for segment in segments:
            if segment.source[0] == "engine":
                source = segment.source[1]
            else:
                source = move_base + segment.source[1].register
            table[segment.register].setdefault(source, set()).add(segment.write)
        return table


def emit(plans, path):
    tables = [Tables(plan) for plan in plans]
    for t in tables:
        for register in t.data_writers + t.direction_writers:
            for source in register:
                register[source] = {cycle % t.plan.ii for cycle in register[source]}

    data_max      = max(t.plan.data_registers for t in tables)
    direction_max = max(t.plan.direction_registers for t in tables)
    source_max    = max(len(port) for t in tables for port in t.ports + t.direction_ports)
    writer_max    = max(len(reg) for t in tables for reg in t.data_writers + t.direction_writers)

    def lists(groups, count_max, width_max):
        counts, sources, phases = [], [], []
        for number in range(count_max):
            items = sorted(groups[number].items()) if number < len(groups) else []
            counts.append(len(items))
            sources.append([s for s, _ in items] + [0] * (width_max - len(items)))
            phases.append([mask(p) for _, p in items] + [0] * (width_max - len(items)))
        return counts, sources, phases

    ports      = [lists(t.ports, 6, source_max) for t in tables]
    turns      = [lists(t.direction_ports, 2, source_max) for t in tables]
    data       = [lists(t.data_writers, data_max, writer_max) for t in tables]
    directions = [lists(t.direction_writers, direction_max, writer_max) for t in tables]

    lines = [
        "// " + "=" * 76,
        "// irc_qr_schedule_pkg.sv",
        "// QR array modulo schedule tables",
        "// " + "=" * 76,
        "// Generated by scripts/qr_schedule.py, do not edit.",
        "",
        "package irc_qr_schedule_pkg;",
        "",
        "  // Sizes over both configurations",
        f"  localparam int QR_DATA_MAX      = {data_max};",
        f"  localparam int QR_DIRECTION_MAX = {direction_max};",
        f"  localparam int QR_SOURCE_MAX    = {source_max};",
        f"  localparam int QR_WRITER_MAX    = {writer_max};",
        "",
        "  // First index of every table is ROTATORS - 1",
        declare("QR_II", [2], [t.plan.ii for t in tables], 8),
        declare("QR_AGES", [2], [t.plan.ages for t in tables], 8),
        declare("QR_DATA_REGS", [2], [t.plan.data_registers for t in tables], 8),
        declare("QR_DIRECTION_REGS", [2], [t.plan.direction_registers for t in tables], 8),
        "",
        "  // Operand ports: vector x, vector y, rotator 0 x, y, rotator 1 x, y",
        declare("QR_PORT_SOURCES", [2, 6], [p[0] for p in ports], 8),
        declare("QR_PORT_SOURCE", [2, 6, "QR_SOURCE_MAX"], [p[1] for p in ports], 8),
        declare("QR_PORT_PHASES", [2, 6, "QR_SOURCE_MAX"], [p[2] for p in ports], 32),
        "",
        "  // Direction ports of the rotators",
        declare("QR_TURN_SOURCES", [2, 2], [p[0] for p in turns], 8),
        declare("QR_TURN_SOURCE", [2, 2, "QR_SOURCE_MAX"], [p[1] for p in turns], 8),
        declare("QR_TURN_PHASES", [2, 2, "QR_SOURCE_MAX"], [p[2] for p in turns], 32),
        "",
        "  // Issue control: vector engine, rotator 0, rotator 1",
        declare("QR_SCALE_PHASES", [2, 3], [[mask(s) for s in t.scale] for t in tables], 32),
        declare("QR_ISSUE_AGE", [2, 3, 32], [t.issue_age for t in tables], 8),
        "",
        "  // Data register writers",
        declare("QR_DATA_WRITERS", [2, "QR_DATA_MAX"], [w[0] for w in data], 8),
        declare("QR_DATA_WRITER_SOURCE", [2, "QR_DATA_MAX", "QR_WRITER_MAX"],
                [w[1] for w in data], 8),
        declare("QR_DATA_WRITER_PHASES", [2, "QR_DATA_MAX", "QR_WRITER_MAX"],
                [w[2] for w in data], 32),
        "",
        "  // Direction register writers",
        declare("QR_DIRECTION_WRITERS", [2, "QR_DIRECTION_MAX"], [w[0] for w in directions], 8),
        declare("QR_DIRECTION_WRITER_SOURCE", [2, "QR_DIRECTION_MAX", "QR_WRITER_MAX"],
                [w[1] for w in directions], 8),
        declare("QR_DIRECTION_WRITER_PHASES", [2, "QR_DIRECTION_MAX", "QR_WRITER_MAX"],
                [w[2] for w in directions], 32),
        "",
        "  // R component writes, component 2 * entry + part, source 255 never written",
        declare("QR_R_WRITE_SOURCE", [2, 28],
                [[255 if x < 0 else x for x in t.r_source] for t in tables], 8),
        declare("QR_R_WRITE_PHASE", [2, 28], [t.r_phase for t in tables], 8),
        declare("QR_R_WRITE_AGE", [2, 28], [t.r_age for t in tables], 8),
        "",
        "  // Write-back bus",
        declare("QR_WB_PHASES", [2], [mask(t.wb_phases) for t in tables], 32),
        declare("QR_WB_ENTRY", [2, 32], [t.wb_entry for t in tables], 8),
        declare("QR_WB_AGE", [2, 32], [t.wb_age for t in tables], 8),
        "",
        "  // Snapshot write order: the first entry, and the entry written just before each",
        declare("QR_WB_FIRST", [2], [t.wb_first for t in tables], 8),
        declare("QR_WB_PREVIOUS", [2, 14], [t.wb_previous for t in tables], 8),
        "",
        "endpackage",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="QR array modulo schedule")
    parser.add_argument("--output", help="write the schedule package to this file")
    parser.add_argument("--quiet", action="store_true", help="print the summary only")
    parser.add_argument("--inject", choices=["engine", "register", "recursion"],
                        help="break the schedule on purpose to show that the check fails")
    args = parser.parse_args()

    plans = [Plan(rotators, args.inject) for rotators in (1, 2)]
    failed = False
    for plan in plans:
        if not args.quiet:
            report(plan)
        errors = check(plan)
        for error in errors[:20]:
            print(f"error: ROTATORS {plan.rotators}: {error}")
        if errors:
            print(f"ROTATORS {plan.rotators}: {len(errors)} violations")
            failed = True
        else:
            print(f"ROTATORS {plan.rotators}: schedule check passed")
    if failed:
        return 1
    if args.output:
        emit(plans, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
