diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import argparse
 import math
 import random
 import sys
@@ -6,7 +7,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from icc_model import C_LIMIT, Canceller, Notch, sat  # noqa: E402
+from icc_model import C_LIMIT, UPDATE_START_ALONE, UPDATE_START_SAMPLES, Canceller, Notch, sat  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / 'tests' / 'cases'
@@ -36,9 +37,10 @@
 
 # Event kinds. Writes and checks come before a sample. A placed coefficient write is made at a
 # random cycle of one stratum of the schedule from a boundary, a reload as soon as PRED_ACTIVE
-# reads zero, racing reads until a given sample, and a saturation read in each frame with one
-# saturated residual.
-WRITE, CHECK, STREAM_COEF, RELOAD, RACING, SAT_FRAME = 0, 1, 2, 3, 4, 5
+# reads zero, racing reads until a given sample, a saturation read in each frame with one
+# saturated residual, and a CTRL write that the register file takes a given number of cycles before
+# an update starts.
+WRITE, CHECK, STREAM_COEF, RELOAD, RACING, SAT_FRAME, START_WRITE = 0, 1, 2, 3, 4, 5, 6
 
 # A notch write placed a given number of clk edges from a sample's acceptance, and a coefficient read
 # with the input stopped in a multiply pass.
@@ -48,6 +50,8 @@
 # j's update, the last two before frame j + 1's multiply pass
 STRATA = ('in the multiply pass', 'between the multiply pass and the update', 'in the update', 'after the update')
 
+STATUS_SKIP = 1 << 11
+
 
 def ctrl(pred_en, mu, delay, elimit=0xFF):
     return (elimit << 24) | ((delay - 1) << 8) | (mu << 4) | pred_en
@@ -159,11 +163,12 @@
 
 
 class TracedCanceller(Canceller):
-    def __init__(self, bins=()):
-        super().__init__(SECTIONS)
+    def __init__(self, bins=(), revision='A0'):
+        super().__init__(SECTIONS, revision)
         self.notches = [TracedNotch() for _ in range(SECTIONS)]
         self.bins = bins
         self.snapshots = []
+        self.updates = []
         self.snap()
 
     def snap(self):
@@ -176,16 +181,19 @@
             self.snap()
 
     def frame(self, *args):
+        before = list(self.coef)
         errors = super().frame(*args)
+        self.updates.append((before, list(self.coef)))
         self.snap()
         return errors
 
 
 class Case:
-    def __init__(self, name, samples, frames_wanted):
+    def __init__(self, name, samples, frames_wanted, revision='A0'):
         assert len(samples) == FRAME * frames_wanted
         assert all(-8192 <= s <= 8191 for s in samples)
         self.name = name
+        self.revision = revision
         self.samples = samples
         self.events = []
         self.model_events = []
@@ -203,6 +211,17 @@
         if name in ('CTRL', 'NOTCH_CTRL') or name.startswith('NOTCH_C'):
             self.model_events.append((index, name, value))
 
+    def start_write(self, k, cycles, value, delay):
+        """CTRL write taken cycles before frame k's update starts, placed by the testbench from the
+        offset of the SKIP sweep. The model counts writes before sample S for the update, and the
+        write falls between samples S and S + 1, so it goes in before sample S - 1 where it applies
+        and before sample S where it does not."""
+        start = FRAME * (k + 1) - delay + UPDATE_START_SAMPLES
+        index = start - 1 if cycles >= 2 else start
+        self.events.append((FRAME * (k + 1) + 8, cycles, START_WRITE, ADDRESS['CTRL'], word(value, 32), 0))
+        self.model_events.append((index, 'CTRL', value))
+        return index
+
     def check(self, index, name, value, mask=0xFFFFFFFF):
         self.events.append((index, 0, CHECK, ADDRESS[name], word(value, 32) & mask, mask))
 
@@ -246,7 +265,7 @@
             if index and address in (ADDRESS['CTRL'],):
                 assert 8 <= index % FRAME <= 100, 'a CTRL write must stay clear of frame boundaries'
         # the frame schedule comes from a first run, which coefficient writes cannot change
-        self.model = TracedCanceller()
+        self.model = TracedCanceller(revision=self.revision)
         self.model.run(self.samples, self.model_events)
         last_frame = len(self.model.frames) - 1
 
