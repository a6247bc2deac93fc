#!/usr/bin/env python3
import pathlib
import sys
import textwrap

import numpy as np

from pic_model import (
    ENGINES, LEADING_SLOTS, STORE_SLOTS, PicModel, UserEntry, Weights, finger_descriptor, user_geometry,
    user_writes,
)
from scenario import Path, Scenario, UserSpec, random_users
from tanh_table import TANH_TABLE

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def workload():
    generator = np.random.default_rng(101)
    users = random_users(32, generator, spread=70, gain_range=(2.0, 16.0))
    weights = Weights(stage1=112, tanh_shift=11, out_shift=0, z_shift=0,
                      table=[160 - 6 * i for i in range(16)])
    return Scenario(users, 6, weights, seed=101, noise=4.0)


def edge_users(generator):
    def path(sample, delay, low=5.0, high=16.0):
        magnitude = np.exp(generator.uniform(np.log(low), np.log(high)))
        return Path(True, sample, delay, magnitude * np.exp(1j * generator.uniform(0, 2 * np.pi)))

    def off(sample):
        return Path(False, sample, 0, 0j)

    users = [
        # fingers at 60 and 70 chips, two end-cut symbols a window
        UserSpec(UserEntry(0x00F00D, 64, 5, 0), 100, [path(0, 60), path(1, 70), off(2), off(3)]),
        # symbol boundary of the earliest finger on window and segment edges
        UserSpec(UserEntry(0x03A001, 64, 12, 64 * 100 + 10), 100,
                 [path(2, 10), path(3, 40), path(0, 75), path(1, 22)]),
        # boundary of the latest finger on the edges
        UserSpec(UserEntry(0x03A002, 64, 13, 64 * 230 + 70), 100,
                 [path(1, 70), path(2, 0), path(3, 35), path(0, 64)]),
        # boundaries one chip after and one chip before the edges
        UserSpec(UserEntry(0x03A003, 64, 14, 64 * 7 + 33), 100,
                 [path(3, 32), path(0, 50), off(1), off(2)]),
        UserSpec(UserEntry(0x03A004, 64, 15, 64 * 31 + 100 - 1 - 64), 100,
                 [path(0, 100), path(1, 100), path(2, 130), path(3, 170)]),
        # every symbol cut by a segment edge
        UserSpec(UserEntry(0x03A005, 128, 40, 128 * 50 + 64 + 20), 100,
                 [path(1, 20), path(2, 30), path(3, 45), off(0)]),
        # frame wrap inside engine 1 of window 2
        UserSpec(UserEntry(0x03A006, 64, 33, 38400 - 512 * 2 - 128 - 77 + 40), 100,
                 [path(0, 40), path(2, 90), path(3, 110), off(1)]),
        # frame wrap on the edge of window 1
        UserSpec(UserEntry(0x03A007, 128, 99, 38400 - 512), 100,
                 [path(1, 0), path(0, 66), off(2), off(3)]),
        UserSpec(UserEntry(0x03A008, 256, 201, 20000), 100,
                 [path(2, 200), path(1, 255), path(0, 185), path(3, 230)]),
        UserSpec(UserEntry(0x03A009, 64, 50, 64 * 400 + 63), 100,
                 [path(3, 0), path(0, 69), path(1, 1), path(2, 68)]),
    ]
    return users


def edges():
    generator = np.random.default_rng(202)
    users = edge_users(generator)
    # zero delay, aligned with the window, last
    users.append(UserSpec(UserEntry(0x03A00A, 64, 0, 64 * 555), 100,
                          [Path(True, s, 0, 12 * np.exp(1j * (0.3 + 1.1 * s))) for s in range(4)]))
    weights = Weights(stage1=128, tanh_shift=12, out_shift=0, z_shift=1,
                      table=[120 + 3 * i for i in range(16)])
    return Scenario(users, 4, weights, seed=202, noise=3.0)


def edges2():
    generator = np.random.default_rng(303)
    users = edge_users(generator)
    # spread 127 aligned for five symbols in every engine, last
    users.append(UserSpec(UserEntry(0x03A00B, 64, 1, 64 * 300 + 127 + 40), 100,
                          [Path(True, 0, 0, 9 + 4j), Path(True, 1, 127, -6 + 8j),
                           Path(True, 2, 64, 3 - 10j), Path(True, 3, 100, -7 - 7j)]))
    weights = Weights(stage1=100, tanh_shift=12, out_shift=1, z_shift=1,
                      table=[200 - 9 * i for i in range(16)])
    return Scenario(users, 4, weights, seed=303, noise=3.0)


