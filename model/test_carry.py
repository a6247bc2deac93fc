import dataclasses

import numpy as np
import pytest

import gen_cases
from pic_model import ADDRESS_ERRORS, ADDRESS_WINDOWS, Finger, UserEntry, Weights, rnd, sat, user_geometry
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


def test_symbol_jump_sends_nothing_twice():
    user = UserSpec(UserEntry(0x0CAFE, 64, 3, 10), 100,
                    [Path(True, 0, 0, 20 + 5j), Path(True, 1, 0, 10 - 5j),
                     Path(False, 2, 0, 0), Path(False, 3, 0, 0)],
                    [[0, 0, 0, 0], [0, 0, 0, 0], [64, 64, 0, 0]])
    scenario = Scenario([user], 3, WEIGHTS, seed=2, noise=2.0)
    model, outputs = scenario.run()
    assert [output[2].carry_misses for output in outputs] == [1, 0, 0]

    # window 2 moves the user a whole symbol later, so it starts with a symbol that window 1 sent
    # and then sees the whole of the one that window 1 carried
    previous = outputs[1][2].users[0]
    state = outputs[2][2].users[0]
    last = previous.geometry.frame_symbol(previous.geometry.symbols - 1)
    assert previous.outcomes[-1] == "carried"
    assert state.geometry.frame_symbol(0) == (last - 1) % 600
    assert state.outcomes[:2] == ["sent before", "seen whole"]
    assert (int(state.final_i[1]), int(state.final_q[1])) == (sat(sat(int(state.z2_i[1]), 16), 8),
                                                              sat(sat(int(state.z2_q[1]), 16), 8))
    assert [word >> 21 for _, word in outputs[2][4]][0] == last


def sent_symbols(outputs):
    sent = {}
    for output in outputs:
        for user, frame_symbol, value_i, value_q in decoded(output[4]):
            sent.setdefault(user, []).append(frame_symbol)
    return sent


def test_moving_largest_delay_sends_every_edge_symbol_once():
    model, outputs = gen_cases.moving().run()
    windows = [decoded(output[4]) for output in outputs]
    user0 = [[symbol for user, symbol, _, _ in words if user == 0] for words in windows]
    assert user0 == [list(range(14, 22)), list(range(22, 31)), list(range(31, 38))]

    # symbol 22 leaves in window 1 with its window 0 part alone, 23 and 31 with both parts
    first, second, third = (output[2].users[0] for output in outputs)
    assert second.carried_out == [22]
    assert third.carried_out == [] and third.outcomes[0] == "sent before"
    words = {(w, symbol): (value_i, value_q) for w, items in enumerate(windows)
             for user, symbol, value_i, value_q in items if user == 0}
    assert words[1, 22] == (sat(int(first.zo_i[8]), 8), sat(int(first.zo_q[8]), 8))
    for state, held, k in ((second, first, 0), (third, second, 1)):
        own_i = sat(int(state.z2_i[k]) >> 5, 16)
        own_q = sat(int(state.z2_q[k]) >> 5, 16)
        carry = held.geometry.symbols - 1
        expected_i = sat(sat(own_i + int(held.zo_i[carry]), 16), 8)
        expected_q = sat(sat(own_q + int(held.zo_q[carry]), 16), 8)
        assert (int(state.final_i[k]), int(state.final_q[k])) == (expected_i, expected_q)


def test_drifting_users_send_every_symbol_once():
    generator = np.random.default_rng(31)
    users = gen_cases.drifting_users(generator, 8, 10, wrap_user=2)
    scenario = Scenario(users, 10, WEIGHTS, seed=31)
    model, outputs = scenario.run()
    for u, symbols in sent_symbols(outputs).items():
        first = outputs[0][2].users[u].geometry.frame_symbol(0)
        expected = [(first + n) % 600 for n in range(len(symbols))]
        assert symbols == expected, f"user {u}"
        last = outputs[-1][2].users[u]
        assert symbols[-1] == last.geometry.frame_symbol(last.outcomes.index("carried") - 1)
    assert model.carry_misses == outputs[0][2].carry_misses
    outcomes = [outcome for output in outputs for state in output[2].users for outcome in state.outcomes]
    assert outcomes.count("sent before") > 0 and outcomes.count("seen whole") > 0
    assert sum(len(state.carried_out) for output in outputs for state in output[2].users) > 0


def test_absent_user_loses_its_record():
    model, outputs = gen_cases.returns().run()
    gen_cases.check_returns(outputs)
    state = outputs[5][2].users[3]
    for k in range(3):
        own_i = sat(sat(int(state.z2_i[k]) >> 5, 16), 8)
        own_q = sat(sat(int(state.z2_q[k]) >> 5, 16), 8)
        assert (int(state.final_i[k]), int(state.final_q[k])) == (own_i, own_q)
    words = [word for user, word, _, _ in decoded(outputs[5][4]) if user == 3]
    assert words[:3] == [74, 75, 76]
    assert model.apb_read(ADDRESS_ERRORS) & 0xFFFF == sum(output[2].carry_misses for output in outputs)


