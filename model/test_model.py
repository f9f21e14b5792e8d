# Reference model self-test

import copy
import random
from math import gcd

from .align import Channel
from .constants import (BITS_PER_SAMPLE, CELLS, CODE_MID, LATENCY_CYCLES, MID_SCALE, PAIRS, PHASES,
                        SAMPLES_PER_WORD)
from .correlation import (CorrelationBank, accumulator_pair, check_accumulator_count, dump_word,
                          parse_dump_word, window_schedule, windows_per_sweep)
from .dac_core import ObservationLoop, trim_from_port
from .gen_vectors import expected_codes, remap_words
from .learning import PHASE_PIPELINE, CodeTimeline, LearningModel
from .remap import decode_port, encode_word, idle_word, pack_word, switching_sign, unpack_word
from .replica import Replica
from .residual import SideSums, abs_sum_register, residual
from .scenario import load
from .store import LongTermStore, store_address
from .trim import dither_bits, lfsr_states, trim_fields, trim_port

UPDATES = 5


def say(message):
    print(f"test_model: {message}", flush=True)


def expect_failure(check, *arguments):
    """Run a check on a deliberately wrong input; it must raise."""
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed a wrong input")


# Checks

def check_round_trip(word, port):
    try:
        samples, signs = decode_port(port)
    except ValueError as error:
        raise AssertionError(str(error))
    assert samples == unpack_word(word), "decoded samples differ"
    for position, sample in enumerate(samples):
        expected = [switching_sign(pair, position, sample) for pair in range(PAIRS)]
        assert signs[position] == expected, f"pair signs differ at position {position}"


def check_one_event(port):
    for position in range(SAMPLES_PER_WORD):
        field = port >> (BITS_PER_SAMPLE * position)
        for cell in range(CELLS):
            pair_a = (field >> (2 * cell)) & 1
            pair_b = (field >> (2 * cell + 1)) & 1
            assert pair_a + pair_b == 1, f"cell {cell} at position {position}: {pair_a + pair_b} events"


def check_latency(outputs, words, ingress_edge, dac_edge, latency=LATENCY_CYCLES):
    first = dac_edge + latency
    assert all(port == idle_word() for port in outputs[:first]), "port left idle late"
    for offset in range(len(outputs) - first):
        assert outputs[first + offset] == encode_word(words[ingress_edge + offset]), \
            f"word {offset} not at edge {first + offset}"


def check_converged(codes, expected):
    misses = [(pair, codes[pair], expected[pair])
              for pair in range(PAIRS) if abs(codes[pair] - expected[pair]) > 1]
    assert not misses, f"pairs off by more than one code: {misses[:4]}"


def check_side_means(records):
    for record in records:
        for side in (0, 1):
            mean = sum(record.codes[side::2]) / 32
            assert abs(mean - CODE_MID) <= 1, f"update {record.update}: side {side} mean {mean:.3f}"


def check_side_difference(codes, difference):
    mean_a = sum(codes[0::2]) / 32
    mean_b = sum(codes[1::2]) / 32
    assert abs((mean_a - mean_b) - difference) <= 1, f"side difference {mean_a - mean_b:.2f}, expected {difference}"
    assert abs(sum(codes) / PAIRS - CODE_MID) <= 1, f"mean of all codes {sum(codes) / PAIRS:.2f}"


def check_store_filled(store, windows):
    empty = [address for address in range(PAIRS * PHASES) if store.cleared[address]]
    assert not empty, f"{len(empty)} store words never written"
    counts = {store.count(address) for address in range(PAIRS * PHASES)}
    assert counts == {windows}, f"window counts {sorted(counts)}"


def check_store_sides(store, offset, windows):
    """Words of a pair at the phases where its own side switches fill; the others are never merged."""
    for pair in range(PAIRS):
        for phase in range(PHASES):
            address = store_address(pair, phase)
            if (pair & 1) == ((phase - offset) & 1):
                assert store.count(address) == windows, \
                    f"pair {pair} phase {phase}: {store.count(address)} windows, not {windows}"
            else:
                assert store.cleared[address], f"pair {pair} phase {phase}: merged from the idle side"


