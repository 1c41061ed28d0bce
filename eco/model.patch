diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py	2026-12-23 12:47:22.364369451 +0000
+++ b/model/gen_vectors.py	2026-12-23 12:46:17.066052381 +0000
@@ -261,6 +261,34 @@
     }
 
 
+def windowed_loop(rng, frames, lower, upper):
+    length = LEAD_IN + frames * model.FRAME + TAIL
+    i_part, q_part = sideband_noise(rng, length, 40, 1, lag=2.5, band=(0.02, 0.25))
+    return {
+        "slots": stream(i_part, q_part, frames),
+        "frames": frames,
+        "registers": {"closed": 1, "int_frames": 8, "wait_frames": 0,
+                      "loop_shift": 0, "threshold": 16,
+                      "delay_window": model.window_word(lower, upper)},
+        "notes": ["DELAY_WINDOW is written with the other loop registers, before the loop closes",
+                  "loop loads move by whole frames if the RTL latencies differ from the model's"],
+    }
+
+
+def scenario_window(taps, rng):
+    case = windowed_loop(rng, 64, 400, 600)
+    case["description"] = ("closed loop from the reset delay inside DELAY_WINDOW 400 to 600, "
+                           "Q lagging by 2.5 samples (ideal delay 352)")
+    return case
+
+
+def scenario_window_empty(taps, rng):
+    case = windowed_loop(rng, 32, 600, 400)
+    case["description"] = ("closed loop with the DELAY_WINDOW lower bound above the upper, "
+                           "Q lagging by 2.5 samples, no load")
+    return case
+
+
 def scenario_balanced(taps, rng):
     frames = 24
     length = LEAD_IN + frames * model.FRAME + TAIL
@@ -276,14 +304,16 @@
 
 
 SCENARIOS = {
-    "workload":   scenario_workload,
-    "delays":     scenario_delays,
-    "holes":      scenario_holes,
-    "resync":     scenario_resync,
-    "saturation": scenario_saturation,
-    "gains":      scenario_gains,
-    "loop":       scenario_loop,
-    "balanced":   scenario_balanced,
+    "workload":     scenario_workload,
+    "delays":       scenario_delays,
+    "holes":        scenario_holes,
+    "resync":       scenario_resync,
+    "saturation":   scenario_saturation,
+    "gains":        scenario_gains,
+    "loop":         scenario_loop,
+    "balanced":     scenario_balanced,
+    "window":       scenario_window,
+    "window_empty": scenario_window_empty,
 }
 
 
@@ -338,6 +368,7 @@
     regs.update(case["registers"])
     syncs = [int(m) for m in np.nonzero(case["slots"][:, 3] & case["slots"][:, 2])[0]]
     in_run = [f for f in result.frames if f["index"] < case["frames"]]