def lowsf():
    generator = np.random.default_rng(404)
    users = random_users(32, generator, spread=127, gain_range=(2.0, 16.0))
    weights = Weights(stage1=136, tanh_shift=11, out_shift=0, z_shift=0,
                      table=[90 + 5 * i for i in range(16)])
    return Scenario(users, 3, weights, seed=404, noise=4.0)


def mixsf():
    generator = np.random.default_rng(505)
    users = random_users(24, generator, spreading_factors=(64, 128, 256), spread=127,
                         paths_enabled=0.6, gain_range=(2.5, 18.0))
    weights = Weights(stage1=120, tanh_shift=12, out_shift=2, z_shift=1,
                      table=[150 - 4 * i for i in range(16)])
    return Scenario(users, 3, weights, seed=505, noise=4.0)


def small():
    users = [
        UserSpec(UserEntry(0x2B1D07, 64, 21, 7000), 100,
                 [Path(True, 0, 12, 24 - 11j), Path(True, 2, 30, -9 + 17j),
                  Path(True, 1, 47, 13 + 6j), Path(False, 3, 0, 0j)]),
        UserSpec(UserEntry(0x0913E5, 256, 150, 21111), 100,
                 [Path(True, 3, 80, -30 + 8j), Path(True, 1, 81, 6 + 19j),
                  Path(True, 0, 118, 10 - 14j), Path(True, 2, 95, 15 + 15j)]),
    ]
    weights = Weights(stage1=128, tanh_shift=15, out_shift=1, z_shift=4,
                      table=[128 + 2 * i for i in range(16)])
    return Scenario(users, 3, weights, seed=606, noise=3.0)


def aligned_users(generator, gain_ranges):
    """SF 64 users whose first window symbol falls on one carry tag, 1024 chips apart in the frame."""
    count = len(gain_ranges)
    numbers = generator.choice(1 << 20, count, replace=False) + 0x40000
    ovsf = generator.choice(64, count, replace=False)
    users = []
    for u, (low, high) in enumerate(gain_ranges):
        spread = int(generator.integers(8, 120))
        dmin = int(generator.integers(0, 256 - spread))
        delays = [dmin, dmin + spread] + [int(d) for d in generator.integers(dmin, dmin + spread + 1, 2)]
        generator.shuffle(delays)
        paths = []
        for delay in delays:
            magnitude = np.exp(generator.uniform(np.log(low), np.log(high)))
            paths.append(Path(True, int(generator.integers(0, 4)), delay,
                              magnitude * np.exp(1j * generator.uniform(0, 2 * np.pi))))
        offset = 2000 + dmin + spread + 1024 * u
        users.append(UserSpec(UserEntry(int(numbers[u]), 64, int(ovsf[u]), offset), 100, paths))
    return users


def drifting_users(generator, count, windows, wrap_user):
    """SF 64 users whose fingers move by -2 to +2 chips a window. Each user's window edge lies
    within two chips of a symbol edge of its latest finger (even users) or of its earliest
    (odd users), so that the moves cross symbol edges. One user has its frame wrap at the edge
    between windows 1 and 2."""
    numbers = generator.choice(1 << 20, count, replace=False) + 0x50000
    ovsf = generator.choice(np.arange(4, 64), count, replace=False)
    users = []
    for u in range(count):
        spread = int(generator.integers(10, 100))
        dmin = int(generator.integers(2 * windows, 256 - spread - 2 * windows))
        start = [dmin, dmin + spread] + [int(d) for d in generator.integers(dmin, dmin + spread + 1, 2)]
        generator.shuffle(start)
        delays = [start]
        for _ in range(windows - 1):
            delays.append([d + int(generator.integers(-2, 3)) for d in delays[-1]])
        paths = []
        for f in range(4):
            magnitude = np.exp(generator.uniform(np.log(3.0), np.log(12.0)))
            paths.append(Path(True, int(generator.integers(0, 4)), start[f],
                              magnitude * np.exp(1j * generator.uniform(0, 2 * np.pi))))
        anchor = (dmin + spread if u % 2 == 0 else dmin) + int(generator.integers(-2, 3))
        if u == wrap_user:
            offset = 38400 - 2 * 512 - 64 + anchor % 64
        else:
            offset = 64 * int(generator.integers(4, 590)) + anchor % 64
        users.append(UserSpec(UserEntry(int(numbers[u]), 64, int(ovsf[u]), offset), 100, paths, delays))
    return users