def check_side_values(values_32, values_64, side):
    """32 accumulators hold the active side's sums of 64; the idle side's sums are zero."""
    for accumulator, value in enumerate(values_32):
        pair = accumulator_pair(accumulator, 32, side)
        assert value == values_64[pair], f"pair {pair}: {value} at 32 against {values_64[pair]} at 64"
    idle = [pair for pair in range(PAIRS) if (pair & 1) != side and values_64[pair]]
    assert not idle, f"idle pairs {idle[:4]} collected data"


def sweep_store(schedule):
    """Merge one sweep given as (phase, pairs) windows, a value of 1 for each pair."""
    store = LongTermStore()
    for phase, pairs in schedule:
        for pair in pairs:
            store.merge(pair, phase, 1)
    return store


def side_schedule(num_acc, offset):
    """Pairs and phase of each window, read back from the dump words."""
    windows = []
    for window in range(windows_per_sweep(num_acc)):
        phase, side = window_schedule(window, offset)
        words = [parse_dump_word(dump_word(k, num_acc, phase, side, 0, window, 1)) for k in range(num_acc)]
        windows.append((words[0]["phase"], [word["pair"] for word in words]))
    return windows


def rotation_schedule(num_acc):
    """The earlier mapping: 64 / gcd(64, N) windows per phase, window w learning (w N + k) mod 64."""
    per_phase = PAIRS // gcd(PAIRS, num_acc)
    windows = []
    for window in range(PHASES * per_phase):
        base = ((window % per_phase) * num_acc) % PAIRS
        windows.append((window // per_phase, [(base + k) % PAIRS for k in range(num_acc)]))
    return windows


def check_alignment_minimum(abs_sums):
    matched = abs_sums[0]
    others = {shift: value for shift, value in abs_sums.items() if shift}
    assert all(value > matched for value in others.values()), f"ABS_SUM {matched} not below {others}"


def check_trim_port(codes, state, port):
    fields = trim_from_port(port)
    dither = dither_bits([state], 1)[0]
    expected = [int(value) for value in trim_fields(codes, dither)]
    assert fields == expected, "trim port fields differ from min(code + dither, 63)"


def check_equal(name, model_value, reference_value):
    assert model_value == reference_value, f"{name}: model {model_value} against reference {reference_value}"


# Runs

def run_channel(words, ingress_sysrefs, dac_sysrefs):
    channel = Channel()
    outputs = []
    for edge, word in enumerate(words):
        outputs.append(channel.clock(word, edge in ingress_sysrefs, edge in dac_sysrefs))
    return outputs, channel


def learn(case, updates=UPDATES, **options):
    return LearningModel(case, **options).run(updates)


def scalar_window(model, cycle, gain):
    """One window, cycle by cycle, through the port words, the core, the receiver and the replica."""
    phase, side = window_schedule(model.window_index, model.offset_j)
    codes = model.timeline.current()
    first = cycle - model.delay_cycles - 4
    loop = ObservationLoop(model.skews, model.sense, model.sigma, model.gain_err, model.rx_offset,
                           model.delay_cycles, model.delay_samples, model.phase_delay, first)
    replica = Replica()
    bank = CorrelationBank(model.num_acc)
    sums = SideSums()

    def word_at(edge):
        return pack_word([int(sample) for sample in model.stream[range(8 * edge, 8 * edge + 8)]])

    for edge in range(first, cycle + model.window):
        state = model.dither.state(edge)
        obs_phase = phase if edge - PHASE_PIPELINE >= cycle else model.previous_phase
        trims = trim_port(codes, state, model.dither.enable)
        obs_word = loop.clock(encode_word(word_at(edge)), trims, obs_phase)
        picked, signs = replica.clock(word_at(edge - model.delay_cycles), model.delay_samples, phase)
        if edge < cycle + model.guard:
            continue
        observed = (obs_word & 0xFFF, obs_word >> 12)
        residuals = [residual(observed[half], picked[half][0], gain, model.offset) for half in (0, 1)]
        bank.add(side, residuals, signs)
        for half in (0, 1):
            sums.add(residuals[half], picked[half][0])
    return bank.values, (sums.sum_r, sums.sum_rs, sums.sum_abs)


def plain_case(case):
    """The scenario without skews."""
    trial = copy.deepcopy(case)
    trial["core"]["skew"] = {}
    return trial


def window_model(case, window_index):
    model = LearningModel(case)
    generator = random.Random(5)
    model.timeline = CodeTimeline([generator.randrange(24, 41) for _ in range(PAIRS)])
    model.gain = 5
    model.offset = -2
    model.window_index = window_index
    model.previous_phase = window_schedule(window_index - 1, model.offset_j)[0]
    return model


def main():
    case = load("learn.json")
    expected = expected_codes(case)
    generator = random.Random(11)

    # encode and decode
    words = remap_words(load("remap.json"))
    for word in words:
        port = encode_word(word)
        check_round_trip(word, port)
        check_one_event(port)
    port = encode_word(words[-1])
    expect_failure(check_round_trip, words[-1], port ^ (3 << (BITS_PER_SAMPLE * 3 + 2 * 20)))
    expect_failure(check_one_event, port | (3 << (2 * 7)))
    check_one_event(idle_word())
    assert unpack_word(pack_word([MID_SCALE] * 8)) == [MID_SCALE] * 8
    say(f"round trip and one event per cell on {len(words)} words: ok")

    # latency and sysref rules
    words = [pack_word([generator.randrange(4096) for _ in range(8)]) for _ in range(80)]
    outputs, channel = run_channel(words, {10}, {12})
    check_latency(outputs, words, 10, 12)
    expect_failure(check_latency, outputs, words, 10, 12, 8)
    outputs, channel = run_channel(words, {10, 26}, {12, 28})
    check_latency(outputs, words, 10, 12)
    flagged = channel.write_side.error or channel.read_side.align_error
    assert not flagged, "sysref 16 cycles later flagged"
    outputs, channel = run_channel(words, {10, 23}, {12, 25})
    check_latency(outputs, words, 10, 12)
    assert channel.write_side.error and channel.read_side.align_error, "sysref 13 cycles later not flagged"
    say("latency 9, second sysref at 16 kept, at 13 flagged: ok")

    # trim port and dither
    states, _ = lfsr_states(300)
    codes = [generator.choice((0, 31, 32, 62, 63)) for _ in range(PAIRS)]
    for state in states[200:]:
        check_trim_port(codes, state, trim_port(codes, state, 1))
    assert all((states[cycle] >> pair) & 1 == (states[cycle - pair] & 1)
               for cycle in range(64, 300) for pair in range(PAIRS)), "LFSR does not shift left"
    expect_failure(check_trim_port, codes, states[250], trim_port(codes, states[251], 1))
    say("trim port is min(code + dither, 63) with the LFSR shifting left: ok")

    # window arithmetic against the cycle-by-cycle path
    window_case = copy.deepcopy(case)
    window_case.update({"num_acc": 32, "guard": 2, "dither": 1})
    window_case["receiver"] = {"gain_err": 7, "offset": -3}
    for window_index in (2, 3):
        model = window_model(window_case, window_index)
        reference_values, reference_sums = scalar_window(model, 4096, model.gain)
        result = model.run_window(4096)
        check_equal("accumulators", result.accumulators, reference_values)
        check_equal("side sums", (result.sum_r, result.sum_rs, result.sum_abs), reference_sums)
    model = window_model(window_case, 3)
    wrong_values, _ = scalar_window(model, 4096, model.gain + 1)
    expect_failure(check_equal, "accumulators", result.accumulators, wrong_values)
    say("window model equals the cycle-by-cycle path (phase change, both sides, guard 2, dither): ok")

    # 32 accumulators against 64 on the same windows
    for window_index in (2, 3):
        values = {}
        for num_acc in (32, 64):
            trial = copy.deepcopy(window_case)
            trial["num_acc"] = num_acc
            values[num_acc] = window_model(trial, window_index).run_window(4096).accumulators
        side = window_schedule(window_index, window_case["loop_delay"]["samples"])[1]
        check_side_values(values[32], values[64], side)
    expect_failure(check_side_values, values[32], values[64], 1 - side)
    say("32 accumulators hold exactly the active side's sums of 64, and the idle side's are zero: ok")

    # ABS_SUM over reference alignments, in samples
    abs_sums = {}
    for shift in (-9, -8, -1, 0, 1, 3, 8):
        model = LearningModel(case, reference_shift=shift)
        abs_sums[shift] = abs_sum_register(model.run_window(4096).sum_abs)
    check_alignment_minimum(abs_sums)
    expect_failure(check_alignment_minimum, {**abs_sums, 1: abs_sums[0]})
    say(f"ABS_SUM smallest at the matched D and j ({abs_sums[0]} against {min(abs_sums[1], abs_sums[-1])} "
        "one sample off): ok")

    # learning run of the scenario
    run = learn(case)
    check_converged(run.final_codes, expected)
    broken = list(expected)
    broken[5] += 2
    expect_failure(check_converged, run.final_codes, broken)
    assert run.last_change() < UPDATES, "codes still moving"
    for delay in (0, 1000):
        check_equal(f"final codes with trim steps {delay} cycles late",
                    learn(case, update_delay=delay).final_codes, run.final_codes)
    check_equal("final codes with 64 accumulators", learn({**case, "num_acc": 64}).final_codes, run.final_codes)
    say(f"learn.json converges to 32 - sense*skew in {run.last_change()} updates, "
        "whatever the step delay, and alike with 64 accumulators: ok")

    # polarity
    for sense, sigma in ((1, 1), (-1, 1), (1, -1), (-1, -1)):
        for polarity in (0, 1):
            trial = copy.deepcopy(case)
            trial["core"].update({"sense": sense, "sigma": sigma})
            trial["polarity"] = polarity
            codes = learn(trial).final_codes
            if polarity == (0 if sense * sigma == 1 else 1):
                check_converged(codes, expected_codes(trial))
            else:
                expect_failure(check_converged, codes, expected_codes(trial))
    say("each polarity converges only when it matches sense * sigma: ok")

    # gain step and mean hold
    step_case = plain_case(case)
    step_case["receiver"]["gain_err"] = 31
    run = learn(step_case, 8)
    check_side_means(run.updates)
    for hold in (True, False):
        model = LearningModel(plain_case(case), hold_mean=hold)
        model.timeline = CodeTimeline([CODE_MID + 4] * PAIRS)
        final = model.run(8).updates[-1:]
        if hold:
            check_side_means(final)
        else:
            expect_failure(check_side_means, final)
    say("receiver gain 3% high: each side's mean within one code of 32; "
        "codes started 4 high return only with the hold: ok")

    # a delay common to every pair of one side is trimmed, not undone by the mean hold
    side_case = copy.deepcopy(plain_case(case))
    side_case["core"]["skew"] = {str(pair): 2 for pair in range(0, PAIRS, 2)}
    run = learn(side_case, 8)
    codes = run.final_codes
    check_side_difference(codes, -2 * side_case["core"]["sense"])
    expect_failure(check_side_difference, [CODE_MID] * PAIRS, -2 * side_case["core"]["sense"])
    say(f"skew +2 on every A pair: A codes {sum(codes[0::2]) / 32:.2f}, B codes {sum(codes[1::2]) / 32:.2f}, "
        "the difference is trimmed and the mean of all 64 held: ok")

    # store words filled by one sweep
    offset = case["loop_delay"]["samples"]
    for trial_offset in (offset, offset + 1):
        check_store_sides(sweep_store(side_schedule(32, trial_offset)), trial_offset, 1)
        check_store_filled(sweep_store(side_schedule(64, trial_offset)), 1)
    expect_failure(check_store_sides, sweep_store(rotation_schedule(32)), offset, 1)
    blind = [(phase, [2 * k for k in range(32)]) for phase in range(PHASES)]
    expect_failure(check_store_sides, sweep_store(blind), offset, 1)
    for num_acc in (0, 40, 48, 76):
        try:
            check_accumulator_count(num_acc)
        except ValueError:
            continue
        raise AssertionError(f"NUM_ACC {num_acc} accepted")
    say("NUM_ACC 32: one sweep of 4 windows fills the 128 words of each pair's own parity and never "
        "merges the others; 64 fills all 256; the rotation and a side-blind mapping fail; "
        "40, 48 and 76 are refused: ok")

    # store flags
    store = LongTermStore()
    store.merge(5, 0, -7)
    store.merge(5, 0, 3)
    check_equal("sum", store.sum(store_address(5, 0)), -4)
    check_equal("count", store.count(store_address(5, 0)), 2)
    store.take(store_address(5, 0))
    store.merge(5, 0, 9)
    check_equal("sum after update read", store.sum(store_address(5, 0)), 9)
    say("store merge, count and cleared flag: ok")

    # the plain switching sign as correlation sign
    plain = copy.deepcopy(case)
    plain["regressor"] = "switching"
    expect_failure(check_converged, learn(plain).final_codes, expected)
    say("plain switching sign fails to converge, as expected: ok")

    say("all checks passed")


if __name__ == "__main__":
    main()
