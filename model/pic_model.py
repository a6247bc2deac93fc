import copy
from dataclasses import dataclass, field

import numpy as np

from codes import FRAME_CHIPS, code_signs, state_at
from tanh_table import TANH_TABLE

WINDOW_CHIPS = 512
SEGMENT_CHIPS = 128
ENGINES = 4
SAMPLE_INDICES = 4
FINGERS_PER_USER = 4
MAX_USERS = 32
USER_SETS = 2
LOCAL_SYMBOLS = 5
STORE_SLOTS = 512
CARRY_ENTRIES = 3
LEADING_SLOTS = 3
WINDOWS_PER_FRAME = 75
MAX_DELAY_SPREAD = 127
HELD_SYMBOL = 2047
SPREADING_FACTORS = (64, 128, 256)

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CONTROL = 0x010
ADDRESS_STAGE1_WEIGHT = 0x014
ADDRESS_TANH_SHIFT = 0x018
ADDRESS_OUT_SHIFT = 0x01C
ADDRESS_Z_SHIFT = 0x020
ADDRESS_WEIGHT = 0x040
ADDRESS_WINDOWS = 0x080
ADDRESS_TURNAROUND = 0x084
ADDRESS_WINDOW_CYCLES = 0x088
ADDRESS_ERRORS = 0x08C
ADDRESS_USER = 0x800
BLOCK_ID = 0x50494301


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    limit = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        return value.size == 0 or (value.min() >= -limit and value.max() < limit)
    return -limit <= value < limit


# tables and words

@dataclass(frozen=True)
class UserEntry:
    number: int
    spreading_factor: int
    ovsf: int
    offset: int

    def word(self):
        code = SPREADING_FACTORS.index(self.spreading_factor)
        return (self.number & 0xFFFFFF) | code << 24 | self.ovsf << 32 | self.offset << 40

    @staticmethod
    def from_word(word):
        code = word >> 24 & 3
        if code == 3:
            raise ValueError("spreading factor code 3 is not accepted")
        return UserEntry(word & 0xFFFFFF, SPREADING_FACTORS[code],
                         word >> 32 & 0xFF, word >> 40 & 0xFFFF)


@dataclass(frozen=True)
class Finger:
    enable: bool
    sample: int
    delay: int
    h_i: int
    h_q: int

    def word(self):
        return (int(self.enable) | self.sample << 1 | self.delay << 3
                | (self.h_i & 0xFF) << 11 | (self.h_q & 0xFF) << 19)

    @staticmethod
    def from_word(word):
        if word >> 27:
            raise ValueError("finger word bits 63:27 must be zero")
        return Finger(bool(word & 1), word >> 1 & 3, word >> 3 & 0xFF,
                      to_signed(word >> 11, 8), to_signed(word >> 19, 8))


def finger_table_word(finger, first_slot, symbols):
    return finger.word() | first_slot << 27 | symbols << 36


def pack_samples(values_i, values_q):
    """One chip word from four I and four Q samples."""
    word = 0
    for sample in range(SAMPLE_INDICES):
        word |= (int(values_i[sample]) & 0xFF) << 16 * sample
        word |= (int(values_q[sample]) & 0xFF) << 16 * sample + 8
    return word


def unpack_samples(words):
    """Arrays (sample index, chip) of I and Q from chip words."""
    values_i = np.zeros((SAMPLE_INDICES, len(words)), dtype=np.int64)
    values_q = np.zeros((SAMPLE_INDICES, len(words)), dtype=np.int64)
    for chip, word in enumerate(words):
        for sample in range(SAMPLE_INDICES):
            values_i[sample, chip] = to_signed(word >> 16 * sample, 8)
            values_q[sample, chip] = to_signed(word >> 16 * sample + 8, 8)
    return values_i, values_q


def decoder_word(user, frame_symbol, value_i, value_q):
    return frame_symbol << 21 | user << 16 | (value_q & 0xFF) << 8 | (value_i & 0xFF)