def report_weights(tanh_shift=8):
    return Weights(tanh_shift=tanh_shift, out_shift=5, table=[80] * 16)


def moving(seed=817):
    """User 0 moves its largest delay two chips earlier in window 1 and back in window 2,
    and seven users drift."""
    generator = np.random.default_rng(seed)
    first = UserSpec(UserEntry(0x123456, 64, 3, 1028), 100,
                     [Path(True, 0, 40, 60 + 20j), Path(True, 1, 70, -40 + 50j),
                      Path(False, 2, 0, 0j), Path(False, 3, 0, 0j)],
                     [[40, 70, 0, 0], [38, 68, 0, 0], [40, 70, 0, 0]])
    users = [first] + drifting_users(generator, 7, 3, wrap_user=6)
    return Scenario(users, 3, report_weights(), seed=seed, noise=4.0)


def returns(seed=909):
    """User 3 leaves the lists of windows 3 and 4, so its start-cut symbols of window 5 have
    the tags of the parts that it left in window 2."""
    generator = np.random.default_rng(seed)
    users = random_users(3, generator, spread=90, gain_range=(8.0, 30.0), first_number=0x60000)
    for spec in users:
        spec.entry = UserEntry(spec.entry.number, 64, spec.entry.ovsf, spec.entry.offset)
    ovsf = next(k for k in range(5, 64) if k not in {spec.entry.ovsf for spec in users})
    users.append(UserSpec(UserEntry(0x0A5F31, 64, ovsf, 2348), 100,
                          [Path(True, 0, 10, 44 - 29j), Path(True, 1, 120, -25 + 38j),
                           Path(False, 2, 0, 0j), Path(True, 3, 36, 31 + 22j)]))
    return Scenario(users, 8, report_weights(tanh_shift=14), seed=seed, noise=4.0, user_counts=[4, 4, 4, 3, 3, 4, 4, 4])


def nouser(seed=1010):
    """The list of window 1 is its header alone with N = 0."""
    generator = np.random.default_rng(seed)
    users = random_users(3, generator, spreading_factors=(64, 128), spread=100, gain_range=(8.0, 30.0),
                         first_number=0x70000)
    return Scenario(users, 5, report_weights(tanh_shift=14), seed=seed, noise=4.0, user_counts=[3, 0, 3, 3, 3])


def replace(seed=1111):
    """Index 0 holds a new user at SF 64 from window 3 on (set 0) and one at SF 256 from window 6
    on (set 1, rewritten). Users 1 to 3 are the same in both sets."""
    generator = np.random.default_rng(seed)
    users = random_users(3, generator, spread=90, gain_range=(8.0, 30.0), first_number=0x68000)
    for spec in users:
        spec.entry = UserEntry(spec.entry.number, 64, spec.entry.ovsf, spec.entry.offset)
    ovsf = [k for k in range(7, 64) if k not in {spec.entry.ovsf for spec in users}]

    def first_user(entry, gains):
        return UserSpec(entry, 100, [Path(True, f, delay, gain) for f, (delay, gain) in
                                     enumerate(zip((10, 120, 64, 30), gains))])

    original = first_user(UserEntry(0x0B1A57, 64, ovsf[0], 10662), (40 - 25j, -30 + 33j, 22 + 18j, -15 - 27j))
    replacement = first_user(UserEntry(0x0C2D19, 64, ovsf[1], 5662), (-35 + 20j, 28 + 30j, -20 - 24j, 26 - 12j))
    sf256_user = first_user(UserEntry(0x0E4F63, 256, 4 * ovsf[2] + 1, 20813),
                            (33 + 28j, -38 - 10j, 17 - 30j, -24 + 21j))
    return Scenario([original] + users, 8, report_weights(tanh_shift=14), seed=seed, noise=4.0,
                    switches=[(3, 0, [replacement] + users), (6, 1, [sf256_user] + users)])


