import numpy as np
import pytest

from pic_model import (
    Finger, ListUser, PicModel, RakeList, UserEntry, Weights, finger_descriptor, user_geometry,
)
from scenario import Scenario, random_users


def brute_force(entry, fingers, window):
    """Symbols, engine ranges and cuts from the code positions of every chip."""
    sf = entry.spreading_factor
    q0 = (512 * (window % 75) + entry.offset) % 38400
    seen = {}
    for finger in fingers:
        if not finger.enable:
            continue
        for chip in range(512):
            symbol = (q0 + chip - finger.delay) // sf
            seen.setdefault(symbol, []).append((chip, finger.delay))
    first_symbol = min(seen)
    symbols = max(seen) - first_symbol + 1
    engines = []
    for engine in range(4):
        touched = [s - first_symbol for s, chips in seen.items()
                   if any(chip // 128 == engine for chip, _ in chips)]
        engines.append((min(touched), max(touched)))
    start_cut = set()
    end_cut = set()
    for symbol in seen:
        for finger in fingers:
            if finger.enable:
                first_chip = symbol * sf - q0 + finger.delay
                if first_chip < 0:
                    start_cut.add(symbol - first_symbol)
                if first_chip + sf - 1 > 511:
                    end_cut.add(symbol - first_symbol)
    return first_symbol, symbols, engines, start_cut, end_cut


def random_fingers(generator, spread):
    base = int(generator.integers(0, 256 - spread))
    delays = [base, base + spread] + [int(d) for d in generator.integers(base, base + spread + 1, 2)]
    generator.shuffle(delays)
    enables = [True, True, bool(generator.integers(0, 2)), bool(generator.integers(0, 2))]
    # keep dmin and dmax on enabled fingers
    order = np.argsort(delays)
    fingers = []
    for f in range(4):
        enable = enables[f] or f in (order[0], order[-1])
        fingers.append(Finger(enable or f == 0, int(generator.integers(0, 4)), delays[f], 1, 1))
    return fingers


def test_geometry_matches_chip_scan():
    generator = np.random.default_rng(7)
    for _ in range(300):
        sf = int(generator.choice([64, 128, 256]))
        entry = UserEntry(1, sf, 0, int(generator.integers(0, 38400)))
        window = int(generator.integers(0, 200))
        fingers = random_fingers(generator, int(generator.integers(0, 128)))
        geometry = user_geometry(entry, fingers, window)
        first_symbol, symbols, engines, start_cut, end_cut = brute_force(entry, fingers, window)

        assert geometry.symbols == symbols
        assert geometry.b % (38400 // sf) == first_symbol % (38400 // sf)
        assert [(k, last) for k, last in zip(geometry.k_first, geometry.k_last)] == engines
        assert {k for k in range(symbols) if geometry.start_cut(k)} == start_cut
        assert {k for k in range(symbols) if geometry.end_cut(k)} == end_cut


def test_capacity_bounds_are_reached():
    largest = {}
    for sf in (64, 128, 256):
        for spread in (0, 63, 64, 127):
            for offset in range(sf):
                fingers = [Finger(True, 0, 0, 1, 1), Finger(True, 1, spread, 1, 1),
                           Finger(False, 2, 0, 1, 1), Finger(False, 3, 0, 1, 1)]
                geometry = user_geometry(UserEntry(1, sf, 0, offset), fingers, 0)
                key = (sf, spread)
                cut = sum(geometry.end_cut(k) for k in range(geometry.symbols))
                previous = largest.get(key, (0, 0, 0))
                largest[key] = (max(previous[0], geometry.symbols), max(previous[1], max(geometry.counts)),
                                max(previous[2], cut))
    assert largest[(64, 127)] == (11, 5, 3)
    assert largest[(64, 63)][0] == 10
    assert largest[(64, 0)] == (9, 3, 1)
    assert largest[(128, 127)][0] <= 6 and largest[(256, 127)][0] <= 4


def test_store_slots_follow_symbol_counts():
    generator = np.random.default_rng(3)
    users = random_users(32, generator, spread=127)
    scenario = Scenario(users, 1, Weights(), seed=3)
    model, outputs = scenario.run()
    result = outputs[0][2]
    slot = 0
    for state in result.users:
        assert (state.lead_slot, state.first_slot) == (slot, slot + 3)
        assert all(result.store_final[state.lead_slot + n] >> 21 == 2047 for n in range(3))
        slot += 3 + state.geometry.symbols
    assert slot == sum(3 + user_geometry(spec.entry, scenario.fingers(u), 0).symbols
                       for u, spec in enumerate(users))
    assert slot <= 32 * 14
    sent = sum(1 for state in result.users for k in range(state.geometry.symbols)
               if not state.geometry.end_cut(k))
    assert len(result.decoder) == sent


def test_rule_breaking_lists_are_refused():
    entry = UserEntry(9, 64, 1, 0)
    with pytest.raises(ValueError):
        user_geometry(entry, [Finger(True, 0, 0, 1, 1), Finger(True, 0, 128, 1, 1),
                              Finger(False, 0, 0, 0, 0), Finger(False, 0, 0, 0, 0)], 0)
    with pytest.raises(ValueError):
        user_geometry(entry, [Finger(False, 0, 0, 1, 1), Finger(True, 0, 10, 1, 1),
                              Finger(False, 0, 0, 0, 0), Finger(False, 0, 0, 0, 0)], 0)
    model = PicModel()
    model.registers.user_table[0] = UserEntry(9, 64, 64, 0).word()
    fingers = [Finger(True, 0, 0, 1, 1)] + [Finger(False, 0, 0, 0, 0)] * 3
    rake_list = RakeList(0, [ListUser(fingers, np.zeros(8, dtype=np.int64), np.zeros(8, dtype=np.int64))])
    zeros = np.zeros((4, 512), dtype=np.int64)
    with pytest.raises(ValueError):
        model.process_window(zeros, zeros, rake_list, 0)


def test_wrap_descriptor():
    entry = UserEntry(5, 64, 0, 38400 - 200)
    fingers = [Finger(True, 0, 10, 1, 1)] + [Finger(False, 0, 0, 0, 0)] * 3
    geometry = user_geometry(entry, fingers, 0)
    descriptors = [finger_descriptor(entry, geometry, fingers[0], e) for e in range(4)]
    assert [d.wraps for d in descriptors] == [False, True, False, False]
    assert descriptors[1].code_start == 38400 - 200 + 128 - 10
    assert descriptors[1].wrap_chip == 82
    assert all(0 <= d.psi < 64 + geometry.dmax - fingers[0].delay + 1 for d in descriptors)
