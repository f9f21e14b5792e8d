# Residual and gain and offset loops

import numpy as np

from .constants import GAIN_LSB_SHIFT, LOOP_MAX, LOOP_MIN, MID_SCALE, RESIDUAL_MAX, RESIDUAL_MIN

ABS_SUM_MAX = (1 << 23) - 1


def saturate(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def scaled_reference(reference, gain):
    """(1 + g) ref with g in units of 2^-10; Python's >> is the floor shift the RTL uses."""
    return reference + ((gain * reference) >> GAIN_LSB_SHIFT)


def residual(observed, reference, gain, offset):
    """Both samples offset binary; the result is 13-bit signed."""
    value = (observed - MID_SCALE) - (scaled_reference(reference - MID_SCALE, gain) + offset)
    return saturate(value, RESIDUAL_MIN, RESIDUAL_MAX)


def reference_sign(reference):
    return 1 if reference >= MID_SCALE else -1


class SideSums:
    def __init__(self):
        self.clear()

    def clear(self):
        self.sum_r = 0
        self.sum_rs = 0
        self.sum_abs = 0

    def add(self, residual_value, reference):
        self.sum_r += residual_value
        self.sum_rs += residual_value * reference_sign(reference)
        self.sum_abs = min(self.sum_abs + abs(residual_value), ABS_SUM_MAX)


def abs_sum_register(sum_abs):
    return min(sum_abs, ABS_SUM_MAX) >> 7


def loop_update(gain, offset, sum_r, sum_rs):
    """Sign-sign step of the offset and gain loops at a valid window end."""
    offset = saturate(offset + sign(sum_r), LOOP_MIN, LOOP_MAX)
    gain = saturate(gain + sign(sum_rs), LOOP_MIN, LOOP_MAX)
    return gain, offset


def residual_vector(observed, reference, gain, offset):
    """Array form of residual(); numpy's >> on int64 is the same floor shift."""
    reference_signed = reference - MID_SCALE
    scaled = reference_signed + ((gain * reference_signed) >> GAIN_LSB_SHIFT)
    return np.clip((observed - MID_SCALE) - (scaled + offset), RESIDUAL_MIN, RESIDUAL_MAX)


def side_sums_vector(residuals, reference):
    """sum_r, sum_rs and the saturated sum_abs over arrays of residuals and their references."""
    reference_signs = np.where(reference >= MID_SCALE, 1, -1)
    sum_r = int(residuals.sum())
    sum_rs = int((residuals * reference_signs).sum())
    sum_abs = min(int(np.abs(residuals).sum()), ABS_SUM_MAX)
    return sum_r, sum_rs, sum_abs
