# Closed-loop learning at window level

from dataclasses import dataclass, field

import numpy as np

from .constants import CODE_MID, PAIRS, SAMPLES_PER_WORD
from .correlation import (check_accumulator_count, correlate_window, dump_word, parse_dump_word,
                          window_schedule, windows_per_sweep)
from .dac_core import core_outputs_vector, pair_signs_of_samples, receive_vector
from .replica import REGRESSORS
from .residual import loop_update, residual_vector, side_sums_vector
from .scenario import SampleStream, skews_of
from .store import LongTermStore, run_update
from .trim import LFSR_SEED, dither_bits, lfsr_next, mean_hold, reset_codes, step, trim_fields

# Cycles from a window end to the first trim step of an update (dump drain, crossing, store reads),
# then cycles between steps. Estimates only: the final codes do not depend on them.
UPDATE_DELAY = 160
STEP_SPACING = 4

# Cycles from an obs_phase change at a window start to the first obs word sampled at the new phase,
# beyond the receiver's own phase delay (capture and residual registers).
PHASE_PIPELINE = 2


@dataclass
class WindowResult:
    phase: int
    side: int
    accumulators: list
    sum_r: int
    sum_rs: int
    sum_abs: int


@dataclass
class UpdateRecord:
    update: int
    end_cycle: int
    steps: list
    totals: list
    codes: list
    gain: int
    offset: int


@dataclass
class LearningRun:
    updates: list = field(default_factory=list)
    windows: int = 0
    final_codes: list = None
    final_gain: int = 0
    final_offset: int = 0

    def last_change(self):
        """Number of updates up to and including the last one that moved a code."""
        previous = reset_codes()
        last = 0
        for record in self.updates:
            if record.codes != previous:
                last = record.update
            previous = record.codes
        return last


class CodeTimeline:
    """Trim codes by dclk edge, with the edges at which they change."""

    def __init__(self, codes):
        self.edges = [0]
        self.codes = [list(codes)]

    def set(self, edge, codes):
        self.edges.append(edge)
        self.codes.append(list(codes))

    def current(self):
        return self.codes[-1]

    def rows(self, edges):
        """Code row of each edge in a sorted array of edges."""
        table = np.array(self.codes, dtype=np.int64)
        index = np.searchsorted(np.array(self.edges), edges, side="right") - 1
        return table[index]


class DitherSource:
    def __init__(self, enable):
        self.enable = enable
        self.states = [LFSR_SEED]

    def state(self, edge):
        while len(self.states) <= edge:
            self.states.append(lfsr_next(self.states[-1]))
        return self.states[edge]

    def rows(self, edges):
        self.state(int(np.max(edges)))
        return dither_bits([self.states[edge] for edge in edges], self.enable)