def spread():
    """User 0 breaks the delay-spread rule in window 1 with four end-cut symbols, and index 0 holds
    another user from window 3 on (set 0), which breaks it in window 4 with five. Every stage-2
    weight is zero and user 0 alone uses sample index 0, so that the other users' symbols and
    residual samples stay defined in those windows."""
    def user(entry, gains, delays, samples=(0, 0, 0, 0)):
        return UserSpec(entry, 100, [Path(True, sample, delay, gain)
                                     for sample, delay, gain in zip(samples, delays[0], gains)], delays)

    # gains of one phase, so that fingers on one delay add up
    four = user(UserEntry(0x05A3C1, 64, 9, 35487), (17 + 9j, 14 + 12j, 19 + 6j, 12 + 13j),
                [[2, 85, 100, 120], [2, 85, 201, 120], [96] * 4])
    # offset 5898 moved back by three windows, so that window 4 holds frame symbols 96 to 108
    five = user(UserEntry(0x05B2D7, 64, 22, 5898 - 3 * 512), (-8 + 18j, -11 + 15j, -5 + 17j, -12 + 12j),
                [[2, 84, 100, 120]] * 4 + [[2, 84, 216, 120], [75] * 4])
    others = [user(UserEntry(0x0613A9, 64, 41, 14222), (29 + 14j, -16 + 31j, 22 - 20j, -25 - 11j),
                   [[30, 70, 110, 45]] * 6, samples=(1, 2, 3, 1)),
              user(UserEntry(0x06C4E2, 128, 77, 23105), (-31 + 18j, 24 + 23j, 17 - 27j, -20 - 22j),
                   [[5, 60, 130, 90]] * 6, samples=(2, 3, 1, 3))]
    weights = Weights(stage1=128, tanh_shift=14, out_shift=5, z_shift=6, table=[0] * 16)
    return Scenario([four] + others, 6, weights, seed=1212, noise=4.0,
                    switches=[(3, 0, [five] + others)])


def check_spread(outputs):
    results = [output[2] for output in outputs]
    assert [len(result.users) for result in results] == [3] * 6
    assert [result.dropped_lists for result in results] == [0, 1, 0, 0, 1, 0]

    def frame_symbols(state, test=lambda k: True):
        return [state.geometry.frame_symbol(k) for k in range(state.geometry.symbols) if test(k)]

    def sent(w):
        return [word >> 21 for word in results[w].decoder if word >> 16 & 0x1F == 0]

    # four end-cut symbols, then a window that starts on the second of them
    broken = results[1].users[0]
    assert broken.spread_break and frame_symbols(broken) == list(range(559, 571))
    assert frame_symbols(broken, broken.geometry.end_cut) == [567, 568, 569, 570]
    after = results[2].users[0]
    assert frame_symbols(after) == list(range(568, 577))
    assert frame_symbols(after, after.geometry.start_cut) == [568]
    assert after.outcomes == ["missed"] + ["own"] * 7 + ["carried"] and after.carried_out == []
    assert sent(2) == list(range(568, 576))

    # a new user at index 0 in window 3, five end-cut symbols in window 4, then a window that
    # starts on the third of them
    assert results[3].users[0].carried_out == [] and "missed" in results[3].users[0].outcomes
    broken = results[4].users[0]
    assert broken.spread_break and frame_symbols(broken) == list(range(96, 109))
    assert frame_symbols(broken, broken.geometry.end_cut) == [104, 105, 106, 107, 108]
    after = results[5].users[0]
    assert frame_symbols(after) == list(range(106, 115))
    assert after.outcomes == ["missed"] + ["own"] * 7 + ["carried"] and after.carried_out == []
    assert sent(5) == list(range(106, 114))

    # undefined values are user 0's window symbols of the two windows alone
    for w, result in enumerate(results):
        users = [word >> 16 & 0x1F for word in result.decoder]
        flagged = [user for user, undefined in zip(users, result.undefined_words) if undefined]
        assert flagged == ([0] * len(sent(w)) if w in (1, 4) else [])
        assert result.undefined_samples == ({0} if w in (1, 4) else set())

    # every frame symbol once, and the end-cut symbols that no later window covers never
    for first, last, lost in ((0, 3, [567]), (3, 6, [104, 105])):
        symbols = [symbol for w in range(first, last) for symbol in sent(w)]
        assert len(set(symbols)) == len(symbols)
        assert sorted(set(range(symbols[0], symbols[-1] + 1)) - set(symbols)) == lost
    for u in (1, 2):
        symbols = [word >> 21 for result in results for word in result.decoder if word >> 16 & 0x1F == u]
        assert len(set(symbols)) == len(symbols)
    return [result.carry_misses for result in results]


