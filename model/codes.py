import numpy as np

FRAME_CHIPS = 38400
REGISTER_BITS = 25
C2_SHIFT = 16777232

# feedback polynomials of the x and y sequences, bit i is the coefficient of t^i
X_POLYNOMIAL = (1 << 25) | (1 << 3) | 1
Y_POLYNOMIAL = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1
X_FEEDBACK = (0, 3)
Y_FEEDBACK = (0, 1, 2, 3)

# c2 taps of the code state
C2_X_TAPS = (4, 7, 18)
C2_Y_TAPS = (4, 6, 17)

Y_SEED = (1 << REGISTER_BITS) - 1


def x_seed(number):
    return (number & 0xFFFFFF) | (1 << 24)


def parity(value):
    return bin(value).count("1") & 1


def polynomial_multiply(a, b, modulus):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> REGISTER_BITS & 1:
            a ^= modulus
    return product


def polynomial_power(exponent, modulus):
    """t^exponent reduced modulo the feedback polynomial."""
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = polynomial_multiply(result, base, modulus)
        base = polynomial_multiply(base, base, modulus)
        exponent >>= 1
    return result


def jump_state(seed, modulus, steps):
    """Register state after the given number of steps, by polynomial jump.

    Bit b of the state is sequence element steps + b. An element m of the
    sequence is the parity of (t^m mod p) AND seed.
    """
    remainder = polynomial_power(steps, modulus)
    state = 0
    for bit in range(REGISTER_BITS):
        state |= parity(remainder & seed) << bit
        remainder = polynomial_multiply(remainder, 2, modulus)
    return state


def state_at(number, position):
    """X(q) and Y(q) of a scrambling code at frame position q."""
    position %= FRAME_CHIPS
    return (jump_state(x_seed(number), X_POLYNOMIAL, position),
            jump_state(Y_SEED, Y_POLYNOMIAL, position))


def step_forward(x_state, y_state):
    x_new = (x_state ^ (x_state >> 3)) & 1
    y_new = (y_state ^ (y_state >> 1) ^ (y_state >> 2) ^ (y_state >> 3)) & 1
    return (x_state >> 1) | (x_new << 24), (y_state >> 1) | (y_new << 24)


def step_back(x_state, y_state):
    x_old = ((x_state >> 24) ^ (x_state >> 2)) & 1
    y_old = ((y_state >> 24) ^ (y_state >> 2) ^ (y_state >> 1) ^ y_state) & 1
    mask = (1 << REGISTER_BITS) - 1
    return (x_state << 1 | x_old) & mask, (y_state << 1 | y_old) & mask


def c1_bit(x_state, y_state):
    return (x_state ^ y_state) & 1


def c2_bit(x_state, y_state):
    value = 0
    for tap in C2_X_TAPS:
        value ^= x_state >> tap
    for tap in C2_Y_TAPS:
        value ^= y_state >> tap
    return value & 1


def lfsr_sequence(seed, feedback, length):
    sequence = np.zeros(length, dtype=np.uint8)
    for bit in range(REGISTER_BITS):
        sequence[bit] = seed >> bit & 1

    # 22 new elements a step, since the highest tap below 25 is 3
    block = REGISTER_BITS - max(feedback)
    for start in range(0, length - REGISTER_BITS, block):
        stop = min(start + block, length - REGISTER_BITS)
        value = np.zeros(stop - start, dtype=np.uint8)
        for tap in feedback:
            value ^= sequence[start + tap:stop + tap]
        sequence[start + REGISTER_BITS:stop + REGISTER_BITS] = value
    return sequence


_y_frame = None
_frame_cache = {}


def frame_code_bits(number):
    """c1 and c2 bits over one frame, position 0 to 38,399."""
    global _y_frame
    if number in _frame_cache:
        return _frame_cache[number]
    length = FRAME_CHIPS + REGISTER_BITS
    if _y_frame is None:
        _y_frame = lfsr_sequence(Y_SEED, Y_FEEDBACK, length)
    x = lfsr_sequence(x_seed(number), X_FEEDBACK, length)
    y = _y_frame
    c1 = x[:FRAME_CHIPS] ^ y[:FRAME_CHIPS]
    c2 = np.zeros(FRAME_CHIPS, dtype=np.uint8)
    for tap in C2_X_TAPS:
        c2 ^= x[tap:tap + FRAME_CHIPS]
    for tap in C2_Y_TAPS:
        c2 ^= y[tap:tap + FRAME_CHIPS]
    _frame_cache[number] = (c1, c2)
    return c1, c2


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


def ovsf_code(number, spreading_factor):
    """OVSF chips (+1 or -1) of code number k at spreading factor SF."""
    width = spreading_factor.bit_length() - 1
    assert 1 << width == spreading_factor
    assert 0 <= number < spreading_factor
    return np.array([1 - 2 * parity(number & bit_reverse(p, width))
                     for p in range(spreading_factor)], dtype=np.int64)


def code_signs(number, ovsf_number, spreading_factor, positions):
    """g and v of each chip at the given frame positions (taken mod 38,400)."""
    positions = np.asarray(positions, dtype=np.int64) % FRAME_CHIPS
    c1, c2 = frame_code_bits(number)
    ovsf = ovsf_code(ovsf_number, spreading_factor)
    real_sign = (1 - 2 * c1[positions].astype(np.int64)) * ovsf[positions % spreading_factor]
    alternate = 1 - 2 * (positions & 1)
    quadrature_sign = alternate * (1 - 2 * c2[positions & ~1].astype(np.int64))
    return real_sign, quadrature_sign