class LearningModel:
    def __init__(self, scenario, update_delay=UPDATE_DELAY, step_spacing=STEP_SPACING,
                 reference_shift=0, hold_mean=True):
        self.scenario = scenario
        self.num_acc = scenario["num_acc"]
        check_accumulator_count(self.num_acc)
        self.window = scenario["window"]
        self.guard = scenario["guard"]
        self.threshold = scenario["threshold"]
        self.sweeps = max(1, scenario["sweeps"])
        self.polarity = scenario["polarity"]
        self.loop_enable = scenario["gain_offset_loop"]
        self.skews = np.array(skews_of(scenario), dtype=np.int64)
        self.sense = scenario["core"]["sense"]
        self.sigma = scenario["core"]["sigma"]
        self.gain_err = scenario["receiver"]["gain_err"]
        self.rx_offset = scenario["receiver"]["offset"]
        self.delay_cycles = scenario["loop_delay"]["cycles"]
        self.delay_samples = scenario["loop_delay"]["samples"]
        # the sample offset j as bring-up finds it
        self.offset_j = self.delay_samples
        self.phase_delay = scenario["phase_delay"]
        self.update_delay = update_delay
        self.step_spacing = step_spacing
        self.reference_shift = reference_shift
        self.hold_mean = hold_mean
        self.regressor = REGRESSORS[scenario.get("regressor", "edge")]

        self.stream = SampleStream(scenario["stimulus"])
        self.dither = DitherSource(scenario["dither"])
        self.timeline = CodeTimeline(reset_codes())
        self.gain = scenario.get("initial_gain", 0)
        self.offset = scenario.get("initial_offset", 0)
        self.store = LongTermStore()
        self.window_index = 0
        self.previous_phase = 0
        self.start = 64

    def observed_indices(self, cycles, phase):
        first = SAMPLES_PER_WORD * (cycles - self.delay_cycles) + phase - self.delay_samples
        return np.stack([first, first + 4], axis=1)

    def run_window(self, cycle):
        phase, side = window_schedule(self.window_index, self.offset_j)
        offsets = np.arange(self.guard, self.window)
        cycles = cycle + offsets

        # receiver phase, late by its own delay after a change
        settled = offsets >= self.phase_delay + PHASE_PIPELINE
        receiver_phase = np.where(settled, phase, self.previous_phase)
        observed = self.observed_indices(cycles, 0) + receiver_phase[:, None]
        referenced = self.observed_indices(cycles, phase) + self.reference_shift

        # core output and receiver
        flat = observed.reshape(-1)
        edges = flat // SAMPLES_PER_WORD
        trims = trim_fields(self.timeline.rows(edges), self.dither.rows(edges))
        errors = self.skews[None, :] + self.sense * (trims - CODE_MID)
        samples = self.stream[flat]
        signs = pair_signs_of_samples(samples, flat)
        outputs = core_outputs_vector(samples, signs, errors, self.sigma)
        obs = receive_vector(outputs, self.gain_err, self.rx_offset).reshape(-1, 2)

        # residual against the replica
        reference = self.stream[referenced.reshape(-1)].reshape(-1, 2)
        residuals = residual_vector(obs, reference, self.gain, self.offset)
        signs = self.regressor(reference.reshape(-1), referenced.reshape(-1) % SAMPLES_PER_WORD)
        values = correlate_window(residuals, signs.reshape(-1, 2, PAIRS), side, self.num_acc)
        sum_r, sum_rs, sum_abs = side_sums_vector(residuals, reference)

        self.previous_phase = phase
        return WindowResult(phase, side, values, sum_r, sum_rs, sum_abs)

    def apply_update(self, end_cycle):
        steps, totals = run_update(self.store, self.threshold, self.polarity)
        codes = self.timeline.current()
        edge = end_cycle + self.update_delay
        for pair, direction in steps:
            codes = step(codes, pair, direction > 0)
            self.timeline.set(edge, codes)
            edge += self.step_spacing
        if self.hold_mean:
            codes = mean_hold(codes)
        self.timeline.set(edge, codes)
        return steps, totals, codes

    def dump(self, window, sweep_end, window_number):
        """Send the snapshot as dump words and merge them; True when the sweep's last word came."""
        finished = False
        for accumulator, value in enumerate(window.accumulators):
            word = dump_word(accumulator, self.num_acc, window.phase, window.side, sweep_end,
                             window_number, value)
            fields = parse_dump_word(word)
            self.store.merge(fields["pair"], fields["phase"], fields["value"])
            finished = bool(fields["last"] and fields["sweep_end"])
        return finished

    def run(self, updates, progress=None):
        result = LearningRun()
        cycle = self.start
        sweep_length = windows_per_sweep(self.num_acc)
        sweeps_done = 0
        while len(result.updates) < updates:
            window = self.run_window(cycle)
            sweep_end = self.window_index == sweep_length - 1
            finished = self.dump(window, sweep_end, result.windows)
            if self.loop_enable:
                self.gain, self.offset = loop_update(self.gain, self.offset, window.sum_r, window.sum_rs)
            cycle += self.window
            result.windows += 1
            self.window_index = (self.window_index + 1) % sweep_length
            if not finished:
                continue
            sweeps_done += 1
            if sweeps_done % self.sweeps:
                continue
            steps, totals, codes = self.apply_update(cycle)
            record = UpdateRecord(len(result.updates) + 1, cycle, steps, totals, codes,
                                  self.gain, self.offset)
            result.updates.append(record)
            if progress:
                progress(record)
        result.final_codes = self.timeline.current()
        result.final_gain = self.gain
        result.final_offset = self.offset
        return result