@@ -277,7 +296,7 @@
                 self.frame_events.append((frame, 'COEF', (bin_index, real, imag)))
             self.reload_frames.append(frame)
 
-        self.model = TracedCanceller(self.bins)
+        self.model = TracedCanceller(self.bins, self.revision)
         self.residuals = self.model.run(self.samples, self.model_events, self.frame_events)
         assert len(self.model.energies) == len(self.samples) // FRAME
         # frame k's residual pass runs at the boundary of frame k + 1
@@ -286,7 +305,7 @@
 
     def misplaced(self, frame_events):
         """Residuals that change when the coefficient writes land as frame_events give."""
-        probe = TracedCanceller()
+        probe = TracedCanceller(revision=self.revision)
         residuals = probe.run(self.samples, self.model_events, frame_events)
         return sum(a != b for a, b in zip(residuals, self.residuals))
 
@@ -777,6 +796,131 @@
     return case
 
 
+class StartLateCanceller(Canceller):
+    """ELIMIT taken 40 samples after the update starts, as the later bins of a bin-by-bin comparison see it."""
+
+    def update_start(self, k):
+        return super().update_start(k) + 40
+
+
+class FrameTimeCanceller(Canceller):
+    """ELIMIT taken as it stands at the end of the frame, ignoring writes before the update starts."""
+
+    def limit_at(self, index):
+        return self.regs.elimit
+
+
+def elimit():
+    rng = random.Random(1001)
+    frames = 36
+    count = frames * FRAME
+    data, interference = channel(rng, count)
+    signal = add(data, interference)
+
+    # engine transients: bursts of full-band noise in single frames, then a long one from frame 16
+    noise = random.Random(1002)
+    bursts = {3: 3000, 5: 7000, 7: 5000, 9: 7000, 11: 7000, 12: 7000}
+    for frame, amplitude in bursts.items():
+        for n in range(frame * FRAME + 20, frame * FRAME + 100):
+            signal[n] += noise.choice((-1, 1)) * amplitude
+    transient = 16
+    for n in range(transient * FRAME, count):
+        signal[n] += noise.gauss(0, 3000)
+
+    case = Case('elimit', adc(signal), frames, 'B0')
+    limit, open_limit, transient_limit, delay, mu = 5, 0xFF, 1, 6, 2
+    case.write(0, 'NOTCH_C0', centre(AM_HZ))
+    case.write(0, 'NOTCH_C1', centre(FM_HZ))
+    case.write(0, 'NOTCH_C2', centre(SWEEP_HZ))
+    case.write(0, 'NOTCH_CTRL', notch_ctrl(0b111))
+    case.write(0, 'CTRL', ctrl(0, mu, delay))
+    case.write(192, 'CTRL', ctrl(1, mu, delay, limit))
+
+    # frame 9's update has started when the limit opens, so it stays suppressed
+    during = 10 * FRAME + 56
+    case.write(during, 'CTRL', ctrl(1, mu, delay, open_limit))
+    # written before frame 12's update starts, so that update is compared with it
+    before = 13 * FRAME + 30
+    case.write(before, 'CTRL', ctrl(1, mu, delay, limit))
+    case.write(transient * FRAME + 30, 'CTRL', ctrl(1, mu, delay, transient_limit))
+    # ELIMIT written in the cycle before the updates of frames 26 and 27 start and two cycles before
+    # those of frames 28 and 29, each time to the value that turns the outcome over
+    near_start = []
+    for k, cycles, value in ((26, 1, open_limit), (27, 1, transient_limit), (28, 2, open_limit),
+                             (29, 2, transient_limit)):
+        index = case.start_write(k, cycles, ctrl(1, mu, delay, value), delay)
+        near_start.append((k, cycles, index))
+    # the last frame is inactive, so PRED_ACTIVE must fall after the suppressed update of frame 34,
+    # which starts early because frame 35 has no load
+    stop = 34 * FRAME + 64
+    case.write(stop, 'CTRL', ctrl(0, mu, delay, transient_limit))
+    case.check(35 * FRAME + 110, 'STATUS', STATUS_SKIP, STATUS_SKIP | 0b10)
+    case.run()
+
+    model = case.model
+    top = [energy >> 24 for energy in model.energies]
+    skips = model.suppressed
+
+    # every write stays clear of the update starts, and the one in frame 10 falls inside an update
+    starts = [FRAME * (k + 1) - delay + UPDATE_START_SAMPLES for k in range(frames - 2)]
+    starts.append(35 * FRAME + UPDATE_START_ALONE)
+    for index in (during, before, transient * FRAME + 30, stop):
+        assert min(abs(index - start) for start in starts) >= 4, index
+    assert starts[9] + 4 <= during <= starts[9] + 24
+
+    # the outcomes the run must show
+    assert skips[5] and skips[9] and skips[12], skips
+    assert top[3] and top[3] < limit and skips[3] is False
+    assert top[7] == limit and skips[7] is False, (top[7], limit)
+    assert top[11] > limit and skips[11] is False
+    assert all(skips[k] is (k not in (27, 28)) for k in range(transient, 35)) and skips[35] is None, skips
+
+    # STATUS.SKIP read after each update up to frame 15; from frame 16 to 33 the bench places its own reads
+    # and the writes near the start
+    for k in range(1, transient):
+        case.check(FRAME * (k + 1) + 100, 'STATUS', STATUS_SKIP if skips[k] else 0, STATUS_SKIP)
+    case.sweep_first = transient
+
+    # W stands still in the long transient up to frame 26, so coefficient reads during the suppressed
+    # updates of frames 19 and 23 wait for the update to end and return the values left by frame 15's
+    # update. The stream stops while they wait. They must come after the update has started, because
+    # one made earlier in the span waits for an update that waits for samples.
+    held = model.updates[15][1]
+    assert held == model.updates[26][1] and held != model.updates[14][1]
+    for frame, bin_index in ((20, 40), (24, 128)):
+        real, imag = held[bin_index]
+        assert real or imag
+        index = frame * FRAME + 50
+        assert starts[frame - 1] + 4 <= index <= starts[frame - 1] + 24
+        case.write(index, 'COEF_ADDR', bin_index)
+        case.check(index, 'COEF_RE', signed32(real, 24))
+        case.check(index, 'COEF_IM', signed32(imag, 24))
+
+    # the same events under other rules must change the residuals, or the run tests nothing
+    others = (('A0', Canceller(SECTIONS)),
+              ('ELIMIT taken late in the update', StartLateCanceller(SECTIONS, 'B0')),
+              ('ELIMIT taken at the end of the frame', FrameTimeCanceller(SECTIONS, 'B0')))
+    for name, other in others:
+        changed = sum(a != b for a, b in zip(other.run(case.samples, case.model_events), case.residuals))
+        assert changed > 100, (name, changed)
+        case.notes.append(f'{name} would change {changed} residuals')
+
+    # each write near a start must turn its update over if it lands on the other side of the start
+    for k, cycles, index in near_start:
+        other_side = index + 1 if cycles >= 2 else index - 1
+        moved = [(other_side if (event, name) == (index, 'CTRL') else event, name, value)
+                 for event, name, value in case.model_events]
+        other = Canceller(SECTIONS, 'B0')
+        changed = sum(a != b for a, b in zip(other.run(case.samples, moved), case.residuals))
+        assert other.suppressed[k] is not skips[k] and changed > 100, (k, changed)
+        when = ('', 'one cycle', 'two cycles')[cycles]
+        case.notes.append(f'the write {when} before the update of frame {k} starts would change {changed} '
+                          f'residuals on the other side of the start')
+    case.notes.append('suppressed updates of frames ' + ' '.join(str(k) for k, skip in enumerate(skips) if skip))
+    case.interference = None
+    return case
+
+
 # output
 
 def hex_file(path, width, values):