def test_list_without_users():
    model, outputs = gen_cases.nouser().run()
    gen_cases.check_nouser(outputs)
    assert outputs[1][4] == []
    assert model.apb_read(ADDRESS_ERRORS) >> 16 == 1
    assert model.apb_read(ADDRESS_WINDOWS) == 5
    assert len(outputs[3][3]) == 512 and outputs[3][3] == outputs[1][0]
    symbols = sent_symbols(outputs)
    assert all(len(set(items)) == len(items) for items in symbols.values())


def own_part(state, k, out_shift=5):
    return (sat(sat(int(state.z2_i[k]) >> out_shift, 16), 8), sat(sat(int(state.z2_q[k]) >> out_shift, 16), 8))


def test_new_user_at_an_index_finds_no_record():
    model, outputs = gen_cases.replace().run()
    gen_cases.check_replace(outputs)

    # the user that left index 0 in window 2 is not the one that window 3 lists there
    state = outputs[3][2].users[0]
    words = [word for word in decoded(outputs[3][4]) if word[0] == 0]
    assert [symbol for _, symbol, _, _ in words] == list(range(110, 118))
    for k, (_, symbol, value_i, value_q) in enumerate(words):
        assert (value_i, value_q) == own_part(state, k) == (int(state.final_i[k]), int(state.final_q[k]))
    assert outputs[3][2].carry_misses == 3
    assert model.apb_read(ADDRESS_ERRORS) & 0xFFFF == sum(output[2].carry_misses for output in outputs)


def test_sf256_user_after_an_sf64_user_finds_no_record():
    model, outputs = gen_cases.replace().run()
    previous = outputs[5][2].users[0]
    state = outputs[6][2].users[0]
    assert (previous.entry.spreading_factor, state.entry.spreading_factor) == (64, 256)

    # nothing of the SF 64 user's carried parts leaves under the new user
    words = [word for word in decoded(outputs[6][4]) if word[0] == 0]
    assert [symbol for _, symbol, _, _ in words] == [92, 93]
    assert all(symbol < 150 for _, symbol, _, _ in words)
    for k, (_, _, value_i, value_q) in enumerate(words):
        assert (value_i, value_q) == own_part(state, k)
    assert outputs[6][2].carry_misses == 2

    # the new user's own record serves the window after
    following = outputs[7][2].users[0]
    for k in range(2):
        own = (sat(int(following.z2_i[k]) >> 5, 16), sat(int(following.z2_q[k]) >> 5, 16))
        held = (int(state.zo_i[k + 2]), int(state.zo_q[k + 2]))
        assert (int(following.final_i[k]), int(following.final_q[k])) == (sat(sat(own[0] + held[0], 16), 8),
                                                                          sat(sat(own[1] + held[1], 16), 8))


def test_same_entry_in_both_sets_keeps_its_record():
    model, outputs = gen_cases.replace().run()
    for w in (3, 6):
        assert outputs[w][2].user_set != outputs[w - 1][2].user_set
        for u in range(1, 4):
            previous = outputs[w - 1][2].users[u]
            state = outputs[w][2].users[u]
            assert state.entry == previous.entry
            held = {previous.geometry.frame_symbol(k): (int(previous.zo_i[k]), int(previous.zo_q[k]))
                    for k in range(previous.geometry.symbols) if previous.geometry.end_cut(k)}
            completed = [k for k, outcome in enumerate(state.outcomes) if outcome == "completed"]
            assert completed and "missed" not in state.outcomes
            for k in completed:
                carry = held[state.geometry.frame_symbol(k)]
                own = (sat(int(state.z2_i[k]) >> 5, 16), sat(int(state.z2_q[k]) >> 5, 16))
                assert (int(state.final_i[k]), int(state.final_q[k])) == (sat(sat(own[0] + carry[0], 16), 8),
                                                                          sat(sat(own[1] + carry[1], 16), 8))


@pytest.mark.parametrize("field, value", [("number", 0x0B1A58), ("spreading_factor", 128),
                                          ("ovsf", 41), ("offset", 10663)])
def test_one_changed_field_drops_the_record(field, value):
    first = gen_cases.replace().users[0]
    changed = UserSpec(dataclasses.replace(first.entry, **{field: value}), first.amplitude, first.paths)
    kept = Scenario([first], 2, WEIGHTS, seed=5, noise=2.0, switches=[(1, 0, [first])])
    moved = Scenario([first], 2, WEIGHTS, seed=5, noise=2.0, switches=[(1, 0, [changed])])
    _, kept_outputs = kept.run()
    _, moved_outputs = moved.run()
    assert kept_outputs[1][2].carry_misses == 0
    state = moved_outputs[1][2].users[0]
    start_cut = [k for k in range(state.geometry.symbols) if state.geometry.start_cut(k)]
    assert start_cut and moved_outputs[1][2].carry_misses == len(start_cut)
    assert state.carried_out == [] and "sent before" not in state.outcomes


