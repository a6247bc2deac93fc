import numpy as np
import pytest

from pic_model import PicModel, UserEntry, Weights
from scenario import Path, Scenario, UserSpec, random_users
from slow_reference import reference_window


def edge_users():
    users = [
        # spread 127 at SF 64, five symbols in engines 1 and 2
        UserSpec(UserEntry(0x00A5A5, 64, 3, 2), 100,
                 [Path(True, 0, 0, 9 - 4j), Path(True, 1, 127, 5 + 6j),
                  Path(True, 2, 40, -7 + 2j), Path(False, 3, 90, 4 + 4j)]),
        # frame wraps inside engine 2 of window 3
        UserSpec(UserEntry(0x1234AB, 128, 77, 38400 - 512 * 3 - 256 - 50 + 30), 90,
                 [Path(True, 3, 30, 6 + 6j), Path(True, 0, 45, -8 + 1j),
                  Path(False, 1, 0, 1 + 1j), Path(True, 2, 100, 3 - 9j)]),
        UserSpec(UserEntry(0x7FFFFF, 256, 200, 12345), 110,
                 [Path(True, 1, 200, 10 - 3j), Path(True, 1, 255, -4 - 8j),
                  Path(True, 3, 210, 7 + 7j), Path(True, 0, 233, -6 + 5j)]),
        # zero delay, aligned
        UserSpec(UserEntry(0x000001, 64, 63, 64 * 17), 100,
                 [Path(True, s, 0, complex(5 + s, 3 - s)) for s in range(4)]),
    ]
    return users


def compare(scenario, window):
    model = PicModel()
    for address, data in scenario.apb_writes():
        assert model.apb_write(address, data)
    model.windows = window
    samples_i, samples_q = scenario.received(window)
    rake_list = scenario.rake_list(window)
    result = model.process_window(samples_i, samples_q, rake_list)
    entries = [spec.entry for spec in scenario.users]
    reference = reference_window(entries, rake_list.users, scenario.weights, window, samples_i, samples_q)

    assert result.energy == reference["energy"]
    assert result.gain == reference["gain"]
    assert result.weight_index == reference["weight_index"]
    for u, state in enumerate(result.users):
        assert [tuple(pair) for pair in zip(state.z1_i, state.z1_q)] == [tuple(z) for z in reference["z1"][u]]
        assert list(zip(state.s2_i, state.s2_q)) == reference["s2"][u]
        assert [tuple(pair) for pair in zip(state.z2_i, state.z2_q)] == [tuple(z) for z in reference["z2"][u]]
        assert list(zip(state.zo_i, state.zo_q)) == reference["zo"][u]
    assert np.array_equal(result.residual_i, np.array(reference["residual_i"]))
    assert np.array_equal(result.residual_q, np.array(reference["residual_q"]))
    return result


def test_edge_users_match_engine_view():
    weights = Weights(stage1=120, tanh_shift=11, out_shift=0, z_shift=0, table=list(range(100, 164, 4)))
    scenario = Scenario(edge_users(), 4, weights, seed=11, noise=3.0)
    result = compare(scenario, 3)
    assert max(result.users[0].geometry.counts) == 5
    assert result.users[0].geometry.symbols == 11


@pytest.mark.parametrize("seed", [1, 2])
def test_random_users_match_engine_view(seed):
    generator = np.random.default_rng(seed)
    users = random_users(6, generator, spreading_factors=(64, 128, 256), spread=127, paths_enabled=0.7)
    weights = Weights(stage1=128, tanh_shift=12, out_shift=1, z_shift=1, table=list(range(90, 170, 5)))
    compare(Scenario(users, 1, weights, seed=seed), 0)


def test_extreme_weights_stay_within_widths():
    users = [UserSpec(UserEntry(0x0E0E0E, 64, 0, 4321), 127,
                      [Path(True, 0, 0, -18 - 12j), Path(True, 0, 127, 15 + 11j),
                       Path(True, 1, 64, -16 + 17j), Path(True, 1, 100, 17 - 18j)])]
    weights = Weights(stage1=255, tanh_shift=15, out_shift=0, z_shift=0, table=[255] * 16)
    scenario = Scenario(users, 1, weights, seed=4, noise=2.0, estimate_noise=0.0)
    first, true_i, true_q, estimate_i, estimate_q = scenario.symbols(0)
    # wrong first-pass decisions at full scale
    estimate_i[::3] = -estimate_i[::3]
    estimate_q[1::3] = -estimate_q[1::3]
    result = compare(scenario, 0)
    state = result.users[0]
    changes = np.concatenate([state.a2_i - state.a1_i, state.a2_q - state.a1_q])
    assert changes.min() < -256 and changes.max() > 255
