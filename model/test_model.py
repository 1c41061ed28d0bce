# ============================================================================
# test_model.py  Checks of the reference model against its definition
# ============================================================================

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients
import gen_vectors as vectors
import sbs_model as model

PHASE_UNIT = 65536 / (2 * math.pi)


def loop_run(sample_i, sample_q, frames, int_frames=4, threshold=16, loop_shift=0, delay=512):
    slots = vectors.stream(sample_i, sample_q, frames)
    registers = {"closed": 1, "int_frames": int_frames, "wait_frames": 0,
                 "threshold": threshold, "loop_shift": loop_shift, "delay": delay}
    return model.run(slots, registers=registers)


def tone_sum(length, bins, sideband, lag, rng, amplitude=20):
    i_part = np.zeros(length)
    q_part = np.zeros(length)
    for frequency_bin in bins:
        ti, tq = vectors.tone(length, frequency_bin, amplitude, sideband, lag,
                              phase=rng.uniform(0, 2 * math.pi))
        i_part += ti
        q_part += tq
    return i_part, q_part


def raw_phase_slope(fit):
    # Straight-line fit of unwrapped phase against bin, weighted by magnitude
    magnitude = np.array(fit["magnitude"], dtype=float)
    phase = np.array(fit["phase"], dtype=float) / PHASE_UNIT
    used = magnitude > 0.1 * magnitude.max()
    bins = np.nonzero(used)[0]
    unwrapped = np.unwrap(phase[used])
    slope = np.polyfit(bins, unwrapped, 1, w=np.sqrt(magnitude[used]))[0]
    return slope / (2 * math.pi / model.FRAME)


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

class FftTest(unittest.TestCase):

    def bound(self, re, im):
        # output rounding plus 12-bit twiddle quantisation over three rotations
        peak = np.abs(np.fft.fft(np.asarray(re) + 1j * np.asarray(im))).max() / 8
        return 2.0 + 4e-4 * peak

    def test_random_frames(self):
        rng = np.random.default_rng(11)
        for _ in range(100):
            re = rng.integers(-512, 512, model.FRAME)
            im = rng.integers(-512, 512, model.FRAME)
            self.assertLessEqual(model.fft_error(re, im), self.bound(re, im))

    def test_full_scale_tones(self):
        n = np.arange(model.FRAME)
        for k in range(0, model.FRAME, 5):
            for sign in (1, -1):
                angle = 2 * np.pi * k * n / model.FRAME
                re = np.where(sign * np.cos(angle) >= 0, 511, -512)
                im = np.where(sign * np.sin(angle) >= 0, 511, -512)
                self.assertLessEqual(model.fft_error(re, im), self.bound(re, im))
                re = np.round(511 * np.cos(angle)).astype(int)
                im = np.round(511 * sign * np.sin(angle)).astype(int)
                self.assertLessEqual(model.fft_error(re, im), self.bound(re, im))

    def test_dc_extremes(self):
        out_re, out_im = model.fft_frame(np.full(256, -512), np.full(256, 511))
        self.assertEqual((out_re[0], out_im[0]), (-16384, 16352))
        self.assertFalse(out_re[1:].any() or out_im[1:].any())


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------

class SaturationTest(unittest.TestCase):

    def test_clipped_tone_stays_in_16_bits(self):
        frames = 3
        n = np.arange(vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL)
        square = np.where(np.cos(2 * np.pi * (n + 0.5) / 8) >= 0, 127, -128)
        slots = vectors.stream(square, np.roll(square, 2), frames)
        result = model.run(slots)

        self.assertEqual(len(result.bins), frames * model.FRAME)
        values = np.array([b[3:] for b in result.bins])
        self.assertLess(np.abs(values).max(), 32767)
        upper = [b for b in result.bins if b[1] == 0 and b[2] == 32]
        lower = [b for b in result.bins if b[1] == 1 and b[2] == 32]
        for b in upper:
            self.assertGreater(math.hypot(b[3], b[4]), 20000)
        for b in lower:
            self.assertLess(math.hypot(b[3], b[4]), 200)


# ----------------------------------------------------------------------------
# Estimator (DR-1)
# ----------------------------------------------------------------------------

