# Replica remapper on the delayed reference

import numpy as np

from .constants import BINARY_CELLS, BINARY_PAIR_A, PAIRS, SAMPLES_PER_WORD
from .remap import pair_signs, switching_sign, unpack_word

# Levels at which the binary pairs' sign is taken: two levels, like every thermometer pair.
BINARY_GATE_LEVELS = (15, 16)


def observed_positions(phase):
    return (phase, phase + 4)


def reference_samples(current, previous, offset, phase):
    """The two reference samples matching the observed positions, with their own port positions.

    Position q is taken j samples back in the stream made of the previous word followed by the
    current one, so its port position, which sets the switching pair, is (q - j) mod 8.
    """
    stream = unpack_word(previous) + unpack_word(current)
    picked = []
    for position in observed_positions(phase):
        index = SAMPLES_PER_WORD + position - offset
        picked.append((stream[index], index % SAMPLES_PER_WORD))
    return picked


def edge_sign(pair, position, sample):
    """Switching sign of a pair, kept only where its cell sits at the edge of the thermometer code.

    A thermometer pair counts +1 when its cell is the highest cell on and -1 when it is the lowest
    cell off. The binary pairs count only at levels 15 and 16, so that every pair sees the same
    share of samples and one threshold fits all. The plain switching signs of the 31 thermometer
    cells are strongly correlated for any signal, and a sign-sign loop on them moves most pairs
    together. With the edge sign, each pair's sum depends on its own error alone.
    """
    level = sample >> 7
    if pair >= BINARY_PAIR_A:
        if level not in BINARY_GATE_LEVELS:
            return 0
        return switching_sign(pair, position, sample)
    cell = pair >> 1
    if (pair & 1) != (position & 1):
        return 0
    if level == cell + 1:
        return 1
    if level == cell:
        return -1
    return 0


def edge_signs(samples, positions):
    """Vector form of edge_sign: rows are samples, columns the 64 pairs."""
    samples = np.asarray(samples, dtype=np.int64)
    positions = np.asarray(positions, dtype=np.int64)
    pair = np.arange(PAIRS)
    level = (samples >> 7)[:, None]
    cell = (pair >> 1)[None, :]
    thermometer = np.where(level == cell + 1, 1, np.where(level == cell, -1, 0))
    binary_on = ((samples >> (BINARY_CELLS - 1)) & 1)[:, None]
    gate = np.isin(level, BINARY_GATE_LEVELS)
    binary = np.where(gate, np.where(binary_on == 1, 1, -1), 0)
    sign = np.where(pair[None, :] >= BINARY_PAIR_A, binary, thermometer)
    match = (pair[None, :] & 1) == (positions[:, None] & 1)
    return np.where(match, sign, 0).astype(np.int64)


REGRESSORS = {"edge": edge_signs, "switching": pair_signs}


def reference_signs(picked, regressor="edge"):
    function = edge_sign if regressor == "edge" else switching_sign
    return [[function(pair, position, sample) for pair in range(PAIRS)] for sample, position in picked]


class Replica:
    """Keeps the previous reference word so that an offset j reaches back across a word edge."""

    def __init__(self, regressor="edge"):
        self.previous = 0
        self.regressor = regressor

    def clock(self, current, offset, phase):
        picked = reference_samples(current, self.previous, offset, phase)
        self.previous = current
        return picked, reference_signs(picked, self.regressor)
