from dataclasses import dataclass, field

import numpy as np

from codes import FRAME_CHIPS, code_signs
from pic_model import (
    WINDOW_CHIPS, SAMPLE_INDICES, Finger, ListUser, RakeList, UserEntry, Weights,
    encode_list, pack_samples, user_geometry, user_writes, weight_writes,
    ADDRESS_CONTROL, PicModel,
)


@dataclass
class Path:
    enable: bool
    sample: int
    delay: int
    gain: complex


@dataclass
class UserSpec:
    entry: UserEntry
    amplitude: float
    paths: list
    # finger delays of every window where the RAKE moves the fingers, else the paths' own
    delays: list = None

    def window_delays(self, w):
        if self.delays is None:
            return [path.delay for path in self.paths]
        return list(self.delays[w])


@dataclass
class Scenario:
    users: list
    windows: int
    weights: Weights
    seed: int
    noise: float = 4.0
    estimate_noise: float = 0.5
    user_set: int = 1
    # users in the list of every window, where users N and above are silent
    user_counts: list = None
    # later user tables as (first window, set, users), switched in by CONTROL
    switches: list = field(default_factory=list)
    symbol_tables: dict = field(default_factory=dict)

    def listed(self, w):
        return len(self.users) if self.user_counts is None else self.user_counts[w]

    def stage(self, w):
        """Set and users of window w."""
        user_set, users = self.user_set, self.users
        for first, later_set, later_users in self.switches:
            if w >= first:
                user_set, users = later_set, later_users
        return user_set, users

    def user(self, u, w=0):
        return self.stage(w)[1][u]

    def fingers(self, u, w=0):
        spec = self.user(u, w)
        return [Finger(path.enable, path.sample, delay,
                       int(np.clip(np.rint(path.gain.real), -128, 127)),
                       int(np.clip(np.rint(path.gain.imag), -128, 127)))
                for path, delay in zip(spec.paths, spec.window_delays(w))]

    def symbol_range(self, spec):
        sf = spec.entry.spreading_factor
        first = (spec.entry.offset - 255) // sf
        last = (WINDOW_CHIPS * self.windows + spec.entry.offset + WINDOW_CHIPS) // sf
        return first, last - first + 1

    def symbols(self, u, spec=None):
        """True QPSK signs and first-pass estimates of every symbol that the case touches."""
        spec = self.users[u] if spec is None else spec
        key = (u, spec.entry)
        if key not in self.symbol_tables:
            # a user that replaces another at its index gets symbols of its own
            words = [self.seed, u] if spec.entry == self.users[u].entry else [self.seed, u, spec.entry.number]
            generator = np.random.default_rng(words)
            first, count = self.symbol_range(spec)
            true_i = 1 - 2 * generator.integers(0, 2, count)
            true_q = 1 - 2 * generator.integers(0, 2, count)
            spread = self.estimate_noise * spec.amplitude
            estimate_i = np.clip(np.rint(spec.amplitude * true_i + generator.normal(0, spread, count)), -128, 127)
            estimate_q = np.clip(np.rint(spec.amplitude * true_q + generator.normal(0, spread, count)), -128, 127)
            self.symbol_tables[key] = (first, true_i, true_q,
                                       estimate_i.astype(np.int64), estimate_q.astype(np.int64))
        return self.symbol_tables[key]

    def received(self, w):
        """Quantised received samples (sample index, chip) of window w."""
        total_i = np.zeros((SAMPLE_INDICES, WINDOW_CHIPS))
        total_q = np.zeros((SAMPLE_INDICES, WINDOW_CHIPS))
        chips = np.arange(WINDOW_CHIPS)
        for u in range(self.listed(w)):
            spec = self.user(u, w)
            entry = spec.entry
            first, true_i, true_q, _, _ = self.symbols(u, spec)
            for path, delay in zip(spec.paths, spec.window_delays(w)):
                if not path.enable:
                    continue
                # unwrapped chip count of the user, so symbols and frames follow on
                count = WINDOW_CHIPS * w + entry.offset + chips - delay
                g, v = code_signs(entry.number, entry.ovsf, entry.spreading_factor, count % FRAME_CHIPS)
                index = count // entry.spreading_factor - first
                symbol = spec.amplitude * (true_i[index] + 1j * true_q[index])
                chip = path.gain * symbol * g * (1 + 1j * v) / 128
                total_i[path.sample] += chip.real
                total_q[path.sample] += chip.imag
        generator = np.random.default_rng([self.seed, 1000 + w])
        total_i += generator.normal(0, self.noise, total_i.shape)
        total_q += generator.normal(0, self.noise, total_q.shape)
        values_i = np.clip(np.rint(total_i), -128, 127).astype(np.int64)
        values_q = np.clip(np.rint(total_q), -128, 127).astype(np.int64)
        return values_i, values_q

    def fe_words(self, w):
        values_i, values_q = self.received(w)
        return [pack_samples(values_i[:, chip], values_q[:, chip]) for chip in range(WINDOW_CHIPS)]

    def rake_list(self, w):
        users = []
        for u in range(self.listed(w)):
            spec = self.user(u, w)
            fingers = self.fingers(u, w)
            geometry = user_geometry(spec.entry, fingers, w, wide=True)
            first, _, _, estimate_i, estimate_q = self.symbols(u, spec)
            sf = spec.entry.spreading_factor
            start = (WINDOW_CHIPS * w + spec.entry.offset - geometry.dmax) // sf - first
            window_i = estimate_i[start:start + geometry.symbols]
            window_q = estimate_q[start:start + geometry.symbols]
            users.append(ListUser(fingers, window_i, window_q))
        return RakeList(w % 16, users)

    def list_words(self, w):
        return encode_list(self.rake_list(w))

    def apb_writes(self):
        writes = weight_writes(self.weights)
        writes += user_writes([spec.entry for spec in self.users], self.user_set)
        writes.append((ADDRESS_CONTROL, self.user_set))
        return writes + self.table_writes()[0]

    def traffic_writes(self):
        """Writes as (window, address, data), issued once the list of that window has been taken."""
        return self.table_writes()[1]

    def table_writes(self):
        # The set that CONTROL does not name is free before the first window, so its first
        # entries go with the configuration. A set that a window has used is written during
        # traffic, and only where an entry changes.
        held = {self.user_set: [spec.entry for spec in self.users]}
        configuration = []
        traffic = []
        in_use = self.user_set
        for first, user_set, users in self.switches:
            assert user_set != in_use, f"window {first} switches to the set in use"
            in_use = user_set
            entries = [spec.entry for spec in users]
            if user_set not in held:
                configuration += user_writes(entries, user_set)
            else:
                for u, entry in enumerate(entries):
                    if u >= len(held[user_set]) or held[user_set][u] != entry:
                        traffic += [(first - 1, address, data) for address, data in user_writes([entry], user_set, u)]
            held[user_set] = entries
            traffic.append((first - 1, ADDRESS_CONTROL, user_set))
        return configuration, traffic

    def run(self):
        """Feed every window through a fresh model. Returns the model and per-window outputs."""
        model = PicModel()
        for address, data in self.apb_writes():
            assert model.apb_write(address, data), f"APB write to {address:#x} refused"
        traffic = self.traffic_writes()
        outputs = []
        for w in range(self.windows):
            fe = self.fe_words(w)
            words = self.list_words(w)
            outputs.append((fe, words) + model.window(fe, words))
            for window, address, data in traffic:
                if window == w:
                    assert model.apb_write(address, data), f"APB write to {address:#x} after list {w} refused"
        return model, outputs