def check_moving(outputs):
    results = [output[2] for output in outputs]
    first = [result.users[0].geometry for result in results]
    assert [(g.a, g.b, g.o, g.symbols) for g in first] == [(958, 14, 132, 10), (1472, 23, 68, 9),
                                                           (1982, 30, 132, 10)]
    outcomes = {}
    for result in results[1:]:
        for state in result.users:
            for outcome in state.outcomes:
                outcomes[outcome] = outcomes.get(outcome, 0) + 1
            outcomes["carried out"] = outcomes.get("carried out", 0) + len(state.carried_out)
    # user 0 gives one symbol carried out and one sent before, the drifting users the rest
    for outcome, least in (("completed", 1), ("seen whole", 1), ("sent before", 2), ("carried out", 2)):
        assert outcomes.get(outcome, 0) >= least, f"{outcome}: {outcomes}"
    assert "missed" not in outcomes
    wrapped = [state.geometry for state in results[2].users if state.geometry.b % 600 > 590]
    assert wrapped, "no user on the frame wrap at window 2"
    return outcomes


def check_returns(outputs):
    results = [output[2] for output in outputs]
    assert [len(result.users) for result in results] == [4, 4, 4, 3, 3, 4, 4, 4]
    left = results[2].users[3]
    held = [left.geometry.frame_symbol(k) for k in range(left.geometry.symbols) if left.geometry.end_cut(k)]
    assert held == [58, 59, 60]
    back = results[5].users[3]
    cut = [k for k in range(back.geometry.symbols) if back.geometry.start_cut(k)]
    assert [back.geometry.frame_symbol(k) for k in cut] == [74, 75, 76]
    assert [back.outcomes[k] for k in cut] == ["missed"] * 3
    assert results[5].carry_misses == 3


def check_replace(outputs):
    results = [output[2] for output in outputs]
    assert [len(result.users) for result in results] == [4] * 8
    assert [result.user_set for result in results] == [1, 1, 1, 0, 0, 0, 1, 1]

    def frame_symbols(state, test):
        return [state.geometry.frame_symbol(k) for k in range(state.geometry.symbols) if test(k)]

    def sent(w):
        return [word >> 21 for word in results[w].decoder if word >> 16 & 0x1F == 0]

    # SF 64 user after an SF 64 user
    left = results[2].users[0]
    assert left.geometry.frame_symbol(left.geometry.symbols - 1) == 190
    assert frame_symbols(left, left.geometry.end_cut) == [188, 189, 190]
    new = results[3].users[0]
    assert new.entry != left.entry and new.entry.spreading_factor == 64
    assert frame_symbols(new, lambda k: True) == list(range(110, 121))
    assert frame_symbols(new, new.geometry.start_cut) == [110, 111, 112]
    assert frame_symbols(new, new.geometry.end_cut) == [118, 119, 120]
    assert new.outcomes[:3] == ["missed"] * 3 and new.outcomes[3:8] == ["own"] * 5
    assert new.carried_out == [] and sent(3) == list(range(110, 118))

    # SF 256 user after an SF 64 user
    left = results[5].users[0]
    assert left.geometry.frame_symbol(left.geometry.symbols - 1) == 136
    assert frame_symbols(left, left.geometry.end_cut) == [134, 135, 136]
    wide = results[6].users[0]
    assert wide.entry.spreading_factor == 256
    assert frame_symbols(wide, lambda k: True) == [92, 93, 94, 95]
    assert frame_symbols(wide, wide.geometry.start_cut) == [92, 93]
    assert wide.outcomes == ["missed", "missed", "carried", "carried"]
    assert wide.carried_out == [] and sent(6) == [92, 93]
    assert results[7].users[0].outcomes[:2] == ["completed"] * 2

    # users 1 to 3 keep their records across both switches
    for w in (3, 6):
        outcomes = [outcome for state in results[w].users[1:] for outcome in state.outcomes]
        assert "missed" not in outcomes and outcomes.count("completed") >= 3
    assert [result.carry_misses for result in results[1:]] == [0, 0, 3, 0, 0, 2, 0]


def check_nouser(outputs):
    results = [output[2] for output in outputs]
    assert [len(result.users) for result in results] == [3, 0, 3, 3, 3]
    assert results[1].decoder == [] and results[1].dropped_lists == 1
    fe_words = outputs[1][0]
    assert results[1].residual_words() == fe_words
    # every record is cleared, so window 2 misses every start-cut part
    assert results[2].carry_misses == sum(state.geometry.start_cut(k) for state in results[2].users
                                          for k in range(state.geometry.symbols)) > 0


PAIRING_NUMBER = 4


