# ============================================================================
# test_units.py
# Combiner, slicer, solver and register checks
# ============================================================================

from model.combiner import combine
from model.deskew import Sample, align_branches, form_regressors
from model.qr import r_init
from model.registers import CONTROL, PILOT0, Configuration, Write, apply_write, control_word
from model.slicer import make_row, pilot_reference, slice_component
from model.solver import solve

ZERO = (0, 0)


def weights_with(first):
    return [first, ZERO, ZERO, ZERO]


def regressor_with(first):
    return [first, ZERO, ZERO, ZERO]


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

def test_combiner_ties_to_even():
    assert combine(weights_with((1, 0)), regressor_with((2048, 0))) == (0, 0)
    assert combine(weights_with((3, 0)), regressor_with((2048, 0))) == (2, 0)
    assert combine(weights_with((1, 0)), regressor_with((-2048, 0))) == (0, 0)
    assert combine(weights_with((3, 0)), regressor_with((-2048, 0))) == (-2, 0)


def test_combiner_applies_conjugate_weight():
    assert combine(weights_with((0, 4096)), regressor_with((0, 1000))) == (1000, 0)
    assert combine(weights_with((0, 4096)), regressor_with((1000, 0))) == (0, -1000)


def test_combiner_saturates():
    full = [((1 << 17) - 1, 0)] * 4
    assert combine(full, [(2047, -2048)] * 4) == (32767, -32768)


# ----------------------------------------------------------------------------
# Slicer and reference
# ----------------------------------------------------------------------------

def test_slicer_keeps_grid_points():
    for qam in range(4):
        count   = 2 << qam
        spacing = 2048 // count
        for index in range(count):
            point = (2 * index + 1 - count) * spacing
            assert slice_component(point, qam) == point
            assert slice_component(point + spacing - 1, qam) == point
            assert slice_component(point - spacing, qam) == point


def test_slicer_boundaries_and_clamp():
    assert slice_component(0, 0) == 1024
    assert slice_component(-1, 0) == -1024
    assert slice_component(32767, 3) == 1920
    assert slice_component(-32768, 3) == -1920


def test_pilot_reference_bits():
    table = 0b10_01 << 2
    assert pilot_reference(table, 0) == (1024, 1024)
    assert pilot_reference(table, 1) == (-1024, 1024)
    assert pilot_reference(table, 2) == (1024, -1024)


def test_row_is_conjugated():
    row = make_row([(1, 2), (3, 4), (5, 6), (7, 8)], (9, 10))
    assert row == [(1, -2), (3, -4), (5, -6), (7, -8), (9, -10)]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def diagonal_snapshot(diagonal, references):
    snapshot = r_init(0)
    for i, (r, z) in enumerate(zip(diagonal, references)):
        snapshot[i][i] = (r, 0)
        snapshot[i][4] = z
    return snapshot


def test_solver_divides_by_diagonal():
    weights, hit = solve(diagonal_snapshot([1000, 2000, 40000, 500000], [(500, -250)] * 4), 16)
    assert not hit
    for (w_re, w_im), r in zip(weights, [1000, 2000, 40000, 500000]):
        assert abs(w_re - 500 * 4096 / r) <= 1
        assert abs(w_im + 250 * 4096 / r) <= 1


def test_solver_back_substitutes():
    snapshot = diagonal_snapshot([1000, 1000, 1000, 1000], [(1000, 0), ZERO, ZERO, (1000, 0)])
    snapshot[0][3] = (0, 1000)
    weights, _ = solve(snapshot, 16)
    assert weights[3] == (4096, 0)
    assert abs(weights[0][0] - 4096) <= 1
    assert abs(weights[0][1] + 4096) <= 1


def test_solver_short_diagonal_and_saturation():
    weights, hit = solve(diagonal_snapshot([20, 20, 20, 20], [(10, 0), (-10, 0), (20000, 0), ZERO]), 16)
    assert not hit
    assert abs(weights[0][0] - 2048) <= 1
    assert abs(weights[1][0] + 2048) <= 1
    assert weights[2][0] == (1 << 17) - 1


def test_solver_floor_rule_continues():
    snapshot = diagonal_snapshot([1000, 1000, 1000, 10], [(1000, 0), ZERO, ZERO, (1000, 0)])
    snapshot[0][3] = (5000, 0)
    weights, hit = solve(snapshot, 16)
    assert hit
    assert weights[3] == ZERO
    assert weights[0] == (4096, 0)


def test_solver_zero_diagonal_with_zero_floor():
    weights, hit = solve(diagonal_snapshot([0, 1000, 1000, 1000], [(5, 5)] * 4), 0)
    assert hit
    assert weights[0] == ZERO


# ----------------------------------------------------------------------------
# Registers and deskew
# ----------------------------------------------------------------------------

def test_control_clamps_k():
    configuration = Configuration()
    apply_write(configuration, Write(0, CONTROL, control_word(3, 2)))
    assert (configuration.qam, configuration.k) == (3, 3)
    apply_write(configuration, Write(0, CONTROL, control_word(1, 15)))
    assert (configuration.qam, configuration.k) == (1, 10)


def test_pilot_words_fill_table():
    configuration = Configuration()
    apply_write(configuration, Write(0, PILOT0 + 8, 0xC0000001))
    assert configuration.pilots == 0xC0000001 << 64


def test_regressor_takes_two_samples_per_branch():
    branch0 = [Sample(1, 1, 2), Sample(0, 3, 4), Sample(0, 5, 6), Sample(0, 7, 8)]
    branch1 = [Sample(1, -1, -2), Sample(0, -3, -4), Sample(0, -5, -6), Sample(0, -7, -8)]
    symbols = form_regressors(align_branches(branch0, branch1))
    assert [symbol.sym_index for symbol in symbols] == [0, 1]
    assert symbols[1].regressor == ((5, 6), (7, 8), (-5, -6), (-7, -8))
