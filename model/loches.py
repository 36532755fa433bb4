# ============================================================================
# loches.py
# Symbol-level run of one Loches-IRC instance
# ============================================================================

import copy
from dataclasses import dataclass, field

from model import arith
from model.combiner import combine
from model.deskew import align_branches, form_regressors
from model.error_power import ErrorPower
from model.qr import qr_update_row, r_init
from model.registers import (BEFORE_STREAM, COMMAND, COMMAND_ACQUIRE, COMMAND_CLEAR_FLOOR,
                             COMMAND_RESTART, COMMAND_TRACK, PILOT0, Configuration, apply_write)
from model.slicer import make_row, pilot_reference, slice_symbol
from model.solver import solve

PERIOD            = 32
PUBLISH_INDEX     = 16
ABSORB_STRIDE     = {1: 4, 2: 2}
WRITE_WINDOW      = range(8, 24)
ZERO_WEIGHTS      = ((0, 0),) * 4

ACQUISITION = "acquisition"
TRACKING    = "tracking"


@dataclass
class Solution:
    opening:   int
    snapshot:  list
    weights:   tuple
    floor_hit: bool
    cancelled: bool = False


@dataclass
class Publication:
    symbol:  int
    opening: int
    weights: tuple


@dataclass
class Trace:
    number:    int
    sym_index: int
    regressor: tuple
    weights:   tuple
    y:         tuple
    reference: tuple
    mode:      str
    qam:       int
    k:         int
    absorbed:  bool
    restart:   bool


@dataclass
class Result:
    symbols:             list
    publications:        list
    solutions:           list
    rows_absorbed:       int
    floor_hit:           bool
    floor_hit_ambiguous: bool
    trace:               list
    events:              dict = field(default_factory=dict)
    error_power:         list = field(default_factory=list)


class LochesIrc:
    def __init__(self, rotators=2):
        if rotators not in ABSORB_STRIDE:
            raise ValueError("ROTATORS must be 1 or 2")
        self.stride = ABSORB_STRIDE[rotators]

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------

    def write(self, write):
        if write.symbol != BEFORE_STREAM and write.symbol % PERIOD not in WRITE_WINDOW:
            raise ValueError(f"write at symbol {write.symbol} is outside sym_index 8..23 of its period")

        if write.address == COMMAND:
            if write.data & COMMAND_CLEAR_FLOOR:
                raise ValueError("the model leaves FLOOR_HIT clearing to the bench")
            if write.data & COMMAND_RESTART:
                self.commands.add("restart")
            if write.data & COMMAND_TRACK:
                self.commands.add("track")
            if write.data & COMMAND_ACQUIRE:
                self.commands.add("acquire")
            return

        if PILOT0 <= write.address < PILOT0 + 16 and write.symbol != BEFORE_STREAM:
            raise ValueError("the symbol that first sees a pilot write depends on bench latency")

        apply_write(self.registers, write)

    # ------------------------------------------------------------------------
    # Opening symbol
    # ------------------------------------------------------------------------

    def sample_configuration(self):
        self.active_config = copy.copy(self.registers)
        restart = "restart" in self.commands
        if {"track", "acquire"} <= self.commands or (restart and "track" in self.commands):
            raise ValueError("conflicting commands for one opening symbol")

        if restart:
            self.start_adaptation()
        elif "track" in self.commands:
            self.mode = TRACKING
        elif "acquire" in self.commands:
            self.mode = ACQUISITION
        self.commands.clear()

    def start_adaptation(self):
        self.mode        = ACQUISITION
        self.restart_row = True
        self.active      = ZERO_WEIGHTS
        for solution in (self.solving, self.pending):
            if solution is not None:
                solution.cancelled = True
        self.solving = None
        self.pending = None

    # ------------------------------------------------------------------------
    # Weight publication
    # ------------------------------------------------------------------------

    # The solve of opening n0 fills the pending register only after n0 + 16,
    # so its weights are in force from n0 + 48.
    def publish(self, number):
        if self.pending is not None:
            self.active = self.pending.weights
            self.publications.append(Publication(number, self.pending.opening, self.active))
        self.pending = self.solving
        self.solving = None

    # ------------------------------------------------------------------------
    # One symbol
    # ------------------------------------------------------------------------

    def absorb(self, row, number, opening):
        operand = r_init(self.active_config.delta) if self.restart_row else self.state
        self.state       = qr_update_row(operand, row, self.active_config.k)
        self.restart_row = False
        self.rows_absorbed += 1

        if opening:
            weights, floor_hit = solve(self.state, self.active_config.floor)
            self.solving = Solution(number, self.state, tuple(weights), floor_hit)
            self.solutions.append(self.solving)

    def step(self, symbol):
        opening = symbol.sym_index % PERIOD == 0
        restart = False
        if opening:
            restart = "restart" in self.commands or self.first_symbol
            if self.first_symbol:
                self.commands.add("restart")
                self.first_symbol = False
            self.sample_configuration()

        if symbol.sym_index % PERIOD == PUBLISH_INDEX:
            self.publish(symbol.number)

        y = combine(self.active, symbol.regressor)
        if self.mode == ACQUISITION:
            reference = pilot_reference(self.active_config.pilots, symbol.sym_index)
        else:
            reference = slice_symbol(y, self.active_config.qam)

        absorbed = symbol.sym_index % self.stride == 0
        if absorbed:
            self.absorb(make_row(symbol.regressor, reference), symbol.number, opening)

        self.error_powers.append(self.error_power.update(symbol.sym_index, y, reference, restart))
        self.trace.append(Trace(symbol.number, symbol.sym_index, symbol.regressor, self.active, y,
                                reference, self.mode, self.active_config.qam, self.active_config.k,
                                absorbed, restart))
        return y

    # ------------------------------------------------------------------------
    # Whole case
    # ------------------------------------------------------------------------

    def reset(self):
        arith.events.clear()
        self.registers     = Configuration()
        self.active_config = Configuration()
        self.commands      = set()
        self.mode          = ACQUISITION
        self.state         = None
        self.restart_row   = True
        self.first_symbol  = True
        self.active        = ZERO_WEIGHTS
        self.solving       = None
        self.pending       = None
        self.rows_absorbed = 0
        self.publications  = []
        self.solutions     = []
        self.trace         = []
        self.error_power   = ErrorPower()
        self.error_powers  = []

    def run(self, branch0, branch1, writes):
        self.reset()
        symbols = form_regressors(align_branches(branch0, branch1))
        if symbols and symbols[0].sym_index != 0:
            raise ValueError("stream must open on symbol 0 of a frame")

        schedule = sorted(writes, key=lambda write: -1 if write.symbol == BEFORE_STREAM else write.symbol)
        position = 0
        outputs  = []
        for symbol in symbols:
            while position < len(schedule) and (schedule[position].symbol == BEFORE_STREAM
                                                or schedule[position].symbol < symbol.number):
                self.write(schedule[position])
                position += 1
            outputs.append(self.step(symbol))

        definite = any(solution.floor_hit for solution in self.solutions if not solution.cancelled)
        possible = any(solution.floor_hit for solution in self.solutions)
        return Result(outputs, self.publications, self.solutions, self.rows_absorbed,
                      possible, possible != definite, self.trace, dict(arith.events),
                      self.error_powers)
