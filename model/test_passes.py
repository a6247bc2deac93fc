import numpy as np

import codes
from codes import FRAME_CHIPS, Y_SEED, ovsf_code, state_at, step_forward, x_seed
from pic_model import (
    Finger, FingerChips, ListUser, PicModel, RakeList, UserEntry, despread_finger, rnd,
    soft_decision, stage_gain, subtract_finger, user_geometry, weight_index,
)
from tanh_table import TANH_TABLE

OFF = Finger(False, 0, 0, 0, 0)


def reference_chips(entry, finger, window):
    """(window symbol, g, v) of every window chip, from stepping code registers."""
    sf = entry.spreading_factor
    q0 = (512 * (window % 75) + entry.offset) % FRAME_CHIPS
    position = (q0 - finger.delay) % FRAME_CHIPS
    start = position - position % 2
    x_state, y_state = state_at(entry.number, start)
    chips = ovsf_code(entry.ovsf, sf)
    result = []
    length = 512 + position % 2
    while len(result) < length:
        if start == FRAME_CHIPS:
            start, x_state, y_state = 0, x_seed(entry.number), Y_SEED
        if start % 2 == 0:
            c2 = codes.c2_bit(x_state, y_state)
        g = (1 - 2 * codes.c1_bit(x_state, y_state)) * int(chips[start % sf])
        result.append((g, (1 - 2 * (start % 2)) * (1 - 2 * c2)))
        x_state, y_state = step_forward(x_state, y_state)
        start += 1
    return result[-512:]


def received_from(users, window):
    """Integer regeneration of every enabled finger, summed on its sample index."""
    total_i = np.zeros((4, 512), dtype=np.int64)
    total_q = np.zeros((4, 512), dtype=np.int64)
    for entry, fingers, amplitude_i, amplitude_q in users:
        geometry = user_geometry(entry, fingers, window)
        for finger in fingers:
            if not finger.enable:
                continue
            for chip, (g, v) in enumerate(reference_chips(entry, finger, window)):
                k = (geometry.o + chip - finger.delay) // entry.spreading_factor
                p_i = rnd(finger.h_i * int(amplitude_i[k]) - finger.h_q * int(amplitude_q[k]), 7)
                p_q = rnd(finger.h_i * int(amplitude_q[k]) + finger.h_q * int(amplitude_i[k]), 7)
                total_i[finger.sample, chip] += g * (p_i - v * p_q)
                total_q[finger.sample, chip] += g * (p_q + v * p_i)
    assert np.abs(total_i).max() < 100 and np.abs(total_q).max() < 100
    return total_i, total_q


def load(model, entries):
    for u, entry in enumerate(entries):
        model.registers.user_table[u] = entry.word()


def random_symbols(generator, count, low=40, high=120):
    magnitude = generator.integers(low, high, (2, count))
    sign = 1 - 2 * generator.integers(0, 2, (2, count))
    return magnitude[0] * sign[0], magnitude[1] * sign[1]