def random_users(count, generator, spreading_factors=(64,), spread=70, paths_enabled=1.0,
                 gain_range=(3.0, 12.0), amplitude=100, first_number=0x1000):
    """Users with distinct scrambling numbers, OVSF numbers and frame offsets."""
    users = []
    numbers = generator.choice(1 << 20, count, replace=False) + first_number
    offsets = generator.choice(FRAME_CHIPS // 8, count, replace=False) * 8 + generator.integers(0, 8, count)
    ovsf_used = {}
    for u in range(count):
        sf = int(generator.choice(spreading_factors))
        used = ovsf_used.setdefault(sf, set())
        ovsf = int(generator.integers(0, sf))
        while ovsf in used:
            ovsf = int(generator.integers(0, sf))
        used.add(ovsf)
        base = int(generator.integers(0, 256 - spread))
        user_spread = int(generator.integers(0, spread + 1))
        delays = [base] + sorted(int(d) for d in generator.integers(base, base + user_spread + 1, 3))
        delays[-1] = base + user_spread
        generator.shuffle(delays)
        paths = []
        for f in range(4):
            enable = f == 0 or generator.random() < paths_enabled
            magnitude = np.exp(generator.uniform(np.log(gain_range[0]), np.log(gain_range[1])))
            phase = generator.uniform(0, 2 * np.pi)
            paths.append(Path(enable, int(generator.integers(0, 4)), delays[f],
                              magnitude * np.exp(1j * phase)))
        users.append(UserSpec(UserEntry(int(numbers[u]), sf, ovsf, int(offsets[u])), amplitude, paths))
    return users
