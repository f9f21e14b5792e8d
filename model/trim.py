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
    """Move a whole side back by one code when its sum leaves (32*31, 32*33)."""
    codes = list(codes)
    for side in (0, 1):
        pairs = range(side, PAIRS, 2)
        total = sum(codes[pair] for pair in pairs)
        if total >= 32 * 33:
            for pair in pairs:
                codes[pair] = max(codes[pair] - 1, 0)
        elif total <= 32 * 31:
            for pair in pairs:
                codes[pair] = min(codes[pair] + 1, CODE_MAX)
    return codes
