# Correlation bank and window sequence

import numpy as np

from .constants import ACCUMULATOR_BITS, PAIRS, PHASES

ACCUMULATOR_MAX = (1 << (ACCUMULATOR_BITS - 1)) - 1
ACCUMULATOR_MIN = -(1 << (ACCUMULATOR_BITS - 1))
ACCUMULATOR_COUNTS = (32, 64)


def check_accumulator_count(num_acc):
    if num_acc not in ACCUMULATOR_COUNTS:
        raise ValueError(f"NUM_ACC must be 32 or 64, not {num_acc}")


def windows_per_sweep(num_acc):
    check_accumulator_count(num_acc)
    return PHASES


def window_side(phase, offset):
    """Parity of the port positions p - j and p + 4 - j, the only side whose pairs switch."""
    return (phase - offset) & 1


def window_schedule(window_index, offset):
    """Phase and active side of window w of a sweep: one window per phase."""
    phase = window_index % PHASES
    return phase, window_side(phase, offset)


def accumulator_pair(accumulator, num_acc, side):
    """pair(k) = k with 64 accumulators, 2k + side with 32."""
    stride = PAIRS // num_acc
    return stride * accumulator + (stride - 1) * side


def accumulator_pairs(num_acc, side):
    return np.array([accumulator_pair(k, num_acc, side) for k in range(num_acc)], dtype=np.int64)


def accumulate(value, increment):
    return max(ACCUMULATOR_MIN, min(ACCUMULATOR_MAX, value + increment))


class CorrelationBank:
    def __init__(self, num_acc):
        check_accumulator_count(num_acc)
        self.num_acc = num_acc
        self.values = [0] * num_acc

    def add(self, side, residuals, signs):
        """residuals: the two r values; signs: the two 64-entry sign rows of their samples."""
        for accumulator in range(self.num_acc):
            pair = accumulator_pair(accumulator, self.num_acc, side)
            increment = residuals[0] * signs[0][pair] + residuals[1] * signs[1][pair]
            self.values[accumulator] = accumulate(self.values[accumulator], increment)


def dump_word(accumulator, num_acc, phase, side, sweep_end, window_number, value):
    """rsp_data[39:0] of one dump word."""
    last = 1 if accumulator == num_acc - 1 else 0
    pair = accumulator_pair(accumulator, num_acc, side)
    word = last << 38
    word |= (phase & 3) << 36
    word |= pair << 30
    word |= (sweep_end & 1) << 29
    word |= (window_number & 31) << 24
    word |= value & 0xFFFFFF
    return word


def parse_dump_word(word):
    value = word & 0xFFFFFF
    if value & 0x800000:
        value -= 1 << 24
    return {
        "register": (word >> 39) & 1,
        "last": (word >> 38) & 1,
        "phase": (word >> 36) & 3,
        "pair": (word >> 30) & 63,
        "sweep_end": (word >> 29) & 1,
        "window_number": (word >> 24) & 31,
        "value": value,
    }


def correlate_window(residuals, signs, side, num_acc):
    """Accumulator values after a window.

    residuals: cycles x 2, signs: cycles x 2 x 64. The running sums are checked against the
    24-bit range, and only a run that leaves it is redone cycle by cycle with saturation.
    """
    pairs = accumulator_pairs(num_acc, side)
    increments = (residuals[:, :, None] * signs[:, :, pairs]).sum(axis=1)
    if len(increments) == 0:
        return [0] * num_acc
    running = np.cumsum(increments, axis=0)
    if running.max() <= ACCUMULATOR_MAX and running.min() >= ACCUMULATOR_MIN:
        return [int(value) for value in running[-1]]
    values = np.zeros(num_acc, dtype=np.int64)
    for row in increments:
        values = np.clip(values + row, ACCUMULATOR_MIN, ACCUMULATOR_MAX)
    return [int(value) for value in values]
