# ============================================================================
# test_error_power.py
# ERROR_POWER against a direct sum of each pilot period
# ============================================================================

import random
from math import isqrt

import faults
from model import LochesIrc
from model.error_power import ErrorPower
from model.gen_cases import CASES

SATURATED     = 0xFFFFFFFF
PERIOD        = 64
PILOT         = (1024, 1024)
LARGEST_ERROR = 33792               # full-scale y against the opposite pilot level


# ----------------------------------------------------------------------------
# Direct computation
# ----------------------------------------------------------------------------

def period_sum(symbols, first):
    return sum((d[0] - y[0]) ** 2 + (d[1] - y[1]) ** 2 for _, y, d, _ in symbols[first:first + PERIOD])


# A period counts when its 64 symbols carry indices 0 to 63 in order and
# no restart falls after its first symbol.
def direct_error_power(symbols):
    values = []
    value  = 0
    for n, (_, _, _, restart) in enumerate(symbols):
        first  = n - PERIOD + 1
        window = symbols[max(first, 0):n + 1]
        if restart:
            value = 0
        if [entry[0] for entry in window] == list(range(PERIOD)) and not any(entry[3] for entry in window[1:]):
            value = min(period_sum(symbols, first), SATURATED)
        values.append(value)
    return values


def register_values(symbols, fault=None):
    register = ErrorPower()
    with faults.applied(faults.selected() if fault is None else fault):
        return [register.update(*symbol) for symbol in symbols]


def stream(periods, seed, restarts=(), spread=300):
    rng     = random.Random(seed)
    symbols = []
    for n in range(periods * PERIOD):
        reference = (rng.choice((-1024, 1024)), rng.choice((-1024, 1024)))
        y         = (reference[0] + rng.randint(-spread, spread), reference[1] + rng.randint(-spread, spread))
        symbols.append((n % PERIOD, y, reference, n == 0 or n in restarts))
    return symbols


def with_errors(symbols, first, errors):
    symbols = list(symbols)
    for offset, (error_re, error_im) in enumerate(errors):
        sym_index, _, _, restart = symbols[first + offset]
        symbols[first + offset] = (sym_index, (PILOT[0] - error_re, PILOT[1] - error_im), PILOT, restart)
    return symbols


# Terms that sum exactly to total, each error no larger than a full-scale one
def errors_for(total):
    errors = []
    while total:
        error_re = min(isqrt(total), LARGEST_ERROR)
        error_im = min(isqrt(total - error_re ** 2), LARGEST_ERROR)
        errors.append((error_re, error_im))
        total -= error_re ** 2 + error_im ** 2
    return errors


# ----------------------------------------------------------------------------
# Periods, saturation and restarts
# ----------------------------------------------------------------------------

def test_each_period_is_summed_exactly():
    symbols = stream(6, 11)
    values  = register_values(symbols)
    assert values == direct_error_power(symbols)
    assert values[PERIOD - 2] == 0
    for period in range(6):
        last = period * PERIOD + PERIOD - 1
        assert values[last] == period_sum(symbols, last - PERIOD + 1) > 0
        assert values[last + 1 - PERIOD:last] == [values[last - PERIOD] if period else 0] * (PERIOD - 1)


def test_sum_saturates_at_all_ones():
    symbols = stream(5, 12)
    for period, total in enumerate((SATURATED - 1, SATURATED, SATURATED + 1)):
        errors  = errors_for(total)
        symbols = with_errors(symbols, period * PERIOD, errors + [(0, 0)] * (PERIOD - len(errors)))
    symbols = with_errors(symbols, 3 * PERIOD, [(LARGEST_ERROR, LARGEST_ERROR)] * PERIOD)
    sums    = [period_sum(symbols, period * PERIOD) for period in range(5)]
    assert sums[:3] == [SATURATED - 1, SATURATED, SATURATED + 1]
    assert 2 * LARGEST_ERROR ** 2 == 2283798528

    values = register_values(symbols)
    assert values == direct_error_power(symbols)
    lasts  = [values[period * PERIOD + PERIOD - 1] for period in range(5)]
    assert lasts == [SATURATED - 1, SATURATED, SATURATED, SATURATED, sums[4]]


def test_restart_at_index_32_discards_two_periods_of_sums():
    restart = 2 * PERIOD + 32
    symbols = stream(6, 13, restarts={restart})
    values  = register_values(symbols)
    assert values == direct_error_power(symbols)
    assert values[restart - 1] == period_sum(symbols, PERIOD) > 0
    assert values[restart:restart + 96 - 1] == [0] * (96 - 1)
    assert values[restart + 96 - 1] == period_sum(symbols, 3 * PERIOD) > 0


def test_restart_at_index_0_starts_a_period_with_its_own_term():
    restart = 2 * PERIOD
    symbols = stream(5, 14, restarts={restart})
    symbols = with_errors(symbols, restart, [(5000, 0)])
    values  = register_values(symbols)
    assert values == direct_error_power(symbols)
    assert values[restart - 1] == period_sum(symbols, PERIOD) > 0
    assert values[restart:restart + PERIOD - 1] == [0] * (PERIOD - 1)
    assert values[restart + PERIOD - 1] == period_sum(symbols, restart) > 5000 ** 2


# ----------------------------------------------------------------------------
# Model runs of the cases
# ----------------------------------------------------------------------------

def case_symbols(result):
    return [(entry.sym_index, entry.y, entry.reference, entry.restart) for entry in result.trace]


def test_case_runs_match_direct_sum():
    restarts  = 0
    saturated = False
    for build in CASES:
        case   = build()
        with faults.applied(faults.selected()):
            result = LochesIrc(2).run(case.stimulus.branch0, case.stimulus.branch1, case.writes)
        assert len(result.error_power) == len(result.symbols)
        assert result.error_power == direct_error_power(case_symbols(result)), case.name
        restarts  += sum(entry.restart for entry in result.trace)
        saturated |= SATURATED in result.error_power
    assert restarts > len(CASES)
    assert saturated


# ----------------------------------------------------------------------------
# The checks see faulty registers
# ----------------------------------------------------------------------------

def test_check_sees_restart_keeping_the_period():
    symbols = stream(6, 13, restarts={2 * PERIOD + 32})
    assert register_values(symbols, "restart_keeps_period") != direct_error_power(symbols)


def test_check_sees_wrapping_sum():
    symbols = with_errors(stream(2, 12), 0, [(LARGEST_ERROR, LARGEST_ERROR)] * 2)
    assert register_values(symbols, "wrapping_sum") != direct_error_power(symbols)