class EstimatorTest(unittest.TestCase):

    def test_lines_in_both_sidebands(self):
        rng = np.random.default_rng(21)
        frames = 6
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        upper = tone_sum(length, range(38, 43), 1, 0.25, rng)
        lower = tone_sum(length, range(88, 93), -1, 0.25, rng)
        result = loop_run(upper[0] + lower[0], upper[1] + lower[1], frames)

        fit = result.fits[0]
        self.assertFalse(fit["low_weight"])
        self.assertAlmostEqual(fit["mean"], 512 * 0.25, delta=8)
        self.assertLess(fit["new_delay"], 512)
        self.assertLess(raw_phase_slope(fit), -1.5)

    def test_equal_sideband_power_loads_nothing(self):
        frames = 48
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        rng = np.random.default_rng(22)
        upper = vectors.sideband_noise(rng, length, 28, 1, lag=1.0, band=(0.02, 0.25))
        lower = vectors.sideband_noise(rng, length, 28, -1, lag=1.0, band=(0.02, 0.25))
        single = vectors.sideband_noise(rng, length, 40, 1, lag=1.0, band=(0.02, 0.25))

        balanced = loop_run(upper[0] + lower[0], upper[1] + lower[1], frames,
                            int_frames=16, threshold=200)
        one_sided = loop_run(single[0], single[1], frames, int_frames=16, threshold=200)
        self.assertTrue(balanced.fits and all(f["low_weight"] for f in balanced.fits))
        self.assertEqual(balanced.loads, [])
        self.assertEqual(balanced.delay, 512)
        self.assertFalse(one_sided.fits[0]["low_weight"])
        self.assertEqual(len(one_sided.loads), 1)


# ----------------------------------------------------------------------------
# Fractional-delay table (DR-5)
# ----------------------------------------------------------------------------