+    windowed = regs["delay_window"] != model.REGISTER_RESET["delay_window"]
     meta = [
         ("scenario", case["description"]),
         ("taps", taps),
@@ -352,6 +383,11 @@
         ("int_frames", regs["int_frames"]),
         ("wait_frames", regs["wait_frames"]),
         ("threshold", "0x%08x" % regs["threshold"]),
+    ]
+    if windowed:
+        meta.append(("delay_window", "0x%08x (lower %d, upper %d)" % (
+            (regs["delay_window"],) + model.window_bounds(regs["delay_window"]))))
+    meta += [
         ("before_stream", "tables, DELAY and loop registers written, MODE = RUN, "
                           "then at least 300 idle cycles before line 0"),
         ("good_frames", " ".join(str(f["index"]) for f in in_run if not f["bad"])),
@@ -373,14 +409,23 @@
         meta.append(("load_%d" % number, entry))
     for number, fit in enumerate(result.fits):
         entry = "weight %d, " % fit["weight"]
-        entry += "low weight" if fit["low_weight"] else "mean %d, new delay %d" % (
-            fit["mean"], fit["new_delay"])
+        if fit["low_weight"]:
+            entry += "low weight"
+        elif windowed:
+            entry += "mean %d, target %d, new delay %s, limited %d" % (
+                fit["mean"], fit["target"],
+                "none" if fit["new_delay"] is None else fit["new_delay"], fit["limited"])
+        else:
+            entry += "mean %d, new delay %d" % (fit["mean"], fit["new_delay"])
         meta.append(("fit_%d" % number, entry))
     if regs["closed"]:
         meta.append(("latency", ", ".join("%s %d" % kv for kv in latency.items())))
         meta.append(("admitted_frames", " ".join(
             str(f["index"]) for f in result.frames if f["admitted"])))
     meta.append(("xspec_saturated", int(result.xspec_saturated)))
+    if windowed:
+        meta.append(("window_flag", int(result.window_flag)))
+        meta.append(("loop_mean", result.loop_mean))
     for note in case.get("notes", []):
         meta.append(("note", note))
 
@@ -409,7 +454,7 @@
     for name in args.names:
         seed = args.seed + list(SCENARIOS).index(name)
         case, result = write_case(name, args.taps, seed, args.out, latency)
-        print("%-11s %5d stim lines %5d expect lines  loads %s" % (
+        print("%-12s %5d stim lines %5d expect lines  loads %s" % (
             name, len(case["slots"]), len(result.bins),
             [(load["frame"], load["delay"]) for load in result.loads] or "none"))
 
diff -ruN a/model/sbs_model.py b/model/sbs_model.py
--- a/model/sbs_model.py	2026-12-23 12:47:22.364423463 +0000
+++ b/model/sbs_model.py	2026-12-23 12:47:14.508461923 +0000
@@ -23,6 +23,7 @@
     "int_frames":  1,
     "wait_frames": 0,
     "threshold":   0x00001000,
+    "delay_window": 0x03FF0000,
 }
 
 # RTL latencies that only move a loop load by whole frames. Cycles are counted
@@ -72,6 +73,14 @@
 BIT_REVERSE = np.array([bit_reverse(p) for p in range(FRAME)])
 
 
+def window_bounds(word):
+    return word & DELAY_MAX, (word >> 16) & DELAY_MAX
+
+
+def window_word(lower, upper):
+    return ((upper & DELAY_MAX) << 16) | (lower & DELAY_MAX)
+
+
 def check_width(re, im, width, where):
     low = -(1 << (width - 1))
     high = (1 << (width - 1)) - 1
@@ -377,7 +386,8 @@
 
 
 def estimate(bank, delay, threshold=REGISTER_RESET["threshold"],
-             loop_shift=REGISTER_RESET["loop_shift"]):
+             loop_shift=REGISTER_RESET["loop_shift"],
+             window=REGISTER_RESET["delay_window"]):
     phase = []
     magnitude = []
     for k in range(BINS):
@@ -400,9 +410,11 @@
         "phase": phase,
         "magnitude": magnitude,
         "delay_before": delay,
+        "window": window_bounds(window),
     }
     if weight_sum < (threshold & 0xFFFFFFFF):
-        result.update(low_weight=True, mean=None, correction=0, new_delay=None)
+        result.update(low_weight=True, mean=None, correction=0, target=None,
+                      new_delay=None, limited=False, empty_window=False)
         return result
 
     # signed division truncating toward zero
@@ -410,8 +422,15 @@
     if weighted_error < 0:
         mean = -mean
     correction = mean >> (3 + loop_shift)
-    result.update(low_weight=False, mean=mean, correction=correction,
-                  new_delay=min(max(delay - correction, 0), DELAY_MAX))
+    target = delay - correction
+
+    # delay window
+    lower, upper = result["window"]
+    empty = lower > upper
+    new_delay = None if empty else min(max(target, lower), upper)
+    result.update(low_weight=False, mean=mean, correction=correction, target=target,
+                  new_delay=new_delay, limited=target < lower or target > upper,
+                  empty_window=empty)
     return result
 
 
@@ -426,6 +445,9 @@
         self.frames = []
         self.fits = []
         self.xspec_saturated = False
+        self.window_flag = False
+        self.low_weight = False
+        self.loop_mean = 0
 
     @property
     def bad_frames(self):
@@ -445,14 +467,16 @@
 
 
 def run(slots, taps=8, coef_table=None, gain_table=None, registers=None,
-        delay_writes=(), latency=None, accept_from=0, flush_frames=2):
+        delay_writes=(), window_writes=(), latency=None, accept_from=0, flush_frames=2):
     """Simulate the data path and the loop over an input slot stream.
 
     slots: (N, 4) integers per slot (sample_i, sample_q, sample_valid,
     sample_sync) after the port register. registers: overrides of
     REGISTER_RESET; "delay" is the delay in effect when the stream starts.
     delay_writes: (frame, delay) pairs of an open loop, each applied at the
-    start of that frame. latency: overrides of LATENCY (closed loop only).
+    start of that frame. window_writes: (frame, word) pairs of DELAY_WINDOW
+    writes, each made at the FIR start of that frame. latency: overrides of
+    LATENCY (closed loop only).
     Returns a Result whose bins are (frame, sideband, bin, re, im) tuples.
     """
     regs = dict(REGISTER_RESET)
