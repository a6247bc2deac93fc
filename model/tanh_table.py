import math
from decimal import Decimal, ROUND_HALF_UP

TANH_ENTRIES = 256
TANH_SCALE = 127
TANH_INPUT_UNIT = 32


def tanh_entry(t):
    """T[t] = round(127 tanh(t / 32)), halves rounded away from zero."""
    value = Decimal(TANH_SCALE * math.tanh(t / TANH_INPUT_UNIT))
    return int(value.quantize(Decimal(1), rounding=ROUND_HALF_UP))


TANH_TABLE = tuple(tanh_entry(t) for t in range(TANH_ENTRIES))