class CoefficientTest(unittest.TestCase):

    def test_delay_rises_at_every_step(self):
        for taps in (6, 8, 10):
            table = coefficients.coefficient_table(taps)
            centre = coefficients.centre_tap(taps)
            delays = []
            for step in range(64):
                coef = coefficients.step_coefficients(taps, table, step)
                self.assertTrue(all(-128 <= c <= 127 for c in coef))
                self.assertEqual(sum(coef), 64)
                delays.append(coefficients.band_delay(coef))
            rises = np.diff(delays + [delays[0] + 1])
            self.assertGreater(rises.min(), 0, "TAPS %d" % taps)
            self.assertAlmostEqual(delays[0], centre, places=9)
            self.assertAlmostEqual(delays[32], centre + 0.5, places=9)

    def test_table_layout(self):
        for taps in (6, 8, 10):
            table = coefficients.coefficient_table(taps)
            stored = coefficients.stored_steps(taps)
            centre = coefficients.centre_tap(taps)
            for step in range(1, 33):
                for t in range(16):
                    word = table[2 * (step - 1) + t // 8]
                    byte = model.to_signed((word >> (8 * (t % 8))) & 0xFF, 8)
                    self.assertEqual(byte, stored[step - 1][t] if t < taps else 0)
            for step in range(64):
                coef = coefficients.step_coefficients(taps, table, step)
                if step == 0:
                    self.assertEqual(coef, [64 if t == centre else 0 for t in range(taps)])
                elif step <= 32:
                    self.assertEqual(coef, stored[step - 1])
                else:
                    self.assertEqual(coef, stored[63 - step][::-1])


# ----------------------------------------------------------------------------
# Frame tags (DR-9 and resynchronisation)
# ----------------------------------------------------------------------------

class FrameTagTest(unittest.TestCase):

    def test_hole_reaches_next_frame_only_past_the_edge(self):
        frames = 6
        rng = np.random.default_rng(31)
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        for taps in (6, 8, 10):
            edge = model.FRAME - 9 - coefficients.centre_tap(taps)
            slots = vectors.stream(*vectors.independent_noise(rng, length, 20), frames)
            slots[vectors.frame_slot(1, edge), 2] = 0
            slots[vectors.frame_slot(3, edge + 1), 2] = 0
            result = model.run(slots, taps=taps, registers={"delay": 1023})
            self.assertEqual(result.good_frames[:3], [0, 2, 5], "TAPS %d" % taps)

    def test_resync_spoils_the_cut_frame_and_the_one_before(self):
        rng = np.random.default_rng(32)
        case = vectors.scenario_resync(8, rng)
        result = model.run(case["slots"])
        self.assertEqual(result.good_frames[:6], [0, 1, 4, 5, 8, 9])


# ----------------------------------------------------------------------------
# Tracking loop
# ----------------------------------------------------------------------------

class LoopTest(unittest.TestCase):

    def test_converges_from_offset(self):
        frames = 96
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        rng = np.random.default_rng(41)
        sample_i, sample_q = vectors.sideband_noise(rng, length, 40, 1, lag=2.5,
                                                    band=(0.02, 0.25))
        result = loop_run(sample_i, sample_q, frames, int_frames=8)

        self.assertGreaterEqual(len(result.loads), 3)
        for load in result.loads:
            self.assertAlmostEqual(load["delay"], 512 - 64 * 2.5, delta=8)

        # frames integrated after a load all left the FIR after it
        for load in result.loads:
            admitted = [f for f in result.frames if f["admitted"] and f["index"] >= load["frame"]]
            if not admitted:
                continue
            self.assertTrue(all(f["epoch"] == admitted[0]["epoch"] for f in admitted[:8]))
            self.assertEqual(admitted[0]["index"], load["frame"])

    def test_calibration_signals(self):
        frames = 6
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        lag = 1.0
        rng = np.random.default_rng(42)

        # A single tone has one I/Q phase in every bin, so its slope carries
        # no delay. Its image leaks a residue that follows the tone's own
        # phase, so the estimate averages to zero over tone phases.
        for tone_lag in (0.0, 1.0, 2.0):
            means = []
            for phase in np.arange(6) * math.pi / 6:
                single = vectors.tone(length, 40.5, 60, 1, tone_lag, phase)
                fit = loop_run(*single, frames).fits[0]
                self.assertFalse(fit["low_weight"])
                means.append(fit["mean"])
            self.assertLess(abs(np.mean(means)), 16)

        # centred tones in consecutive bins and broadband noise do measure it
        comb = tone_sum(length, range(20, 61), 1, lag, rng, amplitude=8)
        fit = loop_run(*comb, frames).fits[0]
        self.assertAlmostEqual(fit["mean"], 512 * lag, delta=16)

        noise = vectors.sideband_noise(rng, length, 40, 1, lag=lag, band=(0.02, 0.25))
        fit = loop_run(*noise, frames, int_frames=4).fits[0]
        self.assertGreater(fit["mean"], 0.6 * 512 * lag)
        self.assertLess(fit["mean"], 1.2 * 512 * lag)



# ----------------------------------------------------------------------------
# Delay window
# ----------------------------------------------------------------------------

def slope_bank(lag):
    k = np.arange(model.BINS)
    angle = 2 * math.pi * k * lag / model.FRAME
    return (np.round(2 ** 20 * np.cos(angle)).astype(np.int64),
            np.round(2 ** 20 * np.sin(angle)).astype(np.int64))


def window_run(slots, lower=0, upper=1023, delay=512, threshold=16, wait_frames=0,
               window_writes=()):
    registers = {"closed": 1, "int_frames": 8, "wait_frames": wait_frames,
                 "threshold": threshold, "loop_shift": 0, "delay": delay,
                 "delay_window": model.window_word(lower, upper)}
    return model.run(slots, registers=registers, window_writes=window_writes)


def first_frame_after(result, time):
    return min(f["index"] for f in result.frames if f["fir_start"] > time)


def last_frame_before(result, time):
    return max(f["index"] for f in result.frames if f["fir_start"] < time)


class WindowTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        frames = 64
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        rng = np.random.default_rng(51)
        sample_i, sample_q = vectors.sideband_noise(rng, length, 40, 1, lag=2.5,
                                                    band=(0.02, 0.25))
        cls.slots = vectors.stream(sample_i, sample_q, frames)
        cls.reference = window_run(cls.slots)

    def test_bounds_are_inclusive(self):
        bank = slope_bank(1.0)
        base = model.estimate(bank, 512)
        target = base["target"]
        self.assertEqual((target, base["new_delay"], base["limited"]), (449, 449, False))

        # (lower, upper): new delay, limited
        cases = {
            (target, 1023):           (target, False),
            (target + 1, 1023):       (target + 1, True),
            (0, target):              (target, False),
            (0, target - 1):          (target - 1, True),
            (target, target):         (target, False),
            (target + 1, target + 1): (target + 1, True),
            (target - 1, target - 1): (target - 1, True),
            (400, 600):               (target, False),
            (600, 700):               (600, True),
            (100, 300):               (300, True),
        }
        for (lower, upper), expected in cases.items():
            fit = model.estimate(bank, 512, window=model.window_word(lower, upper))
            self.assertEqual((fit["new_delay"], fit["limited"]), expected, (lower, upper))
            self.assertEqual((fit["mean"], fit["target"]), (base["mean"], target))
            self.assertFalse(fit["empty_window"])

    def test_lower_above_upper_loads_nothing(self):
        bank = slope_bank(1.0)
        base = model.estimate(bank, 512)
        for lower, upper in ((450, 449), (600, 400), (1023, 0)):
            fit = model.estimate(bank, 512, window=model.window_word(lower, upper))
            self.assertIsNone(fit["new_delay"])
            self.assertTrue(fit["limited"] and fit["empty_window"])
            self.assertFalse(fit["low_weight"])
            self.assertEqual(fit["mean"], base["mean"])

        # the loop then goes on to WAIT exactly as after a low-weight fit
        empty = window_run(self.slots, 600, 400, wait_frames=3)
        weak = window_run(self.slots, wait_frames=3, threshold=1 << 20)
        self.assertGreaterEqual(len(empty.fits), 2)
        self.assertTrue(all(f["limited"] and f["new_delay"] is None for f in empty.fits))
        self.assertTrue(all(f["low_weight"] for f in weak.fits))
        self.assertEqual((empty.loads, empty.delay), ([], 512))
        self.assertTrue(empty.window_flag)
        self.assertFalse(empty.low_weight)
        self.assertEqual(empty.loop_mean, empty.fits[-1]["mean"])
        self.assertNotEqual(empty.loop_mean, 0)
        self.assertEqual([f["time"] for f in empty.fits], [f["time"] for f in weak.fits])
        self.assertEqual([f["index"] for f in empty.frames if f["admitted"]],
                         [f["index"] for f in weak.frames if f["admitted"]])

    def test_low_weight_fit_ignores_window(self):
        bank = slope_bank(1.0)
        for lower, upper in ((600, 700), (600, 400)):
            fit = model.estimate(bank, 512, threshold=1 << 30,
                                 window=model.window_word(lower, upper))
            self.assertTrue(fit["low_weight"])
            self.assertIsNone(fit["target"])
            self.assertFalse(fit["limited"])

            result = window_run(self.slots, lower, upper, threshold=1 << 20)
            self.assertTrue(result.fits and all(f["low_weight"] for f in result.fits))
            self.assertEqual(result.loads, [])
            self.assertFalse(result.window_flag)
            self.assertTrue(result.low_weight)
            self.assertEqual(result.loop_mean, 0)

    def test_reset_window_is_release_1_1(self):
        self.assertEqual(model.REGISTER_RESET["delay_window"], 0x03FF0000)
        self.assertEqual(model.window_bounds(model.REGISTER_RESET["delay_window"]), (0, 1023))

        # loop case of release 1.1, with and without an explicit reset window
        case, result = vectors.build("loop", 6, 7)
        self.assertEqual([(l["frame"], l["delay"]) for l in result.loads], [(29, 352), (58, 350)])
        self.assertEqual([f["new_delay"] for f in result.fits], [352, 350])
        self.assertFalse(result.window_flag or any(f["limited"] for f in result.fits))
        registers = dict(case["registers"], delay_window=model.window_word(0, 1023))
        explicit = model.run(case["slots"], taps=6, registers=registers)
        self.assertEqual(explicit.bins, result.bins)
        self.assertEqual(explicit.loads, result.loads)

        # the release 1.1 clamp at the ends of the range, now flagged
        fit = model.estimate(slope_bank(1.0), 10)
        self.assertEqual((fit["target"], fit["new_delay"], fit["limited"]), (-53, 0, True))
        fit = model.estimate(slope_bank(-2.0), 1000)
        self.assertEqual((fit["target"], fit["new_delay"], fit["limited"]), (1128, 1023, True))

    def test_limited_loads_count_and_flag_is_sticky(self):
        result = window_run(self.slots, 400, 600)
        self.assertEqual([l["delay"] for l in result.loads], [400, 400])
        self.assertEqual([f["limited"] for f in result.fits], [True, True])
        self.assertEqual([l["frame"] for l in result.loads],
                         [l["frame"] for l in self.reference.loads])
        for load in result.loads:
            admitted = [f["index"] for f in result.frames
                        if f["admitted"] and f["index"] >= load["frame"]]
            self.assertEqual(admitted[0], load["frame"])

        # a reset window written during the first FIT frees the second fit
        during = first_frame_after(result, result.fits[0]["start"])
        freed = window_run(self.slots, 400, 600, window_writes=[(during, 0x03FF0000)])
        self.assertTrue(freed.fits[0]["limited"])
        self.assertFalse(freed.fits[1]["limited"])
        self.assertEqual(freed.fits[1]["new_delay"], freed.fits[1]["target"])
        self.assertTrue(freed.window_flag)

    def test_open_loop_writes_not_limited(self):
        frames = 8
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        rng = np.random.default_rng(52)
        slots = vectors.stream(*vectors.sideband_noise(rng, length, 28, 1), frames)
        registers = {"delay_window": model.window_word(400, 600), "delay": 700}
        writes = [(2, 100), (4, 1023), (6, 500)]
        result = model.run(slots, registers=registers, delay_writes=writes,
                           window_writes=[(3, model.window_word(450, 460))])
        self.assertEqual([(l["frame"], l["delay"]) for l in result.loads], writes)
        self.assertEqual([f["delay"] for f in result.frames[:2]], [700, 700])
        self.assertFalse(result.window_flag)

    def test_closed_loop_from_delay_outside_window(self):
        frames = 40
        length = vectors.LEAD_IN + frames * model.FRAME + vectors.TAIL
        rng = np.random.default_rng(53)

        # ideal delay 650, above the window: the load stops at the upper bound
        high = vectors.stream(*vectors.sideband_noise(rng, length, 40, 1, lag=(512 - 650) / 64,
                                                      band=(0.02, 0.25)), frames)
        result = window_run(high, 400, 600, delay=700)
        fit = result.fits[0]
        self.assertAlmostEqual(fit["target"], 650, delta=8)
        self.assertEqual((fit["new_delay"], fit["limited"]), (600, True))
        self.assertEqual(result.loads[0]["delay"], 600)

        # ideal delay 500, inside the window: the target is loaded unchanged
        inside = vectors.stream(*vectors.sideband_noise(rng, length, 40, 1, lag=(512 - 500) / 64,
                                                        band=(0.02, 0.25)), frames)
        result = window_run(inside, 400, 600, delay=700)
        fit = result.fits[0]
        self.assertAlmostEqual(fit["target"], 500, delta=8)
        self.assertEqual((fit["new_delay"], fit["limited"]), (fit["target"], False))
        self.assertFalse(result.window_flag)

    def test_window_taken_at_fit_start(self):
        start = self.reference.fits[0]["start"]
        end = self.reference.fits[0]["time"]
        before = last_frame_before(self.reference, start)
        during = first_frame_after(self.reference, start)
        late = last_frame_before(self.reference, end)
        self.assertLess(during, late)
        window = model.window_word(400, 600)

        early = window_run(self.slots, window_writes=[(before, window)])
        self.assertEqual(early.fits[0]["window"], (400, 600))
        self.assertEqual((early.fits[0]["new_delay"], early.fits[0]["limited"]), (400, True))

        for frame in (during, late):
            result = window_run(self.slots, window_writes=[(frame, window)])
            first, second = result.fits[:2]
            self.assertEqual(first["window"], (0, 1023))
            self.assertEqual((first["new_delay"], first["limited"]),
                             (self.reference.fits[0]["new_delay"], False))
            self.assertEqual(second["window"], (400, 600))
            self.assertEqual((second["new_delay"], second["limited"]), (400, True))


if __name__ == "__main__":
    unittest.main()
