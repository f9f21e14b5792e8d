# Long-term store and sign-sign update

from .constants import PAIRS, PHASES, STORE_COUNT_MAX, STORE_SUM_BITS, STORE_WORDS

SUM_MASK = (1 << STORE_SUM_BITS) - 1


def store_address(pair, phase):
    return pair * PHASES + phase


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class LongTermStore:
    """256 words of {count[15:0], sum[47:0]} and the cleared flags beside them."""

    def __init__(self):
        self.words = [0] * STORE_WORDS
        self.cleared = [True] * STORE_WORDS

    def merge(self, pair, phase, value):
        address = store_address(pair, phase)
        if self.cleared[address]:
            self.words[address] = (1 << STORE_SUM_BITS) | (value & SUM_MASK)
            self.cleared[address] = False
            return
        word = self.words[address]
        total = (word + value) & SUM_MASK
        count = min((word >> STORE_SUM_BITS) + 1, STORE_COUNT_MAX)
        self.words[address] = (count << STORE_SUM_BITS) | total

    def read(self, address):
        """A store read by packet: a cleared word answers zero."""
        return 0 if self.cleared[address] else self.words[address]

    def sum(self, address):
        return to_signed(self.read(address), STORE_SUM_BITS)

    def count(self, address):
        return self.read(address) >> STORE_SUM_BITS

    def take(self, address):
        """Update read: the flag is set in the same cycle, whatever the threshold result."""
        value = self.sum(address)
        self.cleared[address] = True
        return value


def step_direction(total, threshold, polarity):
    """+1 up, -1 down, 0 no step."""
    if abs(total) <= threshold * 256:
        return 0
    direction = 1 if total > 0 else -1
    return direction if polarity else -direction


def run_update(store, threshold, polarity):
    """Read every pair's four words; return the trim steps as (pair, direction) and the totals."""
    steps = []
    totals = []
    for pair in range(PAIRS):
        total = sum(store.take(store_address(pair, phase)) for phase in range(PHASES))
        totals.append(total)
        direction = step_direction(total, threshold, polarity)
        if direction:
            steps.append((pair, direction))
    return steps, totals