def store_words(slots):
    """Symbol store words, slot 2a in bits 31:0 of word a."""
    words = []
    for address in range(STORE_SLOTS // 2):
        words.append(slots[2 * address] | slots[2 * address + 1] << 32)
    return words


# window symbols

@dataclass
class Geometry:
    spreading_factor: int
    q0: int
    dmin: int
    dmax: int
    a: int
    b: int
    o: int
    symbols: int
    k_first: list
    k_last: list
    counts: list

    def frame_symbol(self, k):
        return (self.b + k) % (FRAME_CHIPS // self.spreading_factor)

    def start_cut(self, k):
        return k * self.spreading_factor < self.o - self.dmin

    def end_cut(self, k):
        return k * self.spreading_factor + self.spreading_factor - 1 + self.dmax - self.o > WINDOW_CHIPS - 1


def window_start(entry, window):
    return (WINDOW_CHIPS * (window % WINDOWS_PER_FRAME) + entry.offset) % FRAME_CHIPS


def breaks_spread(fingers):
    delays = [finger.delay for finger in fingers if finger.enable]
    return max(delays) - min(delays) > MAX_DELAY_SPREAD


def user_geometry(entry, fingers, window, wide=False):
    """Window symbols of a user. With wide, a delay spread above 127 chips is taken, and the
    sizes that the spread rule bounds are then left unchecked."""
    delays = [finger.delay for finger in fingers if finger.enable]
    if not fingers[0].enable:
        raise ValueError("finger 0 must be enabled")
    sf = entry.spreading_factor
    dmin = min(delays)
    dmax = max(delays)
    if dmax - dmin > MAX_DELAY_SPREAD and not wide:
        raise ValueError("delay spread above 127 chips")
    q0 = window_start(entry, window)
    a = q0 - dmax
    b = a // sf
    o = a - sf * b + dmax
    symbols = (o + WINDOW_CHIPS - 1 - dmin) // sf + 1
    k_first = [(o + SEGMENT_CHIPS * e - dmax) // sf for e in range(ENGINES)]
    k_last = [(o + SEGMENT_CHIPS * e + SEGMENT_CHIPS - 1 - dmin) // sf for e in range(ENGINES)]
    counts = [last - first + 1 for first, last in zip(k_first, k_last)]
    geometry = Geometry(sf, q0, dmin, dmax, a, b, o, symbols, k_first, k_last, counts)

    assert dmax <= o < dmax + sf
    end_cut = [k for k in range(symbols) if geometry.end_cut(k)]
    assert not any(geometry.start_cut(k) for k in end_cut)
    if dmax - dmin > MAX_DELAY_SPREAD:
        return geometry
    assert symbols <= 11, f"user has {symbols} window symbols"
    assert all(1 <= count <= LOCAL_SYMBOLS for count in counts), f"n_e {counts}"
    assert len(end_cut) <= CARRY_ENTRIES, f"{len(end_cut)} end-cut symbols"
    return geometry


@dataclass
class FingerDescriptor:
    psi: int
    code_start: int
    wraps: bool
    wrap_chip: int
    x_state: int
    y_state: int


def finger_descriptor(entry, geometry, finger, engine):
    """Fields that the top sends to an engine for one finger."""
    sf = entry.spreading_factor
    psi = geometry.o + SEGMENT_CHIPS * engine - finger.delay - sf * geometry.k_first[engine]
    code_start = (geometry.q0 + SEGMENT_CHIPS * engine - finger.delay) % FRAME_CHIPS
    wraps = code_start > FRAME_CHIPS - SEGMENT_CHIPS
    wrap_chip = FRAME_CHIPS - code_start if wraps else 0
    x_state, y_state = state_at(entry.number, code_start)
    return FingerDescriptor(psi, code_start, wraps, wrap_chip, x_state, y_state)


# list format

@dataclass
class ListUser:
    fingers: list
    symbols_i: np.ndarray
    symbols_q: np.ndarray


@dataclass
class RakeList:
    number: int
    users: list


def encode_list(rake_list):
    """List words as (first, data) pairs."""
    words = [(1, (rake_list.number & 0xF) | len(rake_list.users) << 4)]
    for user in rake_list.users:
        assert len(user.fingers) == FINGERS_PER_USER
        for finger in user.fingers:
            words.append((0, finger.word()))
        count = len(user.symbols_i)
        for start in range(0, count, 4):
            word = 0
            for r in range(min(4, count - start)):
                word |= (int(user.symbols_i[start + r]) & 0xFF) << 16 * r
                word |= (int(user.symbols_q[start + r]) & 0xFF) << 16 * r + 8
            words.append((0, word))
    return words


def decode_list(words, entries, window):
    """Parse a list, with S_u from the user entries and window number w."""
    first, header = words[0]
    if not first:
        raise ValueError("list does not start with a header")
    if header >> 10:
        raise ValueError("header bits 63:10 must be zero")
    count = header >> 4 & 0x3F
    if count > MAX_USERS:
        raise ValueError(f"user count {count}")
    users = []
    position = 1
    for u in range(count):
        fingers = [Finger.from_word(words[position + f][1]) for f in range(FINGERS_PER_USER)]
        position += FINGERS_PER_USER
        symbols = user_geometry(entries[u], fingers, window, wide=True).symbols
        symbols_i = np.zeros(symbols, dtype=np.int64)
        symbols_q = np.zeros(symbols, dtype=np.int64)
        for k in range(symbols):
            word = words[position + k // 4][1]
            symbols_i[k] = to_signed(word >> 16 * (k % 4), 8)
            symbols_q[k] = to_signed(word >> 16 * (k % 4) + 8, 8)
        position += (symbols + 3) // 4
        users.append(ListUser(fingers, symbols_i, symbols_q))
    if position != len(words) or any(first for first, _ in words[1:]):
        raise ValueError("list length does not match its users")
    return RakeList(header & 0xF, users)


# registers

@dataclass
class Weights:
    stage1: int = 128
    tanh_shift: int = 8
    out_shift: int = 6
    z_shift: int = 6
    table: list = field(default_factory=lambda: [128] * 16)


class Registers:
    def __init__(self):
        self.user_table = [0] * (USER_SETS * MAX_USERS)
        self.reset_core()

    def reset_core(self):
        self.control = 0
        self.staged = Weights()
        self.user_low = 0
        self.kept_high = None

    def set_in_use(self, user_set, sets_in_process=()):
        return user_set == (self.control & 1) or user_set in sets_in_process

    def write(self, address, data, sets_in_process=()):
        """APB write. Returns False where the access completes with PSLVERR."""
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.control = data & 1
        elif address == ADDRESS_STAGE1_WEIGHT:
            self.staged.stage1 = data & 0xFF
        elif address == ADDRESS_TANH_SHIFT:
            self.staged.tanh_shift = data & 0xF
        elif address == ADDRESS_OUT_SHIFT:
            self.staged.out_shift = data & 0xF
        elif address == ADDRESS_Z_SHIFT:
            self.staged.z_shift = data & 0xF
        elif ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 64 and address % 4 == 0:
            self.staged.table[(address - ADDRESS_WEIGHT) // 4] = data & 0xFF
        elif ADDRESS_USER <= address < ADDRESS_USER + 8 * USER_SETS * MAX_USERS and address % 4 == 0:
            entry = (address - ADDRESS_USER) // 8
            if address % 8 == 0:
                self.user_low = data
            elif self.set_in_use(entry // MAX_USERS, sets_in_process):
                return False
            else:
                self.user_table[entry] = self.user_low | data << 32
        else:
            return False
        return True

    def read(self, address):
        """Staged and table registers; status registers are read from the model."""
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_STAGE1_WEIGHT:
            return self.staged.stage1
        if address == ADDRESS_TANH_SHIFT:
            return self.staged.tanh_shift
        if address == ADDRESS_OUT_SHIFT:
            return self.staged.out_shift
        if address == ADDRESS_Z_SHIFT:
            return self.staged.z_shift
        if ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 64 and address % 4 == 0:
            return self.staged.table[(address - ADDRESS_WEIGHT) // 4]
        if ADDRESS_USER <= address < ADDRESS_USER + 8 * USER_SETS * MAX_USERS and address % 4 == 0:
            index = (address - ADDRESS_USER) // 8
            entry = self.user_table[index]
            if address % 8 == 0:
                self.kept_high = (index, entry >> 32)
                return entry & 0xFFFFFFFF
            # the high word kept by a USER_LO read, even where the entry was written since
            if self.kept_high is not None and self.kept_high[0] == index:
                high = self.kept_high[1]
                self.kept_high = None
                return high
            return entry >> 32
        return None


def weight_writes(weights):
    """APB writes (address, data) that stage the given weights."""
    writes = [(ADDRESS_STAGE1_WEIGHT, weights.stage1),
              (ADDRESS_TANH_SHIFT, weights.tanh_shift),
              (ADDRESS_OUT_SHIFT, weights.out_shift),
              (ADDRESS_Z_SHIFT, weights.z_shift)]
    writes += [(ADDRESS_WEIGHT + 4 * i, value) for i, value in enumerate(weights.table)]
    return writes


def user_writes(entries, user_set, first=0):
    """APB writes of whole user entries into one set from index first on, low word first."""
    writes = []
    for u, entry in enumerate(entries, first):
        address = ADDRESS_USER + 8 * (MAX_USERS * user_set + u)
        word = entry.word()
        writes.append((address, word & 0xFFFFFFFF))
        writes.append((address + 4, word >> 32))
    return writes


# engine arithmetic

class FingerChips:
    """Code, symbol and engine bin of each window chip of one enabled finger."""

    def __init__(self, entry, geometry, finger, window):
        sf = entry.spreading_factor
        chips = np.arange(WINDOW_CHIPS)
        positions = geometry.q0 + chips - finger.delay
        self.real_sign, self.quadrature_sign = code_signs(entry.number, entry.ovsf, sf, positions)
        self.symbol = (geometry.o + chips - finger.delay) // sf
        engine = chips // SEGMENT_CHIPS
        local = self.symbol - np.array(geometry.k_first)[engine]
        assert local.min() >= 0
        assert np.all(local < np.array(geometry.counts)[engine])
        self.bin = engine * LOCAL_SYMBOLS + local
        self.sample = finger.sample
        self.h_i = finger.h_i
        self.h_q = finger.h_q


def regeneration(chips, amplitude_i, amplitude_q):
    p_i = rnd(chips.h_i * amplitude_i - chips.h_q * amplitude_q, 7)
    p_q = rnd(chips.h_i * amplitude_q + chips.h_q * amplitude_i, 7)
    assert fits(p_i, 11) and fits(p_q, 11)
    return p_i, p_q


def subtract_finger(residual_i, residual_q, chips, amplitude_i, amplitude_q):
    """One finger of an R pass. Returns the engines' energy of the written samples."""
    p_i, p_q = regeneration(chips, amplitude_i, amplitude_q)
    p_i = p_i[chips.symbol]
    p_q = p_q[chips.symbol]
    g = chips.real_sign
    v = chips.quadrature_sign
    x_i = g * (p_i - v * p_q)
    x_q = g * (p_q + v * p_i)
    s = chips.sample
    residual_i[s] = sat(residual_i[s] - x_i, 8)
    residual_q[s] = sat(residual_q[s] - x_q, 8)
    energy = residual_i[s] ** 2 + residual_q[s] ** 2
    reports = energy.reshape(ENGINES, SEGMENT_CHIPS).sum(axis=1)
    assert reports.max() < 1 << 23
    return reports


def despread_finger(residual_i, residual_q, chips, amplitude_i, amplitude_q, add_back=True):
    """One finger of a D pass. Returns W as arrays (engine, local symbol)."""
    p_i, p_q = regeneration(chips, amplitude_i, amplitude_q)
    g = chips.real_sign
    v = chips.quadrature_sign
    s = chips.sample
    e_i = residual_i[s]
    e_q = residual_q[s]
    d_i = g * (e_i + v * e_q)
    d_q = g * (e_q - v * e_i)
    if add_back:
        d_i = d_i + 2 * p_i[chips.symbol]
        d_q = d_q + 2 * p_q[chips.symbol]
    bins = ENGINES * LOCAL_SYMBOLS
    y_i = np.rint(np.bincount(chips.bin, weights=d_i, minlength=bins)).astype(np.int64)
    y_q = np.rint(np.bincount(chips.bin, weights=d_q, minlength=bins)).astype(np.int64)
    assert fits(y_i, 20) and fits(y_q, 20), "Y overflows 20 bits"
    w_i = rnd(chips.h_i * y_i + chips.h_q * y_q, 8)
    w_q = rnd(chips.h_i * y_q - chips.h_q * y_i, 8)
    return w_i.reshape(ENGINES, LOCAL_SYMBOLS), w_q.reshape(ENGINES, LOCAL_SYMBOLS)


def combine(geometry, engine_i, engine_q):
    """Z(k) of every window symbol from the engines' Z_e."""
    assert fits(engine_i, 24) and fits(engine_q, 24), "Z_e overflows 24 bits"
    total_i = np.zeros(geometry.symbols, dtype=np.int64)
    total_q = np.zeros(geometry.symbols, dtype=np.int64)
    for e in range(ENGINES):
        for local in range(geometry.counts[e]):
            total_i[geometry.k_first[e] + local] += engine_i[e, local]
            total_q[geometry.k_first[e] + local] += engine_q[e, local]
    assert fits(total_i, 26) and fits(total_q, 26), "Z overflows 26 bits"
    return total_i, total_q


# combiner arithmetic

def stage_gain(magnitude, energy, tanh_shift):
    return min(255, (magnitude << tanh_shift) // max(energy, 1))


def weight_index(energy):
    if energy < 1 << 12:
        return 0
    return min(15, energy.bit_length() - 1 - 11)


def soft_decision(z, gain, z_shift):
    magnitude = min(abs(int(z)) >> z_shift, 4095)
    t = min(255, magnitude * gain >> 8)
    value = TANH_TABLE[t]
    return -value if z < 0 else value


@dataclass
class EdgeRecord:
    window: int
    user: UserEntry
    last_symbol: int
    entries: list


@dataclass
class UserState:
    index: int
    entry: UserEntry
    fingers: list
    geometry: Geometry
    lead_slot: int
    first_slot: int
    s1_i: np.ndarray
    s1_q: np.ndarray
    chips: dict = field(default_factory=dict)
    a1_i: np.ndarray = None
    a1_q: np.ndarray = None
    z1_i: np.ndarray = None
    z1_q: np.ndarray = None
    s2_i: np.ndarray = None
    s2_q: np.ndarray = None
    a2_i: np.ndarray = None
    a2_q: np.ndarray = None
    z2_i: np.ndarray = None
    z2_q: np.ndarray = None
    zo_i: np.ndarray = None
    zo_q: np.ndarray = None
    final_i: np.ndarray = None
    final_q: np.ndarray = None
    outcomes: list = None
    carried_out: list = None
    # delay spread above 127 chips, so the engines' work on the user is undefined
    spread_break: bool = False


@dataclass
class WindowResult:
    window: int
    user_set: int
    weights: Weights
    users: list
    magnitude: int
    energy: int
    energy_every_write: int
    gain: int
    weight_index: int
    stage2_weight: int
    last_finger: dict
    residual_i: np.ndarray
    residual_q: np.ndarray
    store_loaded: list
    store_stage1: list
    store_final: list
    decoder: list
    carry_misses: int
    dropped_lists: int
    # what a list that breaks the spread rule leaves undefined: samples of the residual, and
    # decoder words whose I and Q are undefined while their user and frame symbol are not
    undefined_samples: set = field(default_factory=set)
    undefined_words: list = field(default_factory=list)

    def residual_words(self):
        return [pack_samples(self.residual_i[:, chip], self.residual_q[:, chip])
                for chip in range(WINDOW_CHIPS)]


def check_capacity(states):
    """Refuses a list that breaks a rule, except N = 0, which is processed with no user, and a
    delay spread above 127 chips. Returns whether the list keeps every rule."""
    if len(states) > MAX_USERS:
        raise ValueError("user count out of range")
    for state in states:
        if state.entry.ovsf >= state.entry.spreading_factor:
            raise ValueError(f"user {state.index}: OVSF number not below SF")
    total = sum(state.geometry.symbols + LEADING_SLOTS for state in states)
    if total > STORE_SLOTS:
        raise ValueError(f"store slots {total} above {STORE_SLOTS}")
    return len(states) > 0 and not any(state.spread_break for state in states)


class PicModel:
    def __init__(self):
        self.registers = Registers()
        self.reset_core()

    def reset_core(self):
        self.registers.reset_core()
        self.records = [None] * MAX_USERS
        self.carry_misses = 0
        self.dropped_lists = 0
        self.windows = 0
        self.processed = {}

    # apb

    def apb_write(self, address, data):
        return self.registers.write(address, data)

    def apb_read(self, address):
        """Register read. Cycle counts (TURNAROUND, WINDOW_CYCLES) are not modelled and read as None."""
        if address == ADDRESS_STATUS:
            return 1
        if address == ADDRESS_CONTROL:
            in_process = self.processed[self.windows - 1].user_set if self.windows else 0
            return self.registers.control | in_process << 8
        if address == ADDRESS_WINDOWS:
            return self.windows & 0xFFFF
        if address == ADDRESS_ERRORS:
            return self.carry_misses | self.dropped_lists << 16
        if address in (ADDRESS_TURNAROUND, ADDRESS_WINDOW_CYCLES):
            return None
        return self.registers.read(address)

    # window flow

    def window(self, fe_words, list_words):
        """Take one window at the ports.

        Returns the window's result, the residual words that leave during
        this load (window w - 2, or None) and the decoder words as
        (last, data) pairs.
        """
        w = self.windows
        user_set = self.registers.control & 1
        entries = [UserEntry.from_word(word)
                   for word in self.registers.user_table[MAX_USERS * user_set:MAX_USERS * (user_set + 1)]]
        rake_list = decode_list(list_words, entries, w)
        if rake_list.number != w % 16:
            raise ValueError("list number does not match the window")
        samples_i, samples_q = unpack_samples(fe_words)
        result = self.process_window(samples_i, samples_q, rake_list, user_set)
        leaving = self.processed.pop(w - 2).residual_words() if w >= 2 else None
        decoder = [(int(index == len(result.decoder) - 1), word)
                   for index, word in enumerate(result.decoder)]
        return result, leaving, decoder

    def process_window(self, samples_i, samples_q, rake_list, user_set=None):
        w = self.windows
        if user_set is None:
            user_set = self.registers.control & 1
        weights = copy.deepcopy(self.registers.staged)

        # users and store slots
        states = []
        slot = 0
        for u, list_user in enumerate(rake_list.users):
            entry = UserEntry.from_word(self.registers.user_table[MAX_USERS * user_set + u])
            geometry = user_geometry(entry, list_user.fingers, w, wide=True)
            assert len(list_user.symbols_i) == geometry.symbols
            states.append(UserState(u, entry, list_user.fingers, geometry, slot, slot + LEADING_SLOTS,
                                    np.asarray(list_user.symbols_i, dtype=np.int64),
                                    np.asarray(list_user.symbols_q, dtype=np.int64),
                                    spread_break=breaks_spread(list_user.fingers)))
            slot += LEADING_SLOTS + geometry.symbols
        dropped_lists = 0 if check_capacity(states) else 1
        self.dropped_lists = min(0xFF, self.dropped_lists + dropped_lists)
        total_slots = slot
        for state in states:
            for f, finger in enumerate(state.fingers):
                if finger.enable and not state.spread_break:
                    state.chips[f] = FingerChips(state.entry, state.geometry, finger, w)

        store = [0] * STORE_SLOTS
        magnitude = 0
        for state in states:
            for k in range(state.geometry.symbols):
                store[state.first_slot + k] = (int(state.s1_i[k]) & 0xFF) | (int(state.s1_q[k]) & 0xFF) << 8
            magnitude += int(np.abs(state.s1_i).sum() + np.abs(state.s1_q).sum())
        assert magnitude < 1 << 20
        store_loaded = list(store)

        last_finger = {}
        for state in states:
            for f in state.chips:
                last_finger[state.fingers[f].sample] = (state.index, f)

        residual_i = np.array(samples_i, dtype=np.int64)
        residual_q = np.array(samples_q, dtype=np.int64)
        assert fits(residual_i, 8) and fits(residual_q, 8)

        # R1
        energy = 0
        energy_every_write = 0
        for state in states:
            state.a1_i = rnd(weights.stage1 * state.s1_i, 7)
            state.a1_q = rnd(weights.stage1 * state.s1_q, 7)
            for f, chips in state.chips.items():
                reports = subtract_finger(residual_i, residual_q, chips, state.a1_i, state.a1_q)
                energy_every_write += int(reports.sum())
                if last_finger[chips.sample] == (state.index, f):
                    energy += int(reports.sum())
        assert energy < 1 << 32

        # D1
        for state in states:
            state.z1_i, state.z1_q = self.despread_user(state, residual_i, residual_q,
                                                        state.a1_i, state.a1_q)

        # stage decision
        gain = stage_gain(magnitude, energy, weights.tanh_shift)
        index = weight_index(energy)
        stage2_weight = weights.table[index]
        for state in states:
            state.s2_i = np.array([soft_decision(z, gain, weights.z_shift) for z in state.z1_i], dtype=np.int64)
            state.s2_q = np.array([soft_decision(z, gain, weights.z_shift) for z in state.z1_q], dtype=np.int64)
            state.a2_i = rnd(stage2_weight * state.s2_i, 7)
            state.a2_q = rnd(stage2_weight * state.s2_q, 7)
            for k in range(state.geometry.symbols):
                store[state.first_slot + k] |= ((int(state.s2_i[k]) & 0xFF) << 16
                                                | (int(state.s2_q[k]) & 0xFF) << 24)
        store_stage1 = list(store)

        # R2
        for state in reversed(states):
            change_i = sat(state.a2_i - state.a1_i, 9)
            change_q = sat(state.a2_q - state.a1_q, 9)
            for chips in state.chips.values():
                subtract_finger(residual_i, residual_q, chips, change_i, change_q)

        # A user that breaks the spread rule leaves its own symbols and the samples that its fingers
        # write undefined, and the window energy with them. Stage 2 of every user then depends on
        # that energy unless every stage-2 weight is zero.
        undefined_users = [state for state in states if state.spread_break]
        if undefined_users and any(weights.table):
            undefined_users = states
        undefined_samples = {finger.sample for state in undefined_users for finger in state.fingers if finger.enable}
        undefined_slots = set()

        # D2
        carry_misses = 0
        for state in reversed(states):
            state.z2_i, state.z2_q = self.despread_user(state, residual_i, residual_q,
                                                        state.a2_i, state.a2_q)
            carry_misses += self.final_symbols(state, weights.out_shift, store, w,
                                               state not in undefined_users, undefined_slots)
        self.carry_misses = min(0xFFFF, self.carry_misses + carry_misses)

        sent_slots = [slot for slot in range(total_slots) if store[slot] >> 21 != HELD_SYMBOL]
        decoder = [store[slot] for slot in sent_slots]

        result = WindowResult(w, user_set, weights, states, magnitude, energy, energy_every_write,
                              gain, index, stage2_weight, last_finger, residual_i, residual_q,
                              store_loaded, store_stage1, list(store), decoder, carry_misses,
                              dropped_lists, undefined_samples,
                              [slot in undefined_slots for slot in sent_slots])
        self.processed[w] = result
        self.windows += 1
        return result

    @staticmethod
    def despread_user(state, residual_i, residual_q, amplitude_i, amplitude_q):
        if state.spread_break:
            return (np.zeros(state.geometry.symbols, dtype=np.int64),
                    np.zeros(state.geometry.symbols, dtype=np.int64))
        engine_i = np.zeros((ENGINES, LOCAL_SYMBOLS), dtype=np.int64)
        engine_q = np.zeros((ENGINES, LOCAL_SYMBOLS), dtype=np.int64)
        for chips in state.chips.values():
            w_i, w_q = despread_finger(residual_i, residual_q, chips, amplitude_i, amplitude_q)
            engine_i += w_i
            engine_q += w_q
        return combine(state.geometry, engine_i, engine_q)

    def final_symbols(self, state, out_shift, store, window, defined=True, undefined_slots=None):
        """D2 combine of one user: edge record, final symbols and store slots. Returns carry misses.

        Where the user's own parts are not defined, the slots whose values they reach are added
        to undefined_slots.
        """
        geometry = state.geometry
        u = state.index
        period = FRAME_CHIPS // geometry.spreading_factor
        zo_i = sat(state.z2_i >> out_shift, 16)
        zo_q = sat(state.z2_q >> out_shift, 16)
        if undefined_slots is None:
            undefined_slots = set()

        # a record counts only in the window right after the one that wrote it, for the same entry
        record = self.records[u]
        if record is not None and (record.window != window - 1 or record.user != state.entry):
            record = None
        entries = record.entries if record is not None else []
        consumed = [False] * len(entries)

        # window symbols by the outcome table
        state.outcomes = []
        value_defined = []
        for k in range(geometry.symbols):
            frame_symbol = geometry.frame_symbol(k)
            before = record is not None and (record.last_symbol - frame_symbol) % period < period // 2
            match = next((n for n, entry in enumerate(entries)
                          if before and not consumed[n] and entry["tag"] == frame_symbol % 16), None)
            known = defined
            if geometry.end_cut(k):
                outcome = "carried"
            elif match is not None and geometry.start_cut(k):
                outcome = "completed"
                zo_i[k] = sat(zo_i[k] + entries[match]["i"], 16)
                zo_q[k] = sat(zo_q[k] + entries[match]["q"], 16)
                known = defined and entries[match]["defined"]
            elif match is not None:
                outcome = "seen whole"
            elif before:
                outcome = "sent before"
            elif record is None and geometry.start_cut(k):
                outcome = "missed"
            else:
                outcome = "own"
            if match is not None:
                consumed[match] = True
            state.outcomes.append(outcome)
            value_defined.append(known)
        misses = state.outcomes.count("missed")
        sent = [k for k, outcome in enumerate(state.outcomes) if outcome not in ("carried", "sent before")]

        state.final_i = sat(zo_i, 8)
        state.final_q = sat(zo_q, 8)
        state.zo_i = zo_i
        state.zo_q = zo_q

        # unconsumed entries in the leading slots
        for n in range(LEADING_SLOTS):
            store[state.lead_slot + n] = decoder_word(u, HELD_SYMBOL, 0, 0)
        state.carried_out = []
        for n, entry in enumerate(entries):
            if consumed[n]:
                continue
            frame_symbol = (record.last_symbol - (len(entries) - 1 - n)) % period
            store[state.lead_slot + n] = decoder_word(u, frame_symbol, sat(entry["i"], 8), sat(entry["q"], 8))
            if not entry["defined"]:
                undefined_slots.add(state.lead_slot + n)
            state.carried_out.append(frame_symbol)

        # window symbol slots and the new record
        new_entries = []
        for k in range(geometry.symbols):
            frame_symbol = geometry.frame_symbol(k)
            slot = state.first_slot + k
            if k in sent:
                store[slot] = decoder_word(u, frame_symbol, int(state.final_i[k]), int(state.final_q[k]))
                if not value_defined[k]:
                    undefined_slots.add(slot)
            else:
                store[slot] = decoder_word(u, HELD_SYMBOL, 0, 0)
            if geometry.end_cut(k):
                new_entries.append({"tag": frame_symbol % 16, "i": int(zo_i[k]), "q": int(zo_q[k]),
                                    "defined": defined})

        # A user with more end-cut symbols than entries (a delay spread above 127 chips) leaves no
        # record, so the next window takes it as a user that was not in this list.
        if len(new_entries) > CARRY_ENTRIES:
            self.records[u] = None
        else:
            self.records[u] = EdgeRecord(window, state.entry, geometry.frame_symbol(geometry.symbols - 1),
                                         new_entries)
        return misses
