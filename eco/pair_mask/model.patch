diff -ruN a/model/learning.py b/model/learning.py
--- a/model/learning.py
+++ b/model/learning.py
@@ -11,7 +11,7 @@
 from .replica import REGRESSORS
 from .residual import loop_update, residual_vector, side_sums_vector
 from .scenario import SampleStream, skews_of
-from .store import LongTermStore, run_update
+from .store import LongTermStore, pair_mask, run_update
 from .trim import LFSR_SEED, dither_bits, lfsr_next, mean_hold, reset_codes, step, trim_fields
 
 # Cycles from a window end to the first trim step of an update (dump drain, crossing, store reads),
@@ -23,6 +23,9 @@
 # beyond the receiver's own phase delay (capture and residual registers).
 PHASE_PIPELINE = 2
 
+# STEPS and UPDATES are 16-bit counters that wrap
+STEPS_WRAP = 0xFFFF
+
 
 @dataclass
 class WindowResult:
@@ -43,6 +46,7 @@
     codes: list
     gain: int
     offset: int
+    steps_register: int = 0
 
 
 @dataclass
@@ -52,6 +56,7 @@
     final_codes: list = None
     final_gain: int = 0
     final_offset: int = 0
+    steps_register: int = 0
 
     def last_change(self):
         """Number of updates up to and including the last one that moved a code."""
@@ -134,6 +139,9 @@
         self.gain = scenario.get("initial_gain", 0)
         self.offset = scenario.get("initial_offset", 0)
         self.store = LongTermStore()
+        # PAIR_MASK0 to PAIR_MASK3 (release 1.3), and STEPS, which counts only the steps sent
+        self.pair_mask = pair_mask(scenario.get("pair_mask", [0, 0, 0, 0]))
+        self.steps_register = 0
         self.window_index = 0
         self.previous_phase = 0
         self.start = 64
@@ -173,8 +181,13 @@
         self.previous_phase = phase
         return WindowResult(phase, side, values, sum_r, sum_rs, sum_abs)
 
+    def set_pair_mask(self, registers):
+        """A write of the four mask registers between two updates: it acts on the whole of the next one."""
+        self.pair_mask = pair_mask(registers)
+
     def apply_update(self, end_cycle):
-        steps, totals = run_update(self.store, self.threshold, self.polarity)
+        steps, totals = run_update(self.store, self.threshold, self.polarity, self.pair_mask)
+        self.steps_register = (self.steps_register + len(steps)) & STEPS_WRAP
         codes = self.timeline.current()
         edge = end_cycle + self.update_delay
         for pair, direction in steps:
@@ -218,11 +231,12 @@
                 continue
             steps, totals, codes = self.apply_update(cycle)
             record = UpdateRecord(len(result.updates) + 1, cycle, steps, totals, codes,
-                                  self.gain, self.offset)
+                                  self.gain, self.offset, self.steps_register)
             result.updates.append(record)
             if progress:
                 progress(record)
         result.final_codes = self.timeline.current()
         result.final_gain = self.gain
         result.final_offset = self.offset
+        result.steps_register = self.steps_register
         return result
diff -ruN a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -1,6 +1,7 @@
 # Scenario files and stimulus
 
 import json
+import os
 from pathlib import Path
 
 import numpy as np
@@ -11,8 +12,20 @@
 CASES = ROOT / "tests" / "cases"
 
 
+def cases_folder():
+    """tests/cases beside the model, or, for a copy of the model without them (the ECO's sources under build/,
+    which make runs from their folder), in the nearest folder above the working folder that has them."""
+    if CASES.is_dir():
+        return CASES
+    here = Path(os.environ.get("PWD") or os.getcwd())
+    for folder in (here, *here.parents):
+        if (folder / "tests" / "cases").is_dir():
+            return folder / "tests" / "cases"
+    return CASES
+
+
 def load(name):
-    with open(CASES / name) as handle:
+    with open(cases_folder() / name) as handle:
         return json.load(handle)
 
 
diff -ruN a/model/store.py b/model/store.py
--- a/model/store.py
+++ b/model/store.py
@@ -4,6 +4,12 @@
 
 SUM_MASK = (1 << STORE_SUM_BITS) - 1
 
+# PAIR_MASK0 to PAIR_MASK3, top registers 7 to 10 of a channel (release 1.3)
+PAIR_MASK_REGISTERS = 4
+PAIRS_PER_MASK = 16
+PAIR_MASK_BITS = (1 << PAIRS_PER_MASK) - 1
+ALL_MASKED = (1 << PAIRS) - 1
+
 
 def store_address(pair, phase):
     return pair * PHASES + phase
