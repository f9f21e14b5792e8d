# Trim codes, dither and trim port

import numpy as np

from .constants import CODE_BITS, CODE_MAX, CODE_MID, PAIRS

LFSR_MASK = (1 << 64) - 1
LFSR_SEED = 1


def lfsr_next(state):
    """x^64 + x^63 + x^61 + x^60 + 1, shifted left, new bit 0 from bits 63, 62, 60, 59."""
    feedback = ((state >> 63) ^ (state >> 62) ^ (state >> 60) ^ (state >> 59)) & 1
    return ((state << 1) | feedback) & LFSR_MASK


def lfsr_states(count, state=LFSR_SEED):
    states = []
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state)
    return states, state


def dither_bits(states, enable):
    """Rows are cycles, columns the 64 pairs."""
    if not enable:
        return np.zeros((len(states), PAIRS), dtype=np.int64)
    words = np.array(states, dtype=np.uint64)[:, None]
    return ((words >> np.arange(PAIRS, dtype=np.uint64)[None, :]) & np.uint64(1)).astype(np.int64)


def trim_fields(codes, dither):
    return np.minimum(np.asarray(codes, dtype=np.int64) + dither, CODE_MAX)


def trim_port(codes, state, enable):
    port = 0
    for pair, code in enumerate(codes):
        dither = (state >> pair) & 1 if enable else 0
        port |= min(code + dither, CODE_MAX) << (CODE_BITS * pair)
    return port


def reset_codes():
    return [CODE_MID] * PAIRS


def step(codes, pair, up):
    codes = list(codes)
    codes[pair] = min(codes[pair] + 1, CODE_MAX) if up else max(codes[pair] - 1, 0)
    return codes


def mean_hold(codes):
    """Move every code back by one when the sum of all 64 leaves (64*31, 64*33)."""
    total = sum(codes)
    if total >= PAIRS * 33:
        return [max(code - 1, 0) for code in codes]
    if total <= PAIRS * 31:
        return [min(code + 1, CODE_MAX) for code in codes]
    return list(codes)
