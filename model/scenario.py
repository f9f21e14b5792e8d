# Scenario files and stimulus

import json
from pathlib import Path

import numpy as np

from .constants import PAIRS, SAMPLE_BITS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def load(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def skews_of(scenario):
    skews = [0] * PAIRS
    for pair, skew in scenario["core"]["skew"].items():
        skews[int(pair)] = skew
    return skews


class Lcg32:
    """32-bit linear congruential generator; each sample is its top 12 bits."""

    def __init__(self, seed, multiplier=1664525, increment=1013904223, shift=20):
        self.state = seed & 0xFFFFFFFF
        self.multiplier = multiplier
        self.increment = increment
        self.shift = shift

    def next_sample(self):
        self.state = (self.state * self.multiplier + self.increment) & 0xFFFFFFFF
        return (self.state >> self.shift) & ((1 << SAMPLE_BITS) - 1)


class SampleStream:
    """Samples by absolute index, generated on demand."""

    def __init__(self, stimulus):
        if stimulus["generator"] != "lcg32":
            raise ValueError(f"unknown stimulus generator {stimulus['generator']}")
        self.generator = Lcg32(stimulus["seed"], stimulus["multiplier"], stimulus["increment"],
                               stimulus["shift"])
        self.samples = np.zeros(0, dtype=np.int64)

    def extend(self, count):
        if count <= len(self.samples):
            return
        block = [self.generator.next_sample() for _ in range(count - len(self.samples))]
        self.samples = np.concatenate([self.samples, np.array(block, dtype=np.int64)])

    def __getitem__(self, indices):
        indices = np.asarray(indices)
        self.extend(int(indices.max()) + 1)
        return self.samples[indices]
