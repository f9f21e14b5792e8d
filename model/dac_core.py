# DAC core and observation receiver

import numpy as np

from .constants import CODE_BITS, CODE_MID, FULL_SCALE, GAIN_LSB_SHIFT, MID_SCALE, PAIRS, SAMPLES_PER_WORD
from .remap import decode_port, pair_signs


def trim_from_port(trim_port):
    return [(trim_port >> (CODE_BITS * pair)) & 0x3F for pair in range(PAIRS)]


def pair_errors(trims, skews, sense):
    """e_k = skew_k + sense * (t_k - 32), in LSB."""
    return [skew + sense * (trim - CODE_MID) for trim, skew in zip(trims, skews)]


def core_output(port, trim_port, skews, sense, sigma):
    """Signed output of the eight samples of one dclk edge, timing error included."""
    samples, signs = decode_port(port)
    errors = pair_errors(trim_from_port(trim_port), skews, sense)
    outputs = []
    for sample, row in zip(samples, signs):
        error = sum(sign * pair_error for sign, pair_error in zip(row, errors))
        outputs.append(sample - MID_SCALE + sigma * error)
    return outputs


def receive(output, gain_err, rx_offset):
    """Offset-binary observation of one signed core output sample."""
    value = MID_SCALE + ((output * (1024 + gain_err)) >> GAIN_LSB_SHIFT) + rx_offset
    return max(0, min(FULL_SCALE, value))


def observed_index(edge, position, delay_cycles, delay_samples):
    """Absolute sample index seen at position q of the obs word for dclk edge u."""
    return SAMPLES_PER_WORD * (edge - delay_cycles) + position - delay_samples


class ObservationLoop:
    """Core and receiver in series, driven one dclk edge at a time."""

    def __init__(self, skews, sense=1, sigma=1, gain_err=0, rx_offset=0,
                 delay_cycles=4, delay_samples=3, phase_delay=2, first_edge=0):
        self.skews = list(skews)
        self.sense = sense
        self.sigma = sigma
        self.gain_err = gain_err
        self.rx_offset = rx_offset
        self.delay_cycles = delay_cycles
        self.delay_samples = delay_samples
        self.phase_delay = phase_delay
        self.observations = {}
        self.phases = {}
        self.edge = first_edge

    def clock(self, port, trim_port, obs_phase):
        """Take the port words of this edge and return the 24-bit obs word driven for it."""
        outputs = core_output(port, trim_port, self.skews, self.sense, self.sigma)
        self.observations[self.edge] = [receive(output, self.gain_err, self.rx_offset) for output in outputs]
        self.observations.pop(self.edge - self.delay_cycles - 3, None)
        self.phases[self.edge] = obs_phase
        applied = self.phases.get(self.edge - self.phase_delay, self.phases[min(self.phases)])
        word = 0
        for half, position in enumerate((applied, applied + 4)):
            index = observed_index(self.edge, position, self.delay_cycles, self.delay_samples)
            edge, position_in_word = divmod(index, SAMPLES_PER_WORD)
            observed = self.observations.get(edge, [MID_SCALE] * SAMPLES_PER_WORD)[position_in_word]
            word |= observed << (12 * half)
        self.edge += 1
        return word


def core_outputs_vector(samples, signs, errors, sigma):
    """samples: offset binary, signs: rows of 64, errors: the e_k row of each sample's edge."""
    samples = np.asarray(samples, dtype=np.int64)
    error = np.sum(signs * errors, axis=1)
    return samples - MID_SCALE + sigma * error


def receive_vector(outputs, gain_err, rx_offset):
    value = MID_SCALE + ((outputs * (1024 + gain_err)) >> GAIN_LSB_SHIFT) + rx_offset
    return np.clip(value, 0, FULL_SCALE)


def pair_signs_of_samples(samples, indices):
    return pair_signs(samples, np.asarray(indices) % SAMPLES_PER_WORD)
