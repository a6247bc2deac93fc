import numpy as np

from pic_model import ADDRESS_ERRORS, UserEntry, Weights, rnd, sat
from scenario import Path, Scenario, UserSpec, random_users

WEIGHTS = Weights(stage1=120, tanh_shift=11, out_shift=0, z_shift=0, table=list(range(96, 160, 4)))


def decoded(words):
    """(user, frame symbol, I, Q) of each decoder word."""
    result = []
    for _, word in words:
        value_i = (word & 0xFF) - (256 if word & 0x80 else 0)
        value_q = (word >> 8 & 0xFF) - (256 if word & 0x8000 else 0)
        result.append((word >> 16 & 0x1F, word >> 21, value_i, value_q))
    return result


def test_two_end_cut_symbols_are_carried_once():
    user = UserSpec(UserEntry(0x0BEEF, 64, 17, 0), 100,
                    [Path(True, 0, 60, 30 + 10j), Path(True, 1, 70, -20 + 25j),
                     Path(False, 2, 0, 0), Path(False, 3, 0, 0)])
    scenario = Scenario([user], 2, WEIGHTS, seed=9, noise=2.0)
    model, outputs = scenario.run()
    first, second = outputs[0][2], outputs[1][2]
    geometry = first.users[0].geometry
    end_cut = [k for k in range(geometry.symbols) if geometry.end_cut(k)]
    assert end_cut == [8, 9]
    held = {geometry.frame_symbol(k): (int(first.users[0].zo_i[k]), int(first.users[0].zo_q[k]))
            for k in end_cut}
    assert sorted(held) == [6, 7]
    assert [word >> 21 for word in first.decoder] == list(range(-2 % 600, 600)) + list(range(0, 6))

    next_geometry = second.users[0].geometry
    start_cut = [k for k in range(next_geometry.symbols) if next_geometry.start_cut(k)]
    assert [next_geometry.frame_symbol(k) for k in start_cut] == [6, 7]
    assert second.carry_misses == 0
    state = second.users[0]
    words = decoded(outputs[1][4])
    for k in start_cut:
        frame_symbol = next_geometry.frame_symbol(k)
        own_i = sat(int(state.z2_i[k]), 16)
        own_q = sat(int(state.z2_q[k]), 16)
        expected_i = sat(sat(own_i + held[frame_symbol][0], 16), 8)
        expected_q = sat(sat(own_q + held[frame_symbol][1], 16), 8)
        assert [w for w in words if w[1] == frame_symbol] == [(0, frame_symbol, expected_i, expected_q)]
    assert model.apb_read(ADDRESS_ERRORS) == first.carry_misses == 2


def test_every_symbol_reaches_the_decoder_once():
    generator = np.random.default_rng(17)
    users = random_users(8, generator, spread=70)
    # frame wrap inside window 2 for user 3
    users[3].entry = UserEntry(users[3].entry.number, 64, users[3].entry.ovsf, 38400 - 512 * 2 - 200)
    scenario = Scenario(users, 5, WEIGHTS, seed=17)
    model, outputs = scenario.run()

    sent = {u: [] for u in range(8)}
    for output in outputs:
        for user, frame_symbol, _, _ in decoded(output[4]):
            sent[user].append(frame_symbol)
    for u in range(8):
        first_geometry = outputs[0][2].users[u].geometry
        last_geometry = outputs[-1][2].users[u].geometry
        last_sent = max(k for k in range(last_geometry.symbols) if not last_geometry.end_cut(k))
        offset = users[u].entry.offset - first_geometry.dmax
        count = (512 * 4 + offset) // 64 + last_sent - offset // 64 + 1
        # frame symbol numbers run on modulo 600 across the frame wrap
        expected = [(first_geometry.b + n) % 600 for n in range(count)]
        assert sent[u] == expected, f"user {u}"
        assert expected[-1] == last_geometry.frame_symbol(last_sent)
    assert 599 in sent[3] and 0 in sent[3]

    misses = [output[2].carry_misses for output in outputs]
    first_start_cut = sum(1 for state in outputs[0][2].users
                          for k in range(state.geometry.symbols) if state.geometry.start_cut(k))
    assert misses == [first_start_cut, 0, 0, 0, 0]
    assert all(output[4][-1][0] == 1 and all(last == 0 for last, _ in output[4][:-1]) for output in outputs)


def test_changed_delays_count_carry_misses():
    user = UserSpec(UserEntry(0x0CAFE, 64, 3, 10), 100,
                    [Path(True, 0, 0, 20 + 5j), Path(True, 1, 0, 10 - 5j),
                     Path(False, 2, 0, 0), Path(False, 3, 0, 0)])
    scenario = Scenario([user], 2, WEIGHTS, seed=2, noise=2.0)
    model, outputs = scenario.run()
    assert [output[2].carry_misses for output in outputs] == [1, 0]

    # a later window whose list moves the user by a whole symbol finds no carry
    model.carry[0][0]["tag"] ^= 1
    fe = scenario.fe_words(2)
    words = scenario.list_words(2)
    result, _, decoder = model.window(fe, words)
    assert result.carry_misses == 1
    assert model.carry_misses == 2
    geometry = result.users[0].geometry
    start = [k for k in range(geometry.symbols) if geometry.start_cut(k)]
    assert [word >> 21 for _, word in decoder][:1] == [geometry.frame_symbol(start[0])]
