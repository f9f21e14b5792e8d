# Remap and quad-switching encode

import numpy as np

from .constants import (BINARY_CELLS, BINARY_PAIR_A, BITS_PER_SAMPLE, CELLS, MID_SCALE, PAIRS,
                        SAMPLE_BITS, SAMPLES_PER_WORD, THERMOMETER_CELLS)

SAMPLE_MASK = (1 << SAMPLE_BITS) - 1


def pack_word(samples):
    word = 0
    for position, sample in enumerate(samples):
        word |= (sample & SAMPLE_MASK) << (SAMPLE_BITS * position)
    return word


def unpack_word(word):
    return [(word >> (SAMPLE_BITS * position)) & SAMPLE_MASK for position in range(SAMPLES_PER_WORD)]


def cell_bits(sample):
    """On bits of the 31 thermometer cells and 7 binary cells, cell order."""
    level = sample >> 7
    thermometer = [1 if level > cell else 0 for cell in range(THERMOMETER_CELLS)]
    binary = [(sample >> bit) & 1 for bit in range(BINARY_CELLS)]
    return thermometer + binary


def encode_sample(sample, position):
    """The 76 port bits of one sample: bit 2c is pair A of cell c, bit 2c+1 pair B."""
    bits = 0
    odd = position & 1
    for cell, on in enumerate(cell_bits(sample)):
        side_a = on ^ odd
        bits |= side_a << (2 * cell)
        bits |= (side_a ^ 1) << (2 * cell + 1)
    return bits


def encode_word(word):
    port = 0
    for position, sample in enumerate(unpack_word(word)):
        port |= encode_sample(sample, position) << (BITS_PER_SAMPLE * position)
    return port


def idle_word():
    return encode_word(pack_word([MID_SCALE] * SAMPLES_PER_WORD))


def decode_port(port):
    """Sample values and the 64 pair signs of each position, read back from the port bits."""
    samples = []
    signs = []
    for position in range(SAMPLES_PER_WORD):
        field = port >> (BITS_PER_SAMPLE * position)
        odd = position & 1
        side_a = [(field >> (2 * cell)) & 1 for cell in range(CELLS)]
        side_b = [(field >> (2 * cell + 1)) & 1 for cell in range(CELLS)]
        if any(a == b for a, b in zip(side_a, side_b)):
            raise ValueError(f"position {position}: a cell has both or neither pair switching")
        on = [a ^ odd for a in side_a]
        level = sum(on[:THERMOMETER_CELLS])
        if on[:THERMOMETER_CELLS] != [1] * level + [0] * (THERMOMETER_CELLS - level):
            raise ValueError(f"position {position}: thermometer cells not contiguous")
        binary = sum(bit << index for index, bit in enumerate(on[THERMOMETER_CELLS:]))
        samples.append(128 * level + binary)

        # sign of each learned pair as the core fires it
        fired = side_b if odd else side_a
        row = []
        for pair in range(PAIRS):
            cell = CELLS - 1 if pair >= BINARY_PAIR_A else pair >> 1
            if (pair & 1) != odd:
                row.append(0)
            else:
                row.append(1 if fired[cell] else -1)
        signs.append(row)
    return samples, signs


def switching_sign(pair, position, sample):
    if (pair & 1) != (position & 1):
        return 0
    if pair >= BINARY_PAIR_A:
        on = (sample >> (BINARY_CELLS - 1)) & 1
    else:
        on = 1 if (sample >> 7) > (pair >> 1) else 0
    return 1 if on else -1


def pair_signs(samples, positions):
    """Vector form of switching_sign: rows are samples, columns the 64 pairs."""
    samples = np.asarray(samples, dtype=np.int64)
    positions = np.asarray(positions, dtype=np.int64)
    pair = np.arange(PAIRS)
    level = (samples >> 7)[:, None]
    thermometer_on = level > (pair >> 1)[None, :]
    binary_on = ((samples >> (BINARY_CELLS - 1)) & 1)[:, None].astype(bool)
    on = np.where(pair[None, :] >= BINARY_PAIR_A, binary_on, thermometer_on)
    sign = np.where(on, 1, -1)
    match = (pair[None, :] & 1) == (positions[:, None] & 1)
    return np.where(match, sign, 0).astype(np.int64)