@@ -57,14 +63,40 @@
     return direction if polarity else -direction
 
 
-def run_update(store, threshold, polarity):
-    """Read every pair's four words; return the trim steps as (pair, direction) and the totals."""
+def pair_mask(registers):
+    """The 64 mask bits of PAIR_MASK0 to PAIR_MASK3: bit b of PAIR_MASKn is pair 16n + b."""
+    if len(registers) != PAIR_MASK_REGISTERS:
+        raise ValueError(f"{PAIR_MASK_REGISTERS} PAIR_MASK registers, not {len(registers)}")
+    mask = 0
+    for index, value in enumerate(registers):
+        mask |= (value & PAIR_MASK_BITS) << (PAIRS_PER_MASK * index)
+    return mask
+
+
+def mask_registers(mask):
+    """PAIR_MASK0 to PAIR_MASK3 for a mask of 64 bits."""
+    return [(mask >> (PAIRS_PER_MASK * index)) & PAIR_MASK_BITS for index in range(PAIR_MASK_REGISTERS)]
+
+
+def is_masked(mask, pair):
+    return (mask >> pair) & 1 == 1
+
+
+def run_update(store, threshold, polarity, mask=0, mask_write=None):
+    """Read every pair's four words; return the trim steps as (pair, direction) and the totals.
+
+    A pair whose mask bit is set gets no step, but its words are read and cleared and its total formed as for any
+    other pair (release 1.3). mask_write = (pair, mask) is a mask write that takes effect during the update, after
+    the lookups of the pairs before that pair: from that pair on, the written mask decides.
+    """
     steps = []
     totals = []
     for pair in range(PAIRS):
         total = sum(store.take(store_address(pair, phase)) for phase in range(PHASES))
         totals.append(total)
+        if mask_write is not None and pair == mask_write[0]:
+            mask = mask_write[1]
         direction = step_direction(total, threshold, polarity)
-        if direction:
+        if direction and not is_masked(mask, pair):
             steps.append((pair, direction))
     return steps, totals
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -16,7 +16,8 @@
 from .replica import Replica
 from .residual import SideSums, abs_sum_register, residual
 from .scenario import load
-from .store import LongTermStore, store_address
+from .store import (ALL_MASKED, LongTermStore, is_masked, mask_registers, pair_mask, run_update,
+                    store_address)
 from .trim import dither_bits, lfsr_states, trim_fields, trim_port
 
 UPDATES = 5
@@ -159,6 +160,44 @@
     assert model_value == reference_value, f"{name}: model {model_value} against reference {reference_value}"
 
 