def pairing(seeds=(707, 1707, 2706)):
    """Windows 0 and 1, windows 2 and 3 cut by a core reset, then windows 0 to 2 numbered from 4.

    The seeds give the users, the traffic before the reset and the traffic after it.
    """
    generator = np.random.default_rng(seeds[0])
    # a few strong users give the Z magnitudes that a shift of 9 leaves above 1
    users = aligned_users(generator, [(25.0, 45.0) if u in (3, 9, 14, 20) else (3.0, 7.0) for u in range(32)])
    weights = Weights(stage1=120, tanh_shift=15, out_shift=2, z_shift=9,
                      table=[96 + 10 * i for i in range(16)])
    before = Scenario(users, 4, weights, seed=seeds[1], noise=3.0)
    after = Scenario(users, 3, weights, seed=seeds[2], noise=3.0)
    return before, after


def start_tags(geometry):
    return {geometry.frame_symbol(k) % 16 for k in range(geometry.symbols) if geometry.start_cut(k)}


def end_tags(geometry):
    return {geometry.frame_symbol(k) % 16 for k in range(geometry.symbols) if geometry.end_cut(k)}


def rounding_symbols(results, z_shift):
    """Negative Z whose bits below the shift are bit 8 alone, where a magnitude rounded up
    instead of down would change s2."""
    found = 0
    for result in results:
        for state in result.users:
            for z in list(state.z1_i) + list(state.z1_q):
                z = int(z)
                if z >= 0 or z % (1 << z_shift) != 1 << 8:
                    continue
                level = min(-z >> z_shift, 4095)
                down = TANH_TABLE[min(255, level * result.gain >> 8)]
                up = TANH_TABLE[min(255, (level + 1) * result.gain >> 8)]
                found += int(down != up)
    return found


def check_pairing(before_results, after_results, z_shift):
    # carries of window 1 share a tag with the start-cut symbols of every user after the reset
    held = [end_tags(state.geometry) for state in before_results[1].users]
    for state in after_results[0].users:
        assert all(start_tags(state.geometry) & tags for tags in held)

    assert z_shift > 8
    found = [rounding_symbols(before_results, z_shift), rounding_symbols(after_results, z_shift)]
    assert min(found) >= 1, f"negative Z on bit 8 of the shift: {found} before and after the reset"
    return found


def check_edges(scenario, outputs, last_counts):
    results = [output[2] for output in outputs]
    wraps = [finger_descriptor(state.entry, state.geometry, finger, e).wrap_chip
             for result in results for state in result.users
             for finger in state.fingers if finger.enable for e in range(ENGINES)]
    assert any(0 < chip < 127 for chip in wraps)
    for result in results:
        users = result.users
        assert sum(users[0].geometry.end_cut(k) for k in range(users[0].geometry.symbols)) == 2
        assert (users[1].geometry.o - users[1].geometry.dmin) % 64 == 0
        assert users[2].geometry.o == users[2].geometry.dmax
        cut = users[5].geometry
        assert all(sum(first <= k <= last for first, last in zip(cut.k_first, cut.k_last)) == 2
                   for k in range(cut.symbols) if not cut.start_cut(k) and not cut.end_cut(k))
        assert max(users[-1].geometry.counts) == last_counts
    assert any(result.users[7].geometry.q0 == 0 for result in results)


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def generate(root, name, scenario, last_counts=None, check=None):
    model, outputs = scenario.run()
    if last_counts is not None:
        check_edges(scenario, outputs, last_counts)
    if check is not None:
        check(outputs)
    apb = [address << 32 | data for address, data in scenario.apb_writes()]
    traffic = [1 << 48 | window << 44 | address << 32 | data for window, address, data in scenario.traffic_writes()]
    fe = []
    rake = []
    res = []
    dec = []
    results = [output[2] for output in outputs]
    # the carry misses of a user that breaks the spread rule are undefined in that window, so the user
    # must find a record there
    assert not any(state.spread_break and "missed" in state.outcomes for result in results for state in result.users)
    for w, (fe_words, list_words, result, leaving, decoder) in enumerate(outputs):
        total = sum(state.geometry.symbols + LEADING_SLOTS for state in result.users)
        assert total <= STORE_SLOTS
        fe += [(w % 16) << 68 | int(chip == 0) << 64 | word for chip, word in enumerate(fe_words)]
        # a list whose users break a rule is marked on its header
        broken = int(bool(result.dropped_lists and result.users))
        rake += [(broken if first else 0) << 65 | first << 64 | word for first, word in list_words]
        if leaving is not None:
            undefined = sum(1 << sample for sample in results[w - 2].undefined_samples)
            res += [undefined << 65 | int(chip == 0) << 64 | word for chip, word in enumerate(leaving)]
        dec += [undefined << 33 | last << 32 | word
                for (last, word), undefined in zip(decoder, result.undefined_words)]
    counts = [len(apb) + len(traffic), len(fe), len(rake), len(res), len(dec), scenario.windows, model.carry_misses]

    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "apb.hex", apb + traffic, 13 if traffic else 11)
    write_hex(folder / "fe.hex", fe, 18)
    write_hex(folder / "rake.hex", rake, 17)
    write_hex(folder / "res.hex", res, 18 if any(line >> 65 for line in res) else 17)
    write_hex(folder / "dec.hex", dec, 9)
    write_hex(folder / "counts.hex", counts, 8)

    print(f"{name}: {' '.join(str(count) for count in counts)},"
          f" gain {[result.gain for result in results]},"
          f" weight index {[result.weight_index for result in results]}", file=sys.stderr)
    return counts


