import numpy as np
import pytest

import codes
from codes import (
    C2_SHIFT, C2_X_TAPS, C2_Y_TAPS, FRAME_CHIPS, X_POLYNOMIAL, Y_POLYNOMIAL, Y_SEED,
    code_signs, jump_state, lfsr_sequence, ovsf_code, polynomial_power, state_at,
    step_back, step_forward, x_seed,
)


def tap_mask(taps):
    return sum(1 << tap for tap in taps)


def test_c2_taps_are_the_standard_shift():
    assert polynomial_power(C2_SHIFT, X_POLYNOMIAL) == tap_mask(C2_X_TAPS)
    assert polynomial_power(C2_SHIFT, Y_POLYNOMIAL) == tap_mask(C2_Y_TAPS)


@pytest.mark.parametrize("number", [0, 1, 0x5A5A5A, 0xFFFFFF])
def test_c2_equals_shifted_sequence(number):
    generator = np.random.default_rng(number)
    for position in generator.integers(0, FRAME_CHIPS, 8):
        x_state, y_state = state_at(number, int(position))
        shifted_x = jump_state(x_seed(number), X_POLYNOMIAL, int(position) + C2_SHIFT) & 1
        shifted_y = jump_state(Y_SEED, Y_POLYNOMIAL, int(position) + C2_SHIFT) & 1
        assert codes.c2_bit(x_state, y_state) == shifted_x ^ shifted_y


def test_jump_matches_stepping_and_sequence():
    number = 0x3C0FFE
    x = lfsr_sequence(x_seed(number), codes.X_FEEDBACK, 3000)
    y = lfsr_sequence(Y_SEED, codes.Y_FEEDBACK, 3000)
    x_state, y_state = x_seed(number), Y_SEED
    for position in range(2900):
        if position % 97 == 0:
            assert state_at(number, position) == (x_state, y_state)
        assert x_state & 1 == x[position] and y_state & 1 == y[position]
        x_state, y_state = step_forward(x_state, y_state)


def test_step_back_recovers_previous_state():
    number = 0x0A0B0C
    for position in (1, 2, 3, 1000, 38399):
        assert step_back(*state_at(number, position)) == state_at(number, position - 1)


def test_state_restarts_every_frame():
    number = 0x123456
    assert state_at(number, FRAME_CHIPS) == (x_seed(number), Y_SEED)
    assert state_at(number, FRAME_CHIPS + 5) == state_at(number, 5)


@pytest.mark.parametrize("sf", [64, 128, 256])
def test_ovsf_orthogonal(sf):
    matrix = np.array([ovsf_code(k, sf) for k in range(sf)])
    assert np.array_equal(matrix @ matrix.T, sf * np.eye(sf, dtype=np.int64))


def test_ovsf_tree():
    for sf in (64, 128):
        for k in range(sf):
            parent = ovsf_code(k, sf)
            assert np.array_equal(ovsf_code(2 * k, 2 * sf), np.concatenate([parent, parent]))
            assert np.array_equal(ovsf_code(2 * k + 1, 2 * sf), np.concatenate([parent, -parent]))


def test_code_signs_follow_the_state():
    number, ovsf, sf = 0x777777, 5, 64
    positions = np.arange(38000, 38000 + 800)
    real_sign, quadrature_sign = code_signs(number, ovsf, sf, positions)
    chips = ovsf_code(ovsf, sf)
    x_state, y_state = state_at(number, 38000)
    for index, position in enumerate(positions):
        position %= FRAME_CHIPS
        if position == 0:
            x_state, y_state = x_seed(number), Y_SEED
        if position % 2 == 0:
            c2 = codes.c2_bit(x_state, y_state)
        expected_real = (1 - 2 * codes.c1_bit(x_state, y_state)) * chips[position % sf]
        expected_quadrature = (-1) ** position * (1 - 2 * c2)
        assert real_sign[index] == expected_real
        assert quadrature_sign[index] == expected_quadrature
        x_state, y_state = step_forward(x_state, y_state)