@@ -477,6 +501,14 @@
     front = FrontEnd(sample_i, sample_q, valid, taps, coef_table, regs["delay"])
     int_frames = regs["int_frames"] or 1024
 
+    # DELAY_WINDOW as (FIR time of the write, word)
+    window_log = [(-1, regs["delay_window"])]
+    for index, word in sorted(window_writes):
+        window_log.append((frames[index]["start"] + front.offset, word))
+
+    def window_at(time):
+        return [word for written, word in window_log if written < time][-1]
+
     result = Result()
     loop = {
         "state":     "INTEGRATE" if closed else "OPEN",
@@ -488,6 +520,7 @@
         "pending":   None,
         "ready":     None,
         "sums":      None,
+        "fit_start": None,
     }
     events = []
     sequence = [0]
@@ -525,13 +558,20 @@
         elif kind == "written":
             loop["state"] = "FIT"
             begin = fit_start_after(time)
+            loop["fit_start"] = begin
             schedule(begin + lat["fit"], "fitted", payload)
         elif kind == "fitted":
-            fit = estimate(loop["sums"], loop["delay"], regs["threshold"], regs["loop_shift"])
+            fit = estimate(loop["sums"], loop["delay"], regs["threshold"], regs["loop_shift"],
+                           window_at(loop["fit_start"]))
+            fit["start"] = loop["fit_start"]
             fit["time"] = time
             fit["bank"] = loop["bank"]
             result.fits.append(fit)
-            if fit["low_weight"]:
+            result.window_flag |= fit["limited"]
+            result.low_weight = fit["low_weight"]
+            if not fit["low_weight"]:
+                result.loop_mean = fit["mean"]
+            if fit["new_delay"] is None:
                 enter_wait()
             else:
                 loop["state"] = "LOAD"
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 12:47:22.364477033 +0000
+++ b/model/test_model.py	2026-12-23 12:46:57.895231980 +0000
@@ -266,5 +266,209 @@
         self.assertLess(fit["mean"], 1.2 * 512 * lag)
 
 