def fe_lines(words, number):
    return [(number % 16) << 68 | int(chip == 0) << 64 | word for chip, word in enumerate(words)]


def list_lines(words, number):
    first, header = words[0]
    assert first
    return [1 << 64 | (header & ~0xF) | number % 16] + [flag << 64 | word for flag, word in words[1:]]


def generate_pairing(root, name):
    """Case of a core reset in the middle of list 2 and of window 3, after which the RAKE
    finishes list 2 and the front end starts window number 4. The rest of list 2 is discarded,
    list 3 is dropped for its number and list 4 is taken for the first window.
    """
    before, after = pairing()
    writes = before.apb_writes()
    reload = len(writes)
    # both sets hold the users, so the list taken before software reloads CONTROL finds them too
    writes += user_writes([spec.entry for spec in before.users], 0)
    apb = [address << 32 | data for address, data in writes]

    fe = []
    rake = []
    res = []
    dec = []
    model = PicModel()
    for address, data in writes:
        assert model.apb_write(address, data)
    before_results = []
    for w in range(2):
        result, leaving, decoder = model.window(before.fe_words(w), before.list_words(w))
        assert leaving is None
        before_results.append(result)
        fe += fe_lines(before.fe_words(w), w)
        rake += list_lines(before.list_words(w), w)
        dec += [last << 32 | word for last, word in decoder]
    for w in range(2, 4):
        fe += fe_lines(before.fe_words(w), w)
        rake += list_lines(before.list_words(w), w)
        res += [int(chip == 0) << 64 | word for chip, word in enumerate(model.processed[w - 2].residual_words())]
    restart = [len(fe), len(res), len(dec)]

    model = PicModel()
    for address, data in writes:
        assert model.apb_write(address, data)
    after_results = []
    for w in range(after.windows):
        number = PAIRING_NUMBER + w
        result, leaving, decoder = model.window(after.fe_words(w), after.list_words(w))
        after_results.append(result)
        fe += fe_lines(after.fe_words(w), number)
        rake += list_lines(after.list_words(w), number)
        if leaving is not None:
            res += [int(chip == 0) << 64 | word for chip, word in enumerate(leaving)]
        dec += [last << 32 | word for last, word in decoder]
    found = check_pairing(before_results, after_results, before.weights.z_shift)

    dropped_lists = 1
    counts = [len(apb), len(fe), len(rake), len(res), len(dec), after.windows, model.carry_misses]
    counts += restart + [dropped_lists, reload]
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "apb.hex", apb, 11)
    write_hex(folder / "fe.hex", fe, 18)
    write_hex(folder / "rake.hex", rake, 17)
    write_hex(folder / "res.hex", res, 17)
    write_hex(folder / "dec.hex", dec, 9)
    write_hex(folder / "counts.hex", counts, 8)
    print(f"{name}: {' '.join(str(count) for count in counts)},"
          f" gain {[result.gain for result in before_results + after_results]},"
          f" Z on bit 8 of the shift {found}", file=sys.stderr)
    return counts[:7]