def spread_scenario(offset, wide_delays, after, table=(0,) * 16):
    """User 0 within the spread rule, then above it, then with every finger on one delay. User 1
    keeps the rules on sample indices that user 0 does not use."""
    gains = (17 + 9j, 14 + 12j, 19 + 6j, 12 + 13j)
    delays = [[2, wide_delays[1], 100, 120], wide_delays, [after] * 4]
    wide = UserSpec(UserEntry(0x05A3C1, 64, 9, offset), 100,
                    [Path(True, 0, delay, gain) for delay, gain in zip(delays[0], gains)], delays)
    other = UserSpec(UserEntry(0x0613A9, 64, 41, 14222), 100,
                     [Path(True, sample, delay, gain) for sample, delay, gain in
                      zip((1, 2, 3, 1), (30, 70, 110, 45), (29 + 14j, -16 + 31j, 22 - 20j, -25 - 11j))])
    weights = Weights(stage1=128, tanh_shift=14, out_shift=5, z_shift=6, table=list(table))
    return Scenario([wide, other], 3, weights, seed=41, noise=4.0)


SPREAD_CASES = [(35487, [2, 85, 201, 120], 96, range(559, 571), [567, 568, 569, 570], range(568, 577), [567]),
                (5898, [2, 84, 216, 120], 75, range(96, 109), [104, 105, 106, 107, 108], range(106, 115),
                 [104, 105])]


@pytest.mark.parametrize("offset, wide_delays, after, wide_symbols, end_cut, after_symbols, lost", SPREAD_CASES)
def test_user_above_the_spread_rule_leaves_no_record(offset, wide_delays, after, wide_symbols, end_cut,
                                                     after_symbols, lost):
    model, outputs = spread_scenario(offset, wide_delays, after).run()
    results = [output[2] for output in outputs]
    assert [result.dropped_lists for result in results] == [0, 1, 0]

    state = results[1].users[0]
    geometry = state.geometry
    assert state.spread_break and geometry.dmax - geometry.dmin > 127
    assert [geometry.frame_symbol(k) for k in range(geometry.symbols)] == list(wide_symbols)
    assert [geometry.frame_symbol(k) for k in range(geometry.symbols) if geometry.end_cut(k)] == end_cut
    assert "missed" not in state.outcomes

    # the next window finds no record, so its start-cut symbol goes out with its own part alone
    state = results[2].users[0]
    geometry = state.geometry
    assert [geometry.frame_symbol(k) for k in range(geometry.symbols)] == list(after_symbols)
    assert [k for k in range(geometry.symbols) if geometry.start_cut(k)] == [0]
    assert state.outcomes == ["missed"] + ["own"] * (geometry.symbols - 2) + ["carried"]
    assert state.carried_out == []
    words = [word for word in decoded(outputs[2][4]) if word[0] == 0]
    assert [symbol for _, symbol, _, _ in words] == list(after_symbols)[:-1]
    for k, (_, _, value_i, value_q) in enumerate(words):
        assert (value_i, value_q) == own_part(state, k)
    assert results[2].carry_misses == 1
    assert model.apb_read(ADDRESS_ERRORS) == (results[0].carry_misses + 1) | 1 << 16

    # every frame symbol once, and those that window 1 cut and window 2 does not see never
    sent = sent_symbols(outputs)[0]
    assert len(set(sent)) == len(sent)
    assert sorted(set(range(sent[0], sent[-1] + 1)) - set(sent)) == lost
    assert all(len(set(symbols)) == len(symbols) for symbols in sent_symbols(outputs).values())


def test_undefined_parts_of_a_list_above_the_spread_rule():
    model, outputs = spread_scenario(*SPREAD_CASES[0][:3]).run()
    results = [output[2] for output in outputs]
    flagged = [[word >> 16 & 0x1F for word, undefined in zip(result.decoder, result.undefined_words) if undefined]
               for result in results]
    assert flagged == [[], [0] * 7, []]
    assert [result.undefined_samples for result in results] == [set(), {0}, set()]
    # the other user's record of window 1 serves window 2
    assert "missed" not in results[2].users[1].outcomes and "completed" in results[2].users[1].outcomes

    # with a stage-2 weight, every user's stage 2 depends on the undefined window energy
    _, outputs = spread_scenario(*SPREAD_CASES[0][:3], table=[0] * 15 + [64]).run()
    result = outputs[1][2]
    users = {word >> 16 & 0x1F for word, undefined in zip(result.decoder, result.undefined_words) if undefined}
    assert users == {0, 1} and result.undefined_samples == {0, 1, 2, 3}
    assert not any(outputs[2][2].undefined_words[:8]) and any(outputs[2][2].undefined_words[8:])


def test_spread_rule_is_kept_unless_asked():
    entry = UserEntry(0x05A3C1, 64, 9, 35487)
    fingers = [Finger(True, 0, delay, 1, 1) for delay in (2, 85, 201, 120)]
    with pytest.raises(ValueError):
        user_geometry(entry, fingers, 1)
    geometry = user_geometry(entry, fingers, 1, wide=True)
    assert (geometry.b, geometry.o, geometry.symbols) == (559, 223, 12)
    assert geometry.counts == [6, 6, 6, 6]