+
+# ----------------------------------------------------------------------------
+# Delay window
+# ----------------------------------------------------------------------------
+
+def slope_bank(lag):
+    k = np.arange(model.BINS)
+    angle = 2 * math.pi * k * lag / model.FRAME
+    return (np.round(2 ** 20 * np.cos(angle)).astype(np.int64),
+            np.round(2 ** 20 * np.sin(angle)).astype(np.int64))
+
+
+def window_run(slots, lower=0, upper=1023, delay=512, threshold=16, wait_frames=0,
+               window_writes=()):
+    registers = {"closed": 1, "int_frames": 8, "wait_frames": wait_frames,
+                 "threshold": threshold, "loop_shift": 0, "delay": delay,
+                 "delay_window": model.window_word(lower, upper)}
+    return model.run(slots, registers=registers, window_writes=window_writes)
+
+
+def first_frame_after(result, time):
+    return min(f["index"] for f in result.frames if f["fir_start"] > time)
+
+
+def last_frame_before(result, time):
+    return max(f["index"] for f in result.frames if f["fir_start"] < time)
+
+
+class WindowTest(unittest.TestCase):
+
+    @classmethod
+    def setUpClass(cls):
+        frames = 64
+        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
+        rng = np.random.default_rng(51)
+        sample_i, sample_q = vectors.sideband_noise(rng, length, 40, 1, lag=2.5,
+                                                    band=(0.02, 0.25))
+        cls.slots = vectors.stream(sample_i, sample_q, frames)
+        cls.reference = window_run(cls.slots)
+
+    def test_bounds_are_inclusive(self):
+        bank = slope_bank(1.0)
+        base = model.estimate(bank, 512)
+        target = base["target"]
+        self.assertEqual((target, base["new_delay"], base["limited"]), (449, 449, False))
+
+        # (lower, upper): new delay, limited
+        cases = {
+            (target, 1023):           (target, False),
+            (target + 1, 1023):       (target + 1, True),
+            (0, target):              (target, False),
+            (0, target - 1):          (target - 1, True),
+            (target, target):         (target, False),
+            (target + 1, target + 1): (target + 1, True),
+            (target - 1, target - 1): (target - 1, True),
+            (400, 600):               (target, False),
+            (600, 700):               (600, True),
+            (100, 300):               (300, True),
+        }
+        for (lower, upper), expected in cases.items():
+            fit = model.estimate(bank, 512, window=model.window_word(lower, upper))
+            self.assertEqual((fit["new_delay"], fit["limited"]), expected, (lower, upper))
+            self.assertEqual((fit["mean"], fit["target"]), (base["mean"], target))
+            self.assertFalse(fit["empty_window"])
+
+    def test_lower_above_upper_loads_nothing(self):
+        bank = slope_bank(1.0)
+        base = model.estimate(bank, 512)
+        for lower, upper in ((450, 449), (600, 400), (1023, 0)):
+            fit = model.estimate(bank, 512, window=model.window_word(lower, upper))
+            self.assertIsNone(fit["new_delay"])
+            self.assertTrue(fit["limited"] and fit["empty_window"])
+            self.assertFalse(fit["low_weight"])
+            self.assertEqual(fit["mean"], base["mean"])
+
+        # the loop then goes on to WAIT exactly as after a low-weight fit
+        empty = window_run(self.slots, 600, 400, wait_frames=3)
+        weak = window_run(self.slots, wait_frames=3, threshold=1 << 20)
+        self.assertGreaterEqual(len(empty.fits), 2)
+        self.assertTrue(all(f["limited"] and f["new_delay"] is None for f in empty.fits))
+        self.assertTrue(all(f["low_weight"] for f in weak.fits))
+        self.assertEqual((empty.loads, empty.delay), ([], 512))
+        self.assertTrue(empty.window_flag)
+        self.assertFalse(empty.low_weight)
+        self.assertEqual(empty.loop_mean, empty.fits[-1]["mean"])
+        self.assertNotEqual(empty.loop_mean, 0)
+        self.assertEqual([f["time"] for f in empty.fits], [f["time"] for f in weak.fits])
+        self.assertEqual([f["index"] for f in empty.frames if f["admitted"]],
+                         [f["index"] for f in weak.frames if f["admitted"]])
+
+    def test_low_weight_fit_ignores_window(self):
+        bank = slope_bank(1.0)
+        for lower, upper in ((600, 700), (600, 400)):
+            fit = model.estimate(bank, 512, threshold=1 << 30,
+                                 window=model.window_word(lower, upper))
+            self.assertTrue(fit["low_weight"])
+            self.assertIsNone(fit["target"])
+            self.assertFalse(fit["limited"])
+
+            result = window_run(self.slots, lower, upper, threshold=1 << 20)
+            self.assertTrue(result.fits and all(f["low_weight"] for f in result.fits))
+            self.assertEqual(result.loads, [])
+            self.assertFalse(result.window_flag)
+            self.assertTrue(result.low_weight)
+            self.assertEqual(result.loop_mean, 0)
+
+    def test_reset_window_is_release_1_1(self):
+        self.assertEqual(model.REGISTER_RESET["delay_window"], 0x03FF0000)
+        self.assertEqual(model.window_bounds(model.REGISTER_RESET["delay_window"]), (0, 1023))
+
+        # loop case of release 1.1, with and without an explicit reset window
+        case, result = vectors.build("loop", 6, 7)
+        self.assertEqual([(l["frame"], l["delay"]) for l in result.loads], [(29, 352), (58, 350)])
+        self.assertEqual([f["new_delay"] for f in result.fits], [352, 350])
+        self.assertFalse(result.window_flag or any(f["limited"] for f in result.fits))
+        registers = dict(case["registers"], delay_window=model.window_word(0, 1023))
+        explicit = model.run(case["slots"], taps=6, registers=registers)
+        self.assertEqual(explicit.bins, result.bins)
+        self.assertEqual(explicit.loads, result.loads)
+
+        # the release 1.1 clamp at the ends of the range, now flagged
+        fit = model.estimate(slope_bank(1.0), 10)
+        self.assertEqual((fit["target"], fit["new_delay"], fit["limited"]), (-53, 0, True))
+        fit = model.estimate(slope_bank(-2.0), 1000)
+        self.assertEqual((fit["target"], fit["new_delay"], fit["limited"]), (1128, 1023, True))
+
+    def test_limited_loads_count_and_flag_is_sticky(self):
+        result = window_run(self.slots, 400, 600)
+        self.assertEqual([l["delay"] for l in result.loads], [400, 400])
+        self.assertEqual([f["limited"] for f in result.fits], [True, True])
+        self.assertEqual([l["frame"] for l in result.loads],
+                         [l["frame"] for l in self.reference.loads])
+        for load in result.loads:
+            admitted = [f["index"] for f in result.frames
+                        if f["admitted"] and f["index"] >= load["frame"]]
+            self.assertEqual(admitted[0], load["frame"])
+
+        # a reset window written during the first FIT frees the second fit
+        during = first_frame_after(result, result.fits[0]["start"])
+        freed = window_run(self.slots, 400, 600, window_writes=[(during, 0x03FF0000)])
+        self.assertTrue(freed.fits[0]["limited"])
+        self.assertFalse(freed.fits[1]["limited"])
+        self.assertEqual(freed.fits[1]["new_delay"], freed.fits[1]["target"])
+        self.assertTrue(freed.window_flag)
+
+    def test_open_loop_writes_not_limited(self):
+        frames = 8
+        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
+        rng = np.random.default_rng(52)
+        slots = vectors.stream(*vectors.sideband_noise(rng, length, 28, 1), frames)
+        registers = {"delay_window": model.window_word(400, 600), "delay": 700}
+        writes = [(2, 100), (4, 1023), (6, 500)]
+        result = model.run(slots, registers=registers, delay_writes=writes,
+                           window_writes=[(3, model.window_word(450, 460))])
+        self.assertEqual([(l["frame"], l["delay"]) for l in result.loads], writes)
+        self.assertEqual([f["delay"] for f in result.frames[:2]], [700, 700])
+        self.assertFalse(result.window_flag)
+
+    def test_closed_loop_from_delay_outside_window(self):
+        frames = 40
+        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
+        rng = np.random.default_rng(53)
+
+        # ideal delay 650, above the window: the load stops at the upper bound
+        high = vectors.stream(*vectors.sideband_noise(rng, length, 40, 1, lag=(512 - 650) / 64,
+                                                      band=(0.02, 0.25)), frames)
+        result = window_run(high, 400, 600, delay=700)
+        fit = result.fits[0]
+        self.assertAlmostEqual(fit["target"], 650, delta=8)
+        self.assertEqual((fit["new_delay"], fit["limited"]), (600, True))
+        self.assertEqual(result.loads[0]["delay"], 600)
+
+        # ideal delay 500, inside the window: the target is loaded unchanged
+        inside = vectors.stream(*vectors.sideband_noise(rng, length, 40, 1, lag=(512 - 500) / 64,
+                                                        band=(0.02, 0.25)), frames)
+        result = window_run(inside, 400, 600, delay=700)
+        fit = result.fits[0]
+        self.assertAlmostEqual(fit["target"], 500, delta=8)
+        self.assertEqual((fit["new_delay"], fit["limited"]), (fit["target"], False))
+        self.assertFalse(result.window_flag)
+
+    def test_window_taken_at_fit_start(self):
+        start = self.reference.fits[0]["start"]
+        end = self.reference.fits[0]["time"]
+        before = last_frame_before(self.reference, start)
+        during = first_frame_after(self.reference, start)
+        late = last_frame_before(self.reference, end)
+        self.assertLess(during, late)
+        window = model.window_word(400, 600)
+
+        early = window_run(self.slots, window_writes=[(before, window)])
+        self.assertEqual(early.fits[0]["window"], (400, 600))
+        self.assertEqual((early.fits[0]["new_delay"], early.fits[0]["limited"]), (400, True))
+
+        for frame in (during, late):
+            result = window_run(self.slots, window_writes=[(frame, window)])
+            first, second = result.fits[:2]
+            self.assertEqual(first["window"], (0, 1023))
+            self.assertEqual((first["new_delay"], first["limited"]),
+                             (self.reference.fits[0]["new_delay"], False))
+            self.assertEqual(second["window"], (400, 600))
+            self.assertEqual((second["new_delay"], second["limited"]), (400, True))
+
+
 if __name__ == "__main__":
     unittest.main()
