# ============================================================================
# sbs_model.py  Bit-exact reference model of the sideband separator
# ============================================================================

import heapq
import math

import numpy as np

from coefficients import (centre_tap, coefficient_table, ideal_gains,
                          step_coefficients, unpack_gain)

FRAME = 256
BINS = 128
I_DELAY = 8
DELAY_RESET = 512
DELAY_MAX = 1023

REGISTER_RESET = {
    "delay":       DELAY_RESET,
    "closed":      0,
    "loop_shift":  0,
    "int_frames":  1,
    "wait_frames": 0,
    "threshold":   0x00001000,
    "delay_window": 0x03FF0000,
}

# RTL latencies that only move a loop load by whole frames. Cycles are counted
# on the FIR timeline, where a frame starts at its first FIR output slot.
LATENCY = {
    "xspec_arrival": 560,   # frame start to bin 0 at u_xspec
    "xspec_span":    258,   # bin 0 at u_xspec to the last write-back
    "fit_phase":     241,   # FIT starts this far into a FIR frame, at the always-on frame boundary
    "fit":           4505,  # FIT start to the load request (35 cycles a bin, then the hand-over)
    "loader":        8,     # load request to the last cycle that still catches a frame start
}


class WidthError(ArithmeticError):
    pass


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def round_half_up(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE = np.array([bit_reverse(p) for p in range(FRAME)])


def window_bounds(word):
    return word & DELAY_MAX, (word >> 16) & DELAY_MAX


def window_word(lower, upper):
    return ((upper & DELAY_MAX) << 16) | (lower & DELAY_MAX)


def check_width(re, im, width, where):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if re.min() < low or re.max() > high or im.min() < low or im.max() > high:
        raise WidthError("%s exceeds %d bits" % (where, width))


# ----------------------------------------------------------------------------
# Port acceptance and frame tracker
# ----------------------------------------------------------------------------

def accept_slots(slots, accept_from=0):
    slots = np.asarray(slots, dtype=np.int64).reshape(-1, 4)
    sample_i = slots[:, 0].copy()
    sample_q = slots[:, 1].copy()
    valid = slots[:, 2].astype(bool)
    sync = slots[:, 3].astype(bool)
    valid[:accept_from] = False
    sync[:accept_from] = False
    return sample_i, sample_q, valid, sync


def track_frames(valid, sync):
    # Slots before the first sync belong to frames whose phase is unknown
    # outside the chip, so the model starts its frame count at that sync.
    starts = []
    count = None
    for m in range(len(valid)):
        if valid[m] and sync[m]:
            resync = count is None or count != FRAME - 1
            starts.append({"start": m, "synced": True, "resync": resync})
            count = 0
        elif count is not None:
            count = (count + 1) % FRAME
            if count == 0:
                starts.append({"start": m, "synced": False, "resync": False})
    for index, frame in enumerate(starts):
        frame["index"] = index
        if index + 1 < len(starts):
            frame["length"] = starts[index + 1]["start"] - frame["start"]
        else:
            frame["length"] = min(FRAME, len(valid) - frame["start"])
    return starts


def frame_bad_reasons(frames, index, slot_valid):
    frame = frames[index]
    reasons = []
    if frame["length"] < FRAME:
        reasons.append("short")
    if not frame["synced"]:
        reasons.append("unsynced")
    if not slot_valid.all():
        reasons.append("invalid slot")
    if index + 1 < len(frames) and frames[index + 1]["resync"]:
        reasons.append("cut by resync")
    if index + 2 < len(frames) and frames[index + 2]["resync"]:
        reasons.append("before a cut frame")
    return reasons


# ----------------------------------------------------------------------------
# Ingress delays and FIR
# ----------------------------------------------------------------------------

class FrontEnd:
    # Holds the input stream and the delay in effect for every slot of the
    # FIR timeline, on which input slot m reaches the FIR as slot m and the
    # I path and the frame markers arrive I_DELAY + C slots later.

    def __init__(self, sample_i, sample_q, valid, taps, coef_table, delay):
        self.taps = taps
        self.centre = centre_tap(taps)
        self.offset = I_DELAY + self.centre
        self.sample_i = sample_i
        self.sample_q = sample_q
        self.valid = valid
        length = len(sample_i) + self.offset + FRAME
        self.d_int = np.full(length, delay >> 6, dtype=np.int64)
        self.step = np.full(length, delay & 63, dtype=np.int64)
        self.coef_sets = np.array([step_coefficients(taps, coef_table, s)
                                   for s in range(64)], dtype=np.int64)

    def load(self, slot, delay):
        self.d_int[slot:] = delay >> 6
        self.step[slot:] = delay & 63

    def _take(self, data, index, fill):
        inside = (index >= 0) & (index < len(data))
        return np.where(inside, data[np.clip(index, 0, len(data) - 1)], fill)

    def frame(self, fir_start, length):
        n = np.arange(fir_start, fir_start + length)

        # I path
        source = n - self.offset
        xi = 4 * self._take(self.sample_i, source, 0)
        iv = self._take(self.valid, source, False)

        # Q integer delay, per slot of the FIR window
        window = n[:, None] - np.arange(self.taps)[None, :]
        d_int = self.d_int[np.clip(window, 0, len(self.d_int) - 1)]
        q_source = window - d_int
        q_d = self._take(self.sample_q, q_source, 0)
        qv_d = self._take(self.valid, q_source, False)

        # fractional delay
        coef = self.coef_sets[self.step[n]]
        acc = (coef * q_d).sum(axis=1)
        xq = saturate(round_half_up(acc, 4), 10)
        slot_valid = iv & qv_d.all(axis=1)
        return xi, xq, slot_valid


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def twiddle_factor(exponent, size):
    angle = 2 * math.pi * exponent / size

    def quantise(v):
        r = math.floor(v + 0.5) if v >= 0 else -math.floor(-v + 0.5)
        return min(max(r, -2048), 2047)

    return quantise(2048 * math.cos(angle)), quantise(-2048 * math.sin(angle))


def _twiddle_table(size):
    quarter = size // 4
    exponents = np.array([n * r for r in (0, 2, 1, 3) for n in range(quarter)])
    pairs = [twiddle_factor(int(e), size) for e in exponents]
    wr = np.array([p[0] for p in pairs], dtype=np.int64)
    wi = np.array([p[1] for p in pairs], dtype=np.int64)
    return exponents, wr, wi


TWIDDLES = {size: _twiddle_table(size) for size in (256, 64, 16)}

ODD_WIDTH = (11, 14, 16, 17)
EVEN_WIDTH = (12, 15, 17, 17)
TWIDDLE_WIDTH = (13, 15, 17)


def fft_frame(re, im):
    # Output in position order, so position P holds X[bitrev8(P)] / 8
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    check_width(re, im, 10, "FFT input")

    for pair in range(4):
        size = FRAME >> (2 * pair)
        half = size // 2
        quarter = size // 4
        last = pair == 3
        yr = re.reshape(-1, size)
        yi = im.reshape(-1, size)

        # odd stage
        ar = np.concatenate((yr[:, :half] + yr[:, half:], yr[:, :half] - yr[:, half:]), axis=1)
        ai = np.concatenate((yi[:, :half] + yi[:, half:], yi[:, :half] - yi[:, half:]), axis=1)
        if last:
            ar = round_half_up(ar, 1)
            ai = round_half_up(ai, 1)
        check_width(ar, ai, ODD_WIDTH[pair], "stage %d" % (2 * pair + 1))

        # even stage, with -j on the lower half
        a0r, a1r, a2r, a3r = (ar[:, g * quarter:(g + 1) * quarter] for g in range(4))
        a0i, a1i, a2i, a3i = (ai[:, g * quarter:(g + 1) * quarter] for g in range(4))
        rot_r = a3i
        rot_i = -a3r
        br = np.concatenate((a0r + a1r, a0r - a1r, a2r + rot_r, a2r - rot_r), axis=1)
        bi = np.concatenate((a0i + a1i, a0i - a1i, a2i + rot_i, a2i - rot_i), axis=1)
        if last:
            br = round_half_up(br, 1)
            bi = round_half_up(bi, 1)
        check_width(br, bi, EVEN_WIDTH[pair], "stage %d" % (2 * pair + 2))

        # twiddle
        if not last:
            exponents, wr, wi = TWIDDLES[size]
            zr = round_half_up(br * wr - bi * wi, 11)
            zi = round_half_up(br * wi + bi * wr, 11)
            keep = exponents == 0
            br = np.where(keep, br, zr)
            bi = np.where(keep, bi, zi)
            check_width(br, bi, TWIDDLE_WIDTH[pair], "twiddle %d" % (pair + 1))

        re = br.reshape(-1)
        im = bi.reshape(-1)

    out_re = round_half_up(re, 1)
    out_im = round_half_up(im, 1)
    check_width(out_re, out_im, 16, "FFT output")
    return out_re, out_im


def natural_order(out_re, out_im):
    re = np.empty(FRAME, dtype=np.int64)
    im = np.empty(FRAME, dtype=np.int64)
    re[BIT_REVERSE] = out_re
    im[BIT_REVERSE] = out_im
    return re, im


def fft_error(re, im):
    # Largest deviation of the fixed-point FFT from numpy's X / 8, in LSB
    out_re, out_im = natural_order(*fft_frame(re, im))
    reference = np.fft.fft(np.asarray(re, float) + 1j * np.asarray(im, float)) / 8
    error = (out_re + 1j * out_im) - reference
    return float(max(np.abs(error.real).max(), np.abs(error.imag).max()))


# ----------------------------------------------------------------------------
# Reorder, pair and combiner
# ----------------------------------------------------------------------------

def reorder_pairs(out_re, out_im):
    re, im = natural_order(out_re, out_im)
    k = np.arange(BINS)
    mirror = (FRAME - k) % FRAME
    return (re[k], im[k]), (re[mirror], im[mirror])


def pair(a, b):
    (a_re, a_im), (b_re, b_im) = a, b
    i_re = (a_re + b_re) >> 1
    i_im = (a_im - b_im) >> 1
    q_re = (a_im + b_im) >> 1
    q_im = (b_re - a_re) >> 1
    return (i_re, i_im), (q_re, q_im)


def gain_arrays(gain_words):
    pairs = [unpack_gain(w) for w in gain_words]
    re = np.array([p[0] for p in pairs], dtype=np.int64).reshape(BINS, 2)
    im = np.array([p[1] for p in pairs], dtype=np.int64).reshape(BINS, 2)
    return re, im


def combine(i_part, q_part, gains):
    # Returns re and im as (bin, sideband) arrays
    (i_re, i_im), (q_re, q_im) = i_part, q_part
    g_re, g_im = gains
    p_re = g_re * q_re[:, None] - g_im * q_im[:, None]
    p_im = g_re * q_im[:, None] + g_im * q_re[:, None]
    out_re = saturate(i_re[:, None] + round_half_up(p_re, 14), 16)
    out_im = saturate(i_im[:, None] + round_half_up(p_im, 14), 16)
    return out_re, out_im


# ----------------------------------------------------------------------------
# Cross-spectrum
# ----------------------------------------------------------------------------

def cross_products(i_part, q_part):
    (i_re, i_im), (q_re, q_im) = i_part, q_part
    p_re = i_re * q_re + i_im * q_im
    p_im = i_im * q_re - i_re * q_im
    return p_re >> 11, p_im >> 11


def accumulate(bank, product, first):
    if first:
        return (product[0].copy(), product[1].copy()), False
    sum_re = bank[0] + product[0]
    sum_im = bank[1] + product[1]
    clamped_re = saturate(sum_re, 32)
    clamped_im = saturate(sum_im, 32)
    clamped = bool((clamped_re != sum_re).any() or (clamped_im != sum_im).any())
    return (clamped_re, clamped_im), clamped


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

def _atan_table():
    table = []
    for i in range(16):
        v = 65536 * math.atan(2.0 ** -i) / (2 * math.pi)
        table.append(int(math.floor(v + 0.5)))
    return table


CORDIC_ANGLES = _atan_table()


def cordic_vector(re, im):
    x = int(re)
    y = int(im)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z % 65536, x


def estimate(bank, delay, threshold=REGISTER_RESET["threshold"],
             loop_shift=REGISTER_RESET["loop_shift"],
             window=REGISTER_RESET["delay_window"]):
    phase = []
    magnitude = []
    for k in range(BINS):
        p, m = cordic_vector(bank[0][k], bank[1][k])
        phase.append(p)
        magnitude.append(m)

    weight_sum = 0
    weighted_error = 0
    for k in range(1, BINS - 1):
        difference = (phase[k + 1] - phase[k]) % 65536
        error = to_signed(2 * difference, 16)
        weight = min(magnitude[k], magnitude[k + 1]) >> 8
        weight_sum += weight
        weighted_error += weight * error

    result = {
        "weight": weight_sum,
        "weighted_error": weighted_error,
        "phase": phase,
        "magnitude": magnitude,
        "delay_before": delay,
        "window": window_bounds(window),
    }
    if weight_sum < (threshold & 0xFFFFFFFF):
        result.update(low_weight=True, mean=None, correction=0, target=None,
                      new_delay=None, limited=False, empty_window=False)
        return result

    # signed division truncating toward zero
    mean = abs(weighted_error) // weight_sum
    if weighted_error < 0:
        mean = -mean
    correction = mean >> (3 + loop_shift)
    target = delay - correction

    # delay window
    lower, upper = result["window"]
    empty = lower > upper
    new_delay = None if empty else min(max(target, lower), upper)
    result.update(low_weight=False, mean=mean, correction=correction, target=target,
                  new_delay=new_delay, limited=target < lower or target > upper,
                  empty_window=empty)
    return result


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.bins = []
        self.loads = []
        self.frames = []
        self.fits = []
        self.xspec_saturated = False
        self.window_flag = False
        self.low_weight = False
        self.loop_mean = 0

    @property
    def bad_frames(self):
        return sum(1 for f in self.frames if f["bad"])

    @property
    def good_frames(self):
        return [f["index"] for f in self.frames if not f["bad"]]


def frame_spectrum(xi, xq, gains):
    out_re, out_im = fft_frame(xi, xq)
    a, b = reorder_pairs(out_re, out_im)
    i_part, q_part = pair(a, b)
    spec_re, spec_im = combine(i_part, q_part, gains)
    return i_part, q_part, spec_re, spec_im


def run(slots, taps=8, coef_table=None, gain_table=None, registers=None,
        delay_writes=(), window_writes=(), latency=None, accept_from=0, flush_frames=2):
    """Simulate the data path and the loop over an input slot stream.

    slots: (N, 4) integers per slot (sample_i, sample_q, sample_valid,
    sample_sync) after the port register. registers: overrides of
    REGISTER_RESET; "delay" is the delay in effect when the stream starts.
    delay_writes: (frame, delay) pairs of an open loop, each applied at the
    start of that frame. window_writes: (frame, word) pairs of DELAY_WINDOW
    writes, each made at the FIR start of that frame. latency: overrides of
    LATENCY (closed loop only).
    Returns a Result whose bins are (frame, sideband, bin, re, im) tuples.
    """
    regs = dict(REGISTER_RESET)
    regs.update(registers or {})
    lat = dict(LATENCY)
    lat.update(latency or {})
    if coef_table is None:
        coef_table = coefficient_table(taps)
    if gain_table is None:
        gain_table = ideal_gains()
    gains = gain_arrays(gain_table)
    closed = bool(regs["closed"])
    if closed and delay_writes:
        raise ValueError("DELAY writes load nothing while the loop is closed")
    writes = dict(delay_writes)

    # flush with idle slots so the last frames leave the pipeline
    slots = np.asarray(slots, dtype=np.int64).reshape(-1, 4)
    slots = np.vstack((slots, np.zeros((flush_frames * FRAME, 4), dtype=np.int64)))
    sample_i, sample_q, valid, sync = accept_slots(slots, accept_from)
    frames = track_frames(valid, sync)
    front = FrontEnd(sample_i, sample_q, valid, taps, coef_table, regs["delay"])
    int_frames = regs["int_frames"] or 1024

    # DELAY_WINDOW as (FIR time of the write, word)
    window_log = [(-1, regs["delay_window"])]
    for index, word in sorted(window_writes):
        window_log.append((frames[index]["start"] + front.offset, word))

    def window_at(time):
        return [word for written, word in window_log if written < time][-1]

    result = Result()
    loop = {
        "state":     "INTEGRATE" if closed else "OPEN",
        "delay":     regs["delay"],
        "epoch":     0,
        "bank":      0,
        "admitted":  0,
        "wait_left": 0,
        "pending":   None,
        "ready":     None,
        "sums":      None,
        "fit_start": None,
    }
    events = []
    sequence = [0]
    frame_data = {}

    def schedule(time, kind, payload):
        sequence[0] += 1
        heapq.heappush(events, (time, sequence[0], kind, payload))

    def enter_integrate():
        loop["state"] = "INTEGRATE"
        loop["admitted"] = 0
        loop["bank"] ^= 1

    def enter_wait():
        loop["state"] = "WAIT"
        loop["wait_left"] = regs["wait_frames"]
        if loop["wait_left"] == 0:
            enter_integrate()

    def handle(time, kind, payload):
        if kind == "arrive":
            info = result.frames[payload]
            if (loop["state"] == "INTEGRATE" and loop["admitted"] < int_frames
                    and not info["bad"] and info["epoch"] == loop["epoch"]):
                first = loop["admitted"] == 0
                loop["sums"], clamped = accumulate(loop["sums"], frame_data.pop(payload), first)
                result.xspec_saturated |= clamped
                loop["admitted"] += 1
                info["admitted"] = True
                if loop["admitted"] == int_frames:
                    schedule(time + lat["xspec_span"], "written", payload)
            else:
                frame_data.pop(payload, None)
        elif kind == "written":
            loop["state"] = "FIT"
            begin = fit_start_after(time)
            loop["fit_start"] = begin
            schedule(begin + lat["fit"], "fitted", payload)
        elif kind == "fitted":
            fit = estimate(loop["sums"], loop["delay"], regs["threshold"], regs["loop_shift"],
                           window_at(loop["fit_start"]))
            fit["start"] = loop["fit_start"]
            fit["time"] = time
            fit["bank"] = loop["bank"]
            result.fits.append(fit)
            result.window_flag |= fit["limited"]
            result.low_weight = fit["low_weight"]
            if not fit["low_weight"]:
                result.loop_mean = fit["mean"]
            if fit["new_delay"] is None:
                enter_wait()
            else:
                loop["state"] = "LOAD"
                loop["pending"] = fit["new_delay"]
                loop["ready"] = time + lat["loader"]

    def fit_start_after(time):
        starts = [frame["start"] + front.offset for frame in frames if frame["start"] + front.offset <= time]
        begin = (starts[-1] if starts else 0) + lat["fit_phase"]
        while begin < time:
            begin += FRAME
        return begin

    def apply_load(index, fir_start, delay, source, margin=None):
        front.load(fir_start, delay)
        loop["delay"] = delay
        loop["epoch"] ^= 1
        result.loads.append({"frame": index, "fir_slot": fir_start,
                             "input_slot": frames[index]["start"], "delay": delay,
                             "epoch": loop["epoch"], "source": source, "margin": margin})

    for frame in frames:
        index = frame["index"]
        fir_start = frame["start"] + front.offset
        while events and events[0][0] < fir_start:
            time, _, kind, payload = heapq.heappop(events)
            handle(time, kind, payload)

        # pending load and wait count at the frame start
        if closed:
            if loop["state"] == "LOAD" and loop["ready"] < fir_start:
                apply_load(index, fir_start, loop["pending"], "loop", fir_start - loop["ready"])
                enter_wait()
            elif loop["state"] == "WAIT":
                loop["wait_left"] -= 1
                if loop["wait_left"] <= 0:
                    enter_integrate()
        elif index in writes:
            apply_load(index, fir_start, writes[index], "register")

        if frame["start"] + FRAME > len(valid):
            break

        # frame through the data path
        length = frame["length"]
        xi, xq, slot_valid = front.frame(fir_start, length)
        reasons = frame_bad_reasons(frames, index, slot_valid)
        info = {
            "index":      index,
            "start":      frame["start"],
            "fir_start":  fir_start,
            "length":     length,
            "synced":     frame["synced"],
            "resync":     frame["resync"],
            "epoch":      loop["epoch"],
            "delay":      loop["delay"],
            "bad":        bool(reasons),
            "reasons":    reasons,
            "admitted":   False,
        }
        result.frames.append(info)
        if info["bad"]:
            schedule(fir_start + lat["xspec_arrival"], "arrive", index)
            continue

        i_part, q_part, spec_re, spec_im = frame_spectrum(xi, xq, gains)
        info["xi"] = xi
        info["xq"] = xq
        for k in range(BINS):
            for sideband in (0, 1):
                result.bins.append((index, sideband, k,
                                    int(spec_re[k, sideband]), int(spec_im[k, sideband])))
        if closed:
            frame_data[index] = cross_products(i_part, q_part)
        schedule(fir_start + lat["xspec_arrival"], "arrive", index)

    while events:
        time, _, kind, payload = heapq.heappop(events)
        handle(time, kind, payload)
    result.state = loop["state"]
    result.delay = loop["delay"]
    result.pending_delay = loop["pending"] if loop["state"] == "LOAD" else None
    return result