README = """Testbench cases
===============

These cases are generated by ``model/gen_cases.py`` from the reference model
with fixed seeds, and must not be edited by hand. Run ``python3
model/gen_cases.py`` from the repository root to regenerate them.

Every case folder holds the files below in ``$readmemh`` format, one word a
line in hexadecimal, without address markers. Chip and list words are laid
out as the interface description gives them.

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - line
   * - ``apb.hex``
     - 11 or 13
     - APB write in the order the testbench must issue it: bit 48 written during traffic, 47:44 its window, 43:32 byte address, 31:0 data
   * - ``fe.hex``
     - 18
     - front-end chip: bits 71:68 window number, 64 ``fe_first``, 63:0 ``fe_data``
   * - ``rake.hex``
     - 17
     - RAKE list word: bit 65 set on the header of a list with a user that breaks a capacity rule, 64 ``rake_fin_first``, 63:0 ``rake_fin_data``
   * - ``res.hex``
     - 17 or 18
     - expected residual chip: bits 68:65 set for each sample index that is undefined, 64 ``rake_res_first``, 63:0 ``rake_res_data``
   * - ``dec.hex``
     - 9
     - expected decoder word: bit 33 set where I and Q are undefined, 32 ``dec_last``, 31:0 ``dec_data``
   * - ``counts.hex``
     - 8
     - lines of apb, fe, rake, res and dec, then windows, then the expected ``ERRORS`` bits 15:0

The user entries are written into set 1, then ``CONTROL`` selects it,
because set 0 is in use after a reset and refuses writes.

Writes with bit 48 set come last, and only then does ``apb.hex`` have 13
digits a line. The testbench issues such a write once the header of the
list of its window has been taken and ``WINDOWS`` shows every earlier window
processed, and it holds the header of the next list until the write is done.

The pairing case is cut by a core reset in the middle of list 2 and of
window 3. Its ``apb.hex`` also writes the users into set 0 once ``CONTROL``
names set 1, and its ``counts.hex`` has five more lines: the ``fe``, ``res``
and ``dec`` lines at which traffic resumes after the reset, the expected
dropped lists in ``ERRORS`` bits 23:16, and the ``apb`` lines that software
writes again after the reset. Its windows and carry misses in the table
below count from the reset.

The finger delays of the moving case change from window to window, user 3
of the returns case is left out of the lists of windows 3 and 4, and the list
of window 1 in the nouser case is its header alone with N = 0. The testbench
expects one dropped list in ``ERRORS`` bits 23:16 for every header with N =
0 or with bit 65 set.

In the replace case, entry 0 of set 0 is another user than entry 0 of set
1, and entries 1 to 3 are the same in both sets. ``CONTROL`` names set 0
after the list of window 2 has been taken. After the list of window 5, entry
0 of set 1 is rewritten with a user at SF 256 and ``CONTROL`` names set 1
again.

In the spread case, user 0 breaks the delay-spread rule in windows 1 and 4.
Window 1 cuts four of its symbols at the end (frame symbols 567 to 570), and
its window 2 starts at 568. After the list of window 2, ``CONTROL`` names set
0, whose entry 0 is another user. That user cuts five symbols at the end of
window 4 (104 to 108), and its window 5 starts at 106. Both lists count as
dropped. The symbols of a user that breaks a rule are undefined, so user 0's
window symbols in windows 1 and 4 are compared by user and frame symbol
number alone, and sample index 0, which user 0 alone uses, is undefined in the
residual of window 1. Every stage-2 weight is zero, because the window energy
is undefined too. The testbench switches the dut's assertions off while such a
window is processed, and runs the case after small from a core reset
(``+then=spread``).

.. list-table::
   :header-rows: 1

   * - case
     - apb
     - fe
     - rake
     - res
     - dec
     - windows
     - carry misses
{rows}

{largest}
"""


def write_cases(root):
    table = {
        "workload": generate(root, "workload", workload()),
        "edges": generate(root, "edges", edges(), last_counts=2),
        "edges2": generate(root, "edges2", edges2(), last_counts=5),
        "lowsf": generate(root, "lowsf", lowsf()),
        "mixsf": generate(root, "mixsf", mixsf()),
        "small": generate(root, "small", small()),
        "pairing": generate_pairing(root, "pairing"),
        "moving": generate(root, "moving", moving(), check=check_moving),
        "returns": generate(root, "returns", returns(), check=check_returns),
        "nouser": generate(root, "nouser", nouser(), check=check_nouser),
        "replace": generate(root, "replace", replace(), check=check_replace),
        "spread": generate(root, "spread", spread(), check=check_spread),
    }
    rows = "\n".join("   * - " + name + "\n" + "\n".join(f"     - {value}" for value in counts)
                     for name, counts in table.items())
    largest = [max(counts[i] for counts in table.values()) for i in range(5)]
    text = textwrap.fill(f"The largest counts over all cases are apb {largest[0]}, fe {largest[1]},"
                         f" rake {largest[2]}, res {largest[3]} and dec {largest[4]}, so arrays of"
                         f" these sizes hold every case.", 76)
    (root / "README.rst").write_text(README.format(rows=rows, largest=text))


if __name__ == "__main__":
    write_cases(CASES)