+def filled_store(generator):
+    """Every word merged with a few window values."""
+    store = LongTermStore()
+    for address in range(PAIRS * PHASES):
+        for _ in range(generator.randrange(1, 4)):
+            store.merge(address // PHASES, address % PHASES, generator.randrange(-3000, 3000))
+    return store
+
+
+def check_masked_update(reference, result, mask, store):
+    """The same totals as without the mask, every word cleared, and exactly the unmasked pairs' steps."""
+    reference_steps, reference_totals = reference
+    steps, totals = result
+    assert totals == reference_totals, "totals differ under the mask"
+    expected = [(pair, direction) for pair, direction in reference_steps if not is_masked(mask, pair)]
+    assert steps == expected, f"steps {steps[:4]} against {expected[:4]}"
+    kept = [address for address in range(PAIRS * PHASES) if store.read(address)]
+    assert not kept, f"{len(kept)} store words not cleared by the update"
+
+
+def check_masked_learning(run, mask, expected):
+    """Masked pairs never step and move only with the mean hold; the others converge; STEPS counts what was sent."""
+    for record in run.updates:
+        stepped = [pair for pair, _ in record.steps if is_masked(mask, pair)]
+        assert not stepped, f"update {record.update}: masked pairs {stepped} stepped"
+    held = {run.final_codes[pair] for pair in range(PAIRS) if is_masked(mask, pair)}
+    assert len(held) == 1, f"masked pairs at codes {sorted(held)}, not together"
+    check_converged([code if not is_masked(mask, pair) else expected[pair]
+                     for pair, code in enumerate(run.final_codes)], expected)
+    sent = sum(len(record.steps) for record in run.updates) & 0xFFFF
+    assert run.steps_register == sent, f"STEPS {run.steps_register} against {sent} steps sent"
+
+
+def check_changes_once(outcomes):
+    changes = sum(1 for first, second in zip(outcomes, outcomes[1:]) if first != second)
+    assert changes == 1, f"outcome changes {changes} times over {len(outcomes)} offsets"
+
+
 # Runs
 
 def run_channel(words, ingress_sysrefs, dac_sysrefs):
@@ -382,6 +421,72 @@
     check_equal("sum after update read", store.sum(store_address(5, 0)), 9)
     say("store merge, count and cleared flag: ok")
 
+    # pair mask registers (release 1.3): bit b of PAIR_MASKn is pair 16n + b
+    registers = [0x8021, 0x0000, 0x0100, 0x4000]
+    mask = pair_mask(registers)
+    check_equal("masked pairs", [pair for pair in range(PAIRS) if is_masked(mask, pair)], [0, 5, 15, 40, 62])
+    check_equal("mask registers", mask_registers(mask), registers)
+    check_equal("all ones", pair_mask([0xFFFF] * 4), ALL_MASKED)
+    try:
+        pair_mask(registers[:3])
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("three PAIR_MASK registers accepted")
+    say("PAIR_MASK0 to PAIR_MASK3 hold pairs 16n to 16n + 15, bit 0 the lowest: ok")
+
+    # a masked update: same reads, totals and cleared words, no step for a masked pair
+    filled = filled_store(random.Random(7))
+    reference = run_update(copy.deepcopy(filled), 1, 0)
+    for trial_mask in (mask, ALL_MASKED):
+        store = copy.deepcopy(filled)
+        result = run_update(store, 1, 0, trial_mask)
+        check_masked_update(reference, result, trial_mask, store)
+    check_equal("steps with every pair masked", result[0], [])
+    expect_failure(check_masked_update, reference, run_update(copy.deepcopy(filled), 1, 0, mask), 0, store)
+    expect_failure(check_masked_update, reference, run_update(copy.deepcopy(filled), 1, 0), mask, store)
+    say(f"masked update: every total formed and every word cleared, the {len(reference[0])} steps less the masked "
+        "pairs', none with all 64 bits set: ok")
+
+    # a mask write during an update: pairs looked up before it keep their outcome, the others take the new bit
+    for target in (0, 10, 63):
+        for before, after in ((0, 1 << target), (1 << target, 0)):
+            base_steps = {pair: direction for pair, direction in run_update(copy.deepcopy(filled), 0, 0)[0]}
+            assert target in base_steps, f"pair {target} does not step"
+            outcomes = []
+            for position in range(PAIRS + 1):
+                steps = dict(run_update(copy.deepcopy(filled), 0, 0, before, (position, after))[0])
+                outcomes.append(target in steps)
+                others = {pair: direction for pair, direction in base_steps.items() if pair != target}
+                check_equal(f"other pairs, write before pair {position}",
+                            {pair: direction for pair, direction in steps.items() if pair != target}, others)
+            check_changes_once(outcomes)
+            check_equal(f"pair {target}: first outcome", outcomes[0], not after)
+            check_equal(f"pair {target}: changes at", outcomes.index(not outcomes[0]), target + 1)
+    expect_failure(check_changes_once, [True, False, True])
+    say("a mask write during an update decides each pair whose lookup follows it, and only the written pair's "
+        "outcome changes, exactly once: ok")
+
+    # learning with some pairs masked, and with all of them
+    masked_case = copy.deepcopy(case)
+    masked_case["pair_mask"] = registers
+    run = learn(masked_case)
+    check_masked_learning(run, mask, expected)
+    expect_failure(check_converged, run.final_codes, expected)
+    expect_failure(check_masked_learning, learn(case), mask, expected)
+    steps_register = run.steps_register
+    model = LearningModel({**case, "pair_mask": [0xFFFF] * 4})
+    model.timeline = CodeTimeline([CODE_MID + 4] * PAIRS)
+    run = model.run(6)
+    assert all(not record.steps for record in run.updates), "a step with every pair masked"
+    check_equal("codes after the mean holds alone", run.final_codes, [CODE_MID] * PAIRS)
+    check_equal("STEPS with every pair masked", run.steps_register, 0)
+    assert all(model.store.cleared), "store words left after an update with every pair masked"
+    say(f"learning with pairs {[pair for pair in range(PAIRS) if is_masked(mask, pair)]} masked: they never step and "
+        f"move only with the mean hold, the others converge, STEPS {steps_register} counts "
+        "only steps sent; with every pair masked no step, the store cleared and codes started 4 high held back "
+        "to 32: ok")
+
     # the plain switching sign as correlation sign
     plain = copy.deepcopy(case)
     plain["regressor"] = "switching"