@@ -811,13 +955,22 @@
         extra = case.phases
         hex_file(folder / 'phases.hex', 40, [(first << 24) | (last << 8) | delay for first, last, delay in extra])
     saturated = sum(model.saturated)
-    hex_file(folder / 'counts.hex', 32, [len(case.samples), len(case.samples) - OUTPUT_LAG,
-                                         case.completed, len(events), len(extra), saturated])
+    counts = [len(case.samples), len(case.samples) - OUTPUT_LAG, case.completed, len(events), len(extra), saturated]
+    if case.revision == 'B0':
+        skips = model.suppressed[:case.completed]
+        hex_file(folder / 'skips.hex', 4, [0 if skip is None else 2 if skip else 1 for skip in skips])
+        counts.append(case.sweep_first)
+    hex_file(folder / 'counts.hex', 32, counts)
 
 
 def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument('--revision', choices=('A0', 'B0'), default='A0')
+    revision = parser.parse_args().revision
     builders = (workload, resets, coefficients, delays, early_gap, burst, sweep, sticky, white, notch_timing, notch_jump,
                 notch_strong, coef_stop)
+    if revision == 'B0':
+        builders = (elimit,)
     print('interference over the last eight frames of each case, from a run on the interference alone')
     print(f'{"case":<11} {"samples":>7} {"frames":>6} {"input":>10} {"residual":>9} {"removed":>8} {"notches":>8}')
     for build in builders:
diff -ruN a/model/icc_model.py b/model/icc_model.py
--- a/model/icc_model.py
+++ b/model/icc_model.py
@@ -179,6 +179,14 @@
         self.sections = sections
 
 
+# Revision B0 compares frame k's ERR_ENERGY with ELIMIT when frame k's update starts. At the nominal
+# rate that is three cycles after sample 128 (k + 1) - D + 46 is accepted, or sample 128 (k + 1) + 26
+# when frame k + 1 is inactive and its load is skipped. A write before an earlier sample counts for the
+# update, one before that sample may meet the update start, and the model leaves it to the next update.
+UPDATE_START_SAMPLES = 46
+UPDATE_START_ALONE = 26
+
+
 class Canceller:
     """Sample-level model. Register writes are events applied before a given sample.
 
@@ -187,7 +195,10 @@
     multiply pass of frame j and its update, which then adds its step to the written value.
     """
 
-    def __init__(self, sections=4):
+    def __init__(self, sections=4, revision='A0'):
+        if revision not in ('A0', 'B0'):
+            raise ValueError(revision)
+        self.revision = revision
         self.sections = sections
         self.regs = Registers(sections)
         self.notches = [Notch() for _ in range(sections)]
@@ -198,6 +209,9 @@
         self.frames = []
         self.saturated = []
         self.clipped = []
+        self.suppressed = []
+        self.schedule = {}
+        self.position = 0
         self.delay_active = 1
         self.next_frame = 1
         self.pending = [(0, 0, self.regs.mu, 1)]
@@ -236,7 +250,9 @@
         schedule = {}
         for index, name, value in events:
             schedule.setdefault(index, []).append((name, value))
+        self.schedule = schedule
         for n, sample in enumerate(samples):
+            self.position = n
             self.pending_c = {}
             for name, value in schedule.get(n, []):
                 self.write(name, value)
@@ -267,6 +283,22 @@
         self.pending.append((k, enable, mu, delay))
         self.next_frame += 1
 
+    def limit_at(self, index):
+        """ELIMIT as it stands once the writes before sample index are done."""
+        limit = self.regs.elimit
+        for n in range(self.position + 1, index):
+            for name, value in self.schedule.get(n, []):
+                if name == 'CTRL':
+                    limit = (value >> 24) & 255
+        return limit
+
+    def update_start(self, k):
+        """Sample index before which a write counts for frame k's update."""
+        _, enable, _, delay = self.pending[0]
+        if enable:
+            return 128 * (k + 1) - delay + UPDATE_START_SAMPLES
+        return 128 * (k + 1) + UPDATE_START_ALONE
+
     def frame(self, k, enable, mu, delay):
         for name, value in self.frame_writes.pop(k, []):
             self.write(name, value)
@@ -294,9 +326,14 @@
             errors.append(e)
             total += e * e
         self.residuals.extend(errors)
-        self.energies.append(min(total >> 5, (1 << 32) - 1))
+        energy = min(total >> 5, (1 << 32) - 1)
+        self.energies.append(energy)
         self.saturated.append(saturated)
-        if enable:
+        skip = None
+        if enable and self.revision == 'B0':
+            skip = (energy >> 24) > self.limit_at(self.update_start(k))
+        self.suppressed.append(skip)
+        if enable and not skip:
             self.update(k, a, errors, mu)
         self.frames.append((k, enable, mu, delay))
         return errors