def test_single_finger_is_cancelled_and_added_back():
    generator = np.random.default_rng(21)
    entry = UserEntry(0x2468AC, 64, 9, 1000)
    fingers = [Finger(True, 2, 37, 20, -13), OFF, OFF, OFF]
    geometry = user_geometry(entry, fingers, 0)
    s1_i, s1_q = random_symbols(generator, geometry.symbols)
    samples_i, samples_q = received_from([(entry, fingers, s1_i, s1_q)], 0)

    model = PicModel()
    model.registers.staged.z_shift = 0
    load(model, [entry])
    result = model.process_window(samples_i, samples_q, RakeList(0, [ListUser(fingers, s1_i, s1_q)]), 0)
    state = result.users[0]

    # R1 leaves nothing
    assert result.energy == 0
    residual_i = samples_i.copy()
    residual_q = samples_q.copy()
    chips = FingerChips(entry, geometry, fingers[0], 0)
    subtract_finger(residual_i, residual_q, chips, state.a1_i, state.a1_q)
    assert not residual_i.any() and not residual_q.any()

    # D1 is the add-back alone
    expected_i = np.zeros(geometry.symbols, dtype=np.int64)
    expected_q = np.zeros(geometry.symbols, dtype=np.int64)
    for engine in range(4):
        for k in range(geometry.symbols):
            count = sum(1 for chip in range(128 * engine, 128 * engine + 128)
                        if (geometry.o + chip - 37) // 64 == k)
            if count == 0:
                continue
            p_i = rnd(20 * int(s1_i[k]) + 13 * int(s1_q[k]), 7)
            p_q = rnd(20 * int(s1_q[k]) - 13 * int(s1_i[k]), 7)
            y_i, y_q = 2 * p_i * count, 2 * p_q * count
            expected_i[k] += rnd(20 * y_i - 13 * y_q, 8)
            expected_q[k] += rnd(20 * y_q + 13 * y_i, 8)
    assert np.array_equal(state.z1_i, expected_i)
    assert np.array_equal(state.z1_q, expected_q)
    assert np.array_equal(np.sign(state.z1_i), np.sign(s1_i))
    assert np.array_equal(np.sign(state.z1_q), np.sign(s1_q))
    assert np.array_equal(np.sign(state.s2_i), np.sign(s1_i))

    w_i, w_q = despread_finger(residual_i, residual_q, chips, state.a1_i, state.a1_q, add_back=False)
    assert not w_i.any() and not w_q.any()


def test_energy_counts_each_sample_once():
    generator = np.random.default_rng(5)
    entries = [UserEntry(0x100 + u, 64, u, 300 * u) for u in range(4)]
    users = []
    for u, entry in enumerate(entries):
        if u == 0:
            fingers = [Finger(True, 1, 5, 15, 7), OFF, OFF, OFF]
        else:
            fingers = [Finger(True, 1, 10 * u, 9, -9), Finger(True, 1, 10 * u + 3, 4, 4), OFF, OFF]
        geometry = user_geometry(entry, fingers, 0)
        if u == 0:
            s1_i, s1_q = random_symbols(generator, geometry.symbols)
        else:
            s1_i = s1_q = np.zeros(geometry.symbols, dtype=np.int64)
        users.append((entry, fingers, s1_i, s1_q))
    samples_i, samples_q = received_from(users[:1], 0)
    noise_i = generator.integers(-12, 13, (4, 512))
    noise_q = generator.integers(-12, 13, (4, 512))
    samples_i += noise_i
    samples_q += noise_q

    model = PicModel()
    load(model, entries)
    rake_list = RakeList(0, [ListUser(fingers, s1_i, s1_q) for _, fingers, s1_i, s1_q in users])
    result = model.process_window(samples_i, samples_q, rake_list, 0)

    noise_energy = int((noise_i[1] ** 2 + noise_q[1] ** 2).sum())
    assert result.last_finger == {1: (3, 1)}
    assert result.energy == noise_energy
    assert result.energy_every_write == 7 * noise_energy


def test_energy_with_every_user_active():
    generator = np.random.default_rng(8)
    users = []
    for u in range(6):
        entry = UserEntry(0x5000 + 17 * u, int(generator.choice([64, 128, 256])), 2 * u + 1,
                          int(generator.integers(0, 38400)))
        fingers = [Finger(bool(f == 0 or generator.integers(0, 2)), int(generator.integers(0, 3)),
                          int(generator.integers(0, 100)), int(generator.integers(-5, 6)),
                          int(generator.integers(-5, 6))) for f in range(4)]
        geometry = user_geometry(entry, fingers, 2)
        s1_i, s1_q = random_symbols(generator, geometry.symbols)
        users.append((entry, fingers, s1_i, s1_q))
    samples_i, samples_q = received_from(users, 2)
    noise_i = generator.integers(-6, 7, (4, 512))
    noise_q = generator.integers(-6, 7, (4, 512))

    model = PicModel()
    model.windows = 2
    load(model, [user[0] for user in users])
    rake_list = RakeList(2, [ListUser(fingers, s1_i, s1_q) for _, fingers, s1_i, s1_q in users])
    result = model.process_window(samples_i + noise_i, samples_q + noise_q, rake_list, 0)

    used = sorted({finger.sample for _, fingers, _, _ in users for finger in fingers if finger.enable})
    assert used == [0, 1, 2]
    assert result.energy == int(sum((noise_i[s] ** 2 + noise_q[s] ** 2).sum() for s in used))
    assert result.energy_every_write > result.energy


def test_frame_wrap_inside_a_segment():
    # window 1 starts at frame position 38,100, so engine 2 meets the wrap
    entry = UserEntry(0xABCDE, 128, 100, 38400 - 512 - 300)
    fingers = [Finger(True, 0, 20, 18, 5), Finger(True, 3, 90, -6, 17), OFF, OFF]
    window = 1
    geometry = user_geometry(entry, fingers, window)
    starts = [(geometry.q0 + 128 * e - 20) % FRAME_CHIPS for e in range(4)]
    assert starts[2] > FRAME_CHIPS - 128
    generator = np.random.default_rng(4)
    s1_i, s1_q = random_symbols(generator, geometry.symbols)
    samples_i, samples_q = received_from([(entry, fingers, s1_i, s1_q)], window)

    model = PicModel()
    model.windows = window
    load(model, [entry])
    result = model.process_window(samples_i, samples_q, RakeList(window, [ListUser(fingers, s1_i, s1_q)]), 0)
    assert result.energy == 0
    frame_symbols = [result.users[0].geometry.frame_symbol(k) for k in range(geometry.symbols)]
    assert 299 in frame_symbols and 0 in frame_symbols


def test_stage_decision_limits():
    assert [weight_index(e) for e in (0, 4095, 4096, 8191, 8192, 1 << 26, 1 << 27, (1 << 32) - 1)] == \
        [0, 0, 1, 1, 2, 15, 15, 15]
    assert stage_gain(1000, 0, 8) == 255
    assert stage_gain(1000, 2000, 8) == 128
    assert stage_gain(1000, 2001, 8) == 127
    assert stage_gain(1 << 19, 1, 15) == 255
    assert soft_decision(0, 255, 0) == 0
    assert soft_decision(-1 << 25, 255, 0) == -127
    assert soft_decision(4095 << 3, 64, 3) == TANH_TABLE[255]
    assert soft_decision(-(100 << 2) - 3, 128, 2) == -TANH_TABLE[50]
    assert soft_decision(511, 1, 0) == TANH_TABLE[1]
