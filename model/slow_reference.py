"""Chip-by-chip engine view of one window, for checking the array model.

It follows the engine formulation (psi, q_s, the wrap chip and stepping code
registers) rather than the window formulation of pic_model, so the two share
only the code-state jump, the tanh table and the weight formulas.
"""
import math

import codes
from codes import FRAME_CHIPS, Y_SEED, ovsf_code, state_at, step_back, step_forward, x_seed
from tanh_table import TANH_TABLE


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


class EngineFinger:
    def __init__(self, entry, finger, window, engine):
        sf = entry.spreading_factor
        self.enable = finger.enable
        self.sample = finger.sample
        self.h = (finger.h_i, finger.h_q)
        self.sf = sf
        self.ovsf = ovsf_code(entry.ovsf, sf)
        self.number = entry.number
        self.code_start = (512 * (window % 75) + entry.offset + 128 * engine - finger.delay) % FRAME_CHIPS
        self.wrap_chip = FRAME_CHIPS - self.code_start if self.code_start > FRAME_CHIPS - 128 else None

    def chips(self, psi):
        """(local symbol, g, v) of segment chips 0 to 127."""
        x_state, y_state = state_at(self.number, self.code_start)
        position = self.code_start
        if position % 2:
            c2 = codes.c2_bit(*step_back(x_state, y_state))
        result = []
        for i in range(128):
            if i == self.wrap_chip:
                x_state, y_state, position = x_seed(self.number), Y_SEED, 0
            if position % 2 == 0:
                c2 = codes.c2_bit(x_state, y_state)
            g = (1 - 2 * codes.c1_bit(x_state, y_state)) * int(self.ovsf[(psi + i) % self.sf])
            v = (1 - 2 * (position % 2)) * (1 - 2 * c2)
            result.append(((psi + i) // self.sf, g, v))
            x_state, y_state = step_forward(x_state, y_state)
            position += 1
        return result


class ReferenceUser:
    def __init__(self, entry, fingers, s1_i, s1_q, window):
        sf = entry.spreading_factor
        delays = [finger.delay for finger in fingers if finger.enable]
        dmin, dmax = min(delays), max(delays)
        q0 = (512 * (window % 75) + entry.offset) % FRAME_CHIPS
        a = q0 - dmax
        self.b = math.floor(a / sf)
        self.o = a - sf * self.b + dmax
        self.symbols = math.floor((self.o + 511 - dmin) / sf) + 1
        self.k_first = [math.floor((self.o + 128 * e - dmax) / sf) for e in range(4)]
        self.k_last = [math.floor((self.o + 128 * e + 127 - dmin) / sf) for e in range(4)]
        self.sf = sf
        self.fingers = fingers
        self.s1 = list(zip((int(value) for value in s1_i), (int(value) for value in s1_q)))
        self.engine_chips = []
        for e in range(4):
            per_finger = []
            for finger in fingers:
                if finger.enable:
                    engine_finger = EngineFinger(entry, finger, window, e)
                    psi = self.o + 128 * e - finger.delay - sf * self.k_first[e]
                    per_finger.append((engine_finger, engine_finger.chips(psi)))
                else:
                    per_finger.append(None)
            self.engine_chips.append(per_finger)


def product(h, amplitude, shift=7):
    h_i, h_q = h
    a_i, a_q = amplitude
    return rnd(h_i * a_i - h_q * a_q, shift), rnd(h_i * a_q + h_q * a_i, shift)


def reference_window(entries, list_users, weights, window, samples_i, samples_q):
    users = [ReferenceUser(entry, user.fingers, user.symbols_i, user.symbols_q, window)
             for entry, user in zip(entries, list_users)]
    residual = [[[(int(samples_i[s][128 * e + i]), int(samples_q[s][128 * e + i])) for i in range(128)]
                 for s in range(4)] for e in range(4)]

    last = {}
    for u, user in enumerate(users):
        for f, finger in enumerate(user.fingers):
            if finger.enable:
                last[finger.sample] = (u, f)

    def r_pass(user, amplitudes, u, energy_marks):
        energy = 0
        for e in range(4):
            for f, item in enumerate(user.engine_chips[e]):
                if item is None:
                    continue
                engine_finger, chips = item
                local_p = [product(engine_finger.h, amplitudes[user.k_first[e] + n])
                           for n in range(user.k_last[e] - user.k_first[e] + 1)]
                segment = residual[e][engine_finger.sample]
                for i, (local, g, v) in enumerate(chips):
                    p_i, p_q = local_p[local]
                    x_i = g * (p_i - v * p_q)
                    x_q = g * (p_q + v * p_i)
                    segment[i] = (sat(segment[i][0] - x_i, 8), sat(segment[i][1] - x_q, 8))
                    if energy_marks and last[engine_finger.sample] == (u, f):
                        energy += segment[i][0] ** 2 + segment[i][1] ** 2
        return energy

    def d_pass(user, amplitudes):
        total = [[0, 0] for _ in range(user.symbols)]
        for e in range(4):
            count = user.k_last[e] - user.k_first[e] + 1
            z_e = [[0, 0] for _ in range(count)]
            for item in user.engine_chips[e]:
                if item is None:
                    continue
                engine_finger, chips = item
                local_p = [product(engine_finger.h, amplitudes[user.k_first[e] + n]) for n in range(count)]
                y = [[0, 0] for _ in range(count)]
                segment = residual[e][engine_finger.sample]
                for i, (local, g, v) in enumerate(chips):
                    e_i, e_q = segment[i]
                    p_i, p_q = local_p[local]
                    y[local][0] += g * (e_i + v * e_q) + 2 * p_i
                    y[local][1] += g * (e_q - v * e_i) + 2 * p_q
                h_i, h_q = engine_finger.h
                for n in range(count):
                    z_e[n][0] += rnd(h_i * y[n][0] + h_q * y[n][1], 8)
                    z_e[n][1] += rnd(h_i * y[n][1] - h_q * y[n][0], 8)
            for n in range(count):
                total[user.k_first[e] + n][0] += z_e[n][0]
                total[user.k_first[e] + n][1] += z_e[n][1]
        return total

    a1 = [[(rnd(weights.stage1 * i, 7), rnd(weights.stage1 * q, 7)) for i, q in user.s1] for user in users]
    energy = 0
    for u, user in enumerate(users):
        energy += r_pass(user, a1[u], u, True)
    z1 = [d_pass(user, a1[u]) for u, user in enumerate(users)]

    magnitude = sum(abs(i) + abs(q) for user in users for i, q in user.s1)
    gain = min(255, magnitude * 2 ** weights.tanh_shift // max(energy, 1))
    index = 0 if energy < 4096 else min(15, int(math.floor(math.log2(energy))) - 11)
    w2 = weights.table[index]

    def decide(value):
        t = min(255, min(abs(value) // 2 ** weights.z_shift, 4095) * gain // 256)
        return TANH_TABLE[t] if value >= 0 else -TANH_TABLE[t]

    s2 = [[(decide(i), decide(q)) for i, q in z] for z in z1]
    a2 = [[(rnd(w2 * i, 7), rnd(w2 * q, 7)) for i, q in symbols] for symbols in s2]
    for u in reversed(range(len(users))):
        change = [(sat(x[0] - y[0], 9), sat(x[1] - y[1], 9)) for x, y in zip(a2[u], a1[u])]
        r_pass(users[u], change, u, False)
    z2 = [d_pass(user, a2[u]) for u, user in enumerate(users)]
    zo = [[(sat(i // 2 ** weights.out_shift, 16), sat(q // 2 ** weights.out_shift, 16)) for i, q in z] for z in z2]

    residual_i = [[residual[chip // 128][s][chip % 128][0] for chip in range(512)] for s in range(4)]
    residual_q = [[residual[chip // 128][s][chip % 128][1] for chip in range(512)] for s in range(4)]
    return {"energy": energy, "gain": gain, "weight_index": index, "z1": z1, "s2": s2,
            "z2": z2, "zo": zo, "residual_i": residual_i, "residual_q": residual_q}
