#!/usr/bin/env python3
# Nandina-CTP reference model

import argparse
import math
import sys
from decimal import Decimal, localcontext
from fractions import Fraction
from pathlib import Path

import numpy as np

FRAMES = 128
PIXELS = 64
BEATS_PER_FRAME = 16
BEATS_PER_SEGMENT = FRAMES * BEATS_PER_FRAME
PARTS = 4
PAIRS = 8
BINS = 64
FFT_POINTS = 128
FFT_STAGES = 7

CTRL_RESET = 0x41
BG_MAX = (1 << 15) - 1
RAW_BACKGROUND = 2048 << 3

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

# Set by --perturb-twiddle to show that the self-test catches a wrong table.
twiddle_perturbation = None


# register fields

def ctrl_fields(ctrl):
    return ctrl & 1, (ctrl >> 4) & 0xF


def ctrl_raw(ctrl):
    return (ctrl >> 1) & 1


def make_ctrl(bg_enable, bg_shift, raw=0):
    return (bg_enable & 1) | ((raw & 1) << 1) | ((bg_shift & 0xF) << 4)


# CTRL in force at the first beat of each frame of a segment
def frame_ctrl(ctrl):
    values = np.broadcast_to(np.asarray(ctrl, dtype=np.int64), (FRAMES,))
    return values & 1, (values >> 1) & 1, (values >> 4) & 0xF


def resamp_fields(value):
    return value & 0x7F, (value >> 8) & 0xFF


def make_resamp(index, weight):
    return (index & 0x7F) | ((weight & 0xFF) << 8)


def identity_table():
    return [make_resamp(n, 0) for n in range(FRAMES)]


# camera beats

def unpack_segment(beats):
    beats = np.asarray(beats, dtype=np.int64)
    if beats.shape != (BEATS_PER_SEGMENT,):
        raise ValueError(f"a segment is {BEATS_PER_SEGMENT} beats, got {beats.shape}")
    lanes = np.stack([(beats >> (12 * lane)) & 0xFFF for lane in range(4)], axis=-1)
    return lanes.reshape(FRAMES, PIXELS)


def pack_segment(raw):
    raw = np.asarray(raw, dtype=np.int64)
    if raw.shape != (FRAMES, PIXELS) or raw.min() < 0 or raw.max() > 4095:
        raise ValueError("raw pixels must be [128, 64] values within 0 to 4095")
    lanes = raw.reshape(BEATS_PER_SEGMENT, 4)
    beats = np.zeros(BEATS_PER_SEGMENT, dtype=np.int64)
    for lane in range(4):
        beats |= lanes[:, lane] << (12 * lane)
    return [int(beat) for beat in beats]


# background subtraction and update

# A RAW frame subtracts the fixed 2,048 (12.3) in place of its entry.
def subtract_background(raw, bg, raw_mode=0):
    raw = np.asarray(raw, dtype=np.int64)
    bg = np.asarray(bg, dtype=np.int64)
    frame_bg = np.where(np.asarray(raw_mode, dtype=np.int64) != 0, RAW_BACKGROUND, bg)
    difference = (raw << 3) - frame_bg[:, None]
    return np.clip(difference >> 3, -2048, 2047)


# bg_enable, bg_shift and raw_mode may be given for each frame
def update_background(raw, bg, bg_enable, bg_shift, raw_mode=0):
    bg = np.asarray(bg, dtype=np.int64)
    enabled = (np.asarray(bg_enable, dtype=np.int64) != 0) & (np.asarray(raw_mode, dtype=np.int64) == 0)
    if not np.any(enabled):
        return bg.copy()
    frame_sum = np.asarray(raw, dtype=np.int64).sum(axis=1)
    mean = frame_sum >> 3
    updated = np.where(enabled, bg + ((mean - bg) >> np.asarray(bg_shift, dtype=np.int64)), bg)
    if updated.min() < 0 or updated.max() > BG_MAX:
        raise AssertionError("background left its 15-bit range")
    return updated


# resampling

def interpolate(x, table):
    x = np.asarray(x, dtype=np.int64)
    fields = [resamp_fields(value) for value in table]
    index = np.array([field[0] for field in fields], dtype=np.int64)
    weight = np.array([field[1] for field in fields], dtype=np.int64)
    index_next = np.minimum(index + 1, FRAMES - 1)
    low = x[..., index]
    step = x[..., index_next] - low
    return low + ((weight * step) >> 8)


# fixed tables

def cos_turn(m, points):
    # Take quarter turns exactly, because the rounding formulas land on exact
    # ties there (h[32] = 16384) and a double cos would round them down.
    if (4 * m) % points == 0:
        return Fraction([1, 0, -1, 0][(4 * m // points) % 4])
    return Fraction(math.cos(2 * math.pi * m / points))


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def hann_table():
    half = Fraction(1, 2)
    return np.array([round_half_up(32767 * (half - half * cos_turn(n, FFT_POINTS)))
                     for n in range(FFT_POINTS)], dtype=np.int64)


def twiddle_table():
    cosine = np.array([round_half_up(16384 * cos_turn(m, FFT_POINTS))
                       for m in range(FFT_POINTS // 2)], dtype=np.int64)
    sine = np.array([round_half_up(16384 * cos_turn(FFT_POINTS // 4 - m, FFT_POINTS))
                     for m in range(FFT_POINTS // 2)], dtype=np.int64)
    if twiddle_perturbation is not None:
        cosine[twiddle_perturbation] += 1
    return cosine, sine


def window(y):
    v = (np.asarray(y, dtype=np.int64) * hann_table()) >> 12
    if np.abs(v).max() > 16384:
        raise AssertionError("windowed sample beyond 16384")
    return v


# FFT

def check_16bit(name, *arrays):
    for array in arrays:
        if array.min() < -32768 or array.max() > 32767:
            raise AssertionError(f"{name} left the 16-bit range")


def fft_stage(re, im, stage, cosine, sine):
    span = 64 >> stage
    shape = re.shape
    re = re.reshape(shape[:-1] + (FFT_POINTS // (2 * span), 2, span))
    im = im.reshape(shape[:-1] + (FFT_POINTS // (2 * span), 2, span))
    a_re, b_re = re[..., 0, :], re[..., 1, :]
    a_im, b_im = im[..., 0, :], im[..., 1, :]

    top_re = (a_re + b_re) >> 1
    top_im = (a_im + b_im) >> 1
    d_re = (a_re - b_re) >> 1
    d_im = (a_im - b_im) >> 1

    t = np.arange(span) << stage
    bot_re = (d_re * cosine[t] + d_im * sine[t]) >> 14
    bot_im = (d_im * cosine[t] - d_re * sine[t]) >> 14

    out_re = np.stack([top_re, bot_re], axis=-2).reshape(shape)
    out_im = np.stack([top_im, bot_im], axis=-2).reshape(shape)
    check_16bit(f"FFT stage {stage}", out_re, out_im)
    return out_re, out_im


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


BITREV = np.array([bitrev7(r) for r in range(FFT_POINTS)], dtype=np.int64)


def fft_positions(z_re, z_im):
    re = np.asarray(z_re, dtype=np.int64)
    im = np.asarray(z_im, dtype=np.int64)
    check_16bit("FFT input", re, im)
    cosine, sine = twiddle_table()
    for stage in range(FFT_STAGES):
        re, im = fft_stage(re, im, stage, cosine, sine)
    return re, im


def fft_bins(z_re, z_im):
    re, im = fft_positions(z_re, z_im)
    return re[..., BITREV], im[..., BITREV]


# separation and magnitude

def separate(bin_re, bin_im):
    k = np.arange(BINS)
    mirror = (FFT_POINTS - k) % FFT_POINTS
    zr, zi = bin_re[..., k], bin_im[..., k]
    wr, wi = bin_re[..., mirror], bin_im[..., mirror]
    a_re = (zr + wr) >> 1
    a_im = (zi - wi) >> 1
    b_re = (zi + wi) >> 1
    b_im = (wr - zr) >> 1
    return (a_re, a_im), (b_re, b_im)


def magnitude(re, im):
    re = np.abs(np.asarray(re, dtype=np.int64))
    im = np.abs(np.asarray(im, dtype=np.int64))
    high = np.maximum(re, im)
    low = np.minimum(re, im)
    return high + (low >> 2) + (low >> 3)


def depth_pairs(x_a, x_b, table):
    v_a = window(interpolate(x_a, table))
    v_b = window(interpolate(x_b, table))
    bin_re, bin_im = fft_bins(v_a, v_b)
    (a_re, a_im), (b_re, b_im) = separate(bin_re, bin_im)
    return magnitude(a_re, a_im), magnitude(b_re, b_im)


# segment stream

def beat_index(pair, k, part):
    return (pair * BINS + k) * PARTS + part


# ctrl is one CTRL value, or 128, one taken at the first beat of each frame
def process_segment(raw, bg, ctrl, table):
    bg_enable, raw_mode, bg_shift = frame_ctrl(ctrl)
    stored = subtract_background(raw, bg, raw_mode)
    bg_after = update_background(raw, bg, bg_enable, bg_shift, raw_mode)

    # pixel A of pair q in partition p is 16p + 2q, pixel B the next one
    pixels = stored.T.reshape(PARTS, PAIRS, 2, FRAMES)
    mag_a, mag_b = depth_pairs(pixels[:, :, 0, :], pixels[:, :, 1, :], table)
    if mag_a.max() > 0xFFFF or mag_b.max() > 0xFFFF:
        raise AssertionError("magnitude left 16 bits")

    # order beats by pair, then bin, then partition
    words = (mag_b << 16) | mag_a
    beats = words.transpose(1, 2, 0).reshape(BEATS_PER_SEGMENT)
    return beats, bg_after


# ctrl is one CTRL value for the whole stream, or one for each frame
def run_stream(ctrl, table, segments, bg=None):
    if len(table) != FRAMES:
        raise ValueError("the resampling table has 128 entries")
    per_frame = np.ndim(ctrl) > 0
    if per_frame and len(ctrl) != FRAMES * len(segments):
        raise ValueError(f"{len(ctrl)} CTRL values for {len(segments)} segments, expected one for each frame")
    bg = np.zeros(FRAMES, dtype=np.int64) if bg is None else np.asarray(bg, dtype=np.int64)
    depth = []
    backgrounds = []
    for number, beats in enumerate(segments):
        segment_ctrl = ctrl[number * FRAMES:(number + 1) * FRAMES] if per_frame else ctrl
        segment_depth, bg = process_segment(unpack_segment(beats), bg, segment_ctrl, table)
        depth.append(segment_depth)
        backgrounds.append(bg.copy())
    return depth, backgrounds


# hex files

def read_hex(path, bits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        try:
            value = int(text, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {line!r}") from None
        if value >> bits:
            raise ValueError(f"{path}:{number}: {text} is wider than {bits} bits")
        values.append(value)
    return values


def write_hex(path, values, digits, note):
    lines = [f"// {note}"]
    lines.extend(f"{int(value):0{digits}x}" for value in values)
    Path(path).write_text("\n".join(lines) + "\n")


def read_case(case_dir):
    case_dir = Path(case_dir)
    beats = read_hex(case_dir / "beats.hex", 48)
    table = read_hex(case_dir / "resamp.hex", 16)
    ctrl = read_hex(case_dir / "ctrl.hex", 32)
    if len(beats) == 0 or len(beats) % BEATS_PER_SEGMENT:
        raise ValueError(f"{case_dir}: beats.hex holds {len(beats)} beats, not whole segments")
    frames = len(beats) // BEATS_PER_FRAME
    if len(table) != FRAMES or len(ctrl) not in (1, frames):
        raise ValueError(f"{case_dir}: resamp.hex needs 128 lines and ctrl.hex one, or one for each frame ({frames})")
    segments = [beats[start:start + BEATS_PER_SEGMENT]
                for start in range(0, len(beats), BEATS_PER_SEGMENT)]
    return (ctrl[0] if len(ctrl) == 1 else ctrl), table, segments


def expected_case(case_dir):
    ctrl, table, segments = read_case(case_dir)
    depth, backgrounds = run_stream(ctrl, table, segments)
    return np.concatenate(depth), np.concatenate(backgrounds)


def write_expected(case_dir):
    case_dir = Path(case_dir)
    depth, backgrounds = expected_case(case_dir)
    note = "generated by model/ctp_model.py from beats.hex, resamp.hex and ctrl.hex"
    write_hex(case_dir / "depth.hex", depth, 8, note + ", do not edit")
    write_hex(case_dir / "bg.hex", backgrounds, 4, note + ", do not edit")
    return len(depth) // BEATS_PER_SEGMENT


# self-test

def high_precision_cos(m, points, digits=50):
    with localcontext() as context:
        context.prec = digits + 10
        pi = Decimal(0)
        # Machin's formula for pi
        for coefficient, base in ((16, 5), (-4, 239)):
            power = Decimal(1) / base
            n = 0
            series = Decimal(0)
            while abs(power) > Decimal(10) ** -(digits + 5):
                series += power / (2 * n + 1) * (-1) ** n
                power /= base * base
                n += 1
            pi += coefficient * series
        angle = 2 * pi * m / points
        result = Decimal(0)
        term = Decimal(1)
        n = 0
        while abs(term) > Decimal(10) ** -(digits + 5):
            result += term
            term *= -angle * angle / ((2 * n + 1) * (2 * n + 2))
            n += 1
        return result


class SelfTest:
    def __init__(self):
        self.failures = []
        self.count = 0

    def check(self, name, passed, detail=""):
        self.count += 1
        status = "pass" if passed else "FAIL"
        print(f"  {status}  {name}" + (f"  ({detail})" if detail else ""), flush=True)
        if not passed:
            self.failures.append(name)


def check_tables(test):
    print("tables", flush=True)
    hann = hann_table()
    cosine, sine = twiddle_table()

    # compare with a 50-digit evaluation away from the exact quarter turns
    worst_margin = 1.0
    hann_errors = []
    for n in range(FFT_POINTS):
        if (4 * n) % FFT_POINTS == 0:
            continue
        exact = 32767 * (Decimal("0.5") - Decimal("0.5") * high_precision_cos(n, FFT_POINTS)) + Decimal("0.5")
        worst_margin = min(worst_margin, float(abs(exact - exact.to_integral_value())))
        if int(exact.to_integral_value(rounding="ROUND_FLOOR")) != hann[n]:
            hann_errors.append(n)
    twiddle_errors = []
    for m in range(FFT_POINTS // 2):
        if (4 * m) % FFT_POINTS == 0:
            continue
        for table, turn in ((cosine, m), (sine, FFT_POINTS // 4 - m)):
            exact = 16384 * high_precision_cos(turn, FFT_POINTS) + Decimal("0.5")
            worst_margin = min(worst_margin, float(abs(exact - exact.to_integral_value())))
            if int(exact.to_integral_value(rounding="ROUND_FLOOR")) != table[m]:
                twiddle_errors.append(m)
    test.check("Hann table against 50-digit evaluation", not hann_errors,
               f"mismatch at n = {hann_errors}" if hann_errors else "")
    test.check("twiddle table against 50-digit evaluation", not twiddle_errors,
               f"mismatch at m = {sorted(set(twiddle_errors))}" if twiddle_errors else "")
    test.check("no table value near a rounding tie", worst_margin > 1e-6,
               f"closest {worst_margin:.2e}")

    quarter = tuple(int(value) for value in (hann[0], hann[32], hann[64], hann[96], cosine[0], sine[0], cosine[32], sine[32]))
    test.check("quarter-turn values", quarter == (0, 16384, 32767, 16384, 16384, 0, 0, 16384),
               f"h[0,32,64,96] c[0] s[0] c[32] s[32] = {quarter}")
    test.check("Hann table symmetric", all(hann[n] == hann[FFT_POINTS - n] for n in range(1, FFT_POINTS)))


def check_fft(test):
    print("FFT", flush=True)
    rng = np.random.RandomState(1)
    frames = 512
    z_re = rng.randint(-16384, 16385, size=(frames, FFT_POINTS))
    z_im = rng.randint(-16384, 16385, size=(frames, FFT_POINTS))
    bin_re, bin_im = fft_bins(z_re, z_im)
    reference = np.fft.fft(z_re + 1j * z_im, axis=-1) / FFT_POINTS
    error = (bin_re + 1j * bin_im) - reference
    worst = np.max(np.abs(error))
    rms = np.sqrt(np.mean(np.abs(error) ** 2))
    # Allow 6 LSB because each of the seven stages can add about 1 LSB of
    # floor and twiddle error, and a later stage never grows an error.
    test.check("random full-scale frames against numpy FFT / 128", worst < 6 and rms < 2,
               f"worst {worst:.2f} LSB, rms {rms:.2f} LSB over {frames} frames")

    impulse_re = np.zeros(FFT_POINTS, dtype=np.int64)
    impulse_re[0] = 16384
    re, im = fft_bins(impulse_re, np.zeros(FFT_POINTS, dtype=np.int64))
    test.check("impulse gives 128 in every bin", bool(np.all(re == 128) and np.all(im == 0)))

    n = np.arange(FFT_POINTS)
    tone_re = np.round(12000 * np.cos(2 * np.pi * 5 * n / FFT_POINTS)).astype(np.int64)
    tone_im = np.round(12000 * np.sin(2 * np.pi * 5 * n / FFT_POINTS)).astype(np.int64)
    re, im = fft_bins(tone_re, tone_im)
    peak = int(np.argmax(np.hypot(re, im)))
    test.check("complex tone lands in bin 5", peak == 5 and abs(re[5] - 12000) < 8,
               f"peak bin {peak}, Z[5] = {re[peak]}{im[peak]:+d}j")

    shifted = np.where(n == 1, 16384, 0)
    positions_re, _ = fft_positions(shifted, np.zeros(FFT_POINTS, dtype=np.int64))
    natural_re, _ = fft_bins(shifted, np.zeros(FFT_POINTS, dtype=np.int64))
    test.check("position r holds bin bitrev7(r)",
               all(positions_re[r] == natural_re[bitrev7(r)] for r in range(FFT_POINTS)))


def check_separation(test):
    print("separation and magnitude", flush=True)
    table = identity_table()
    n = np.arange(FRAMES)
    x_a = np.round(1800 * np.cos(2 * np.pi * 10 * n / FRAMES + 0.3)).astype(np.int64)
    x_b = np.round(1500 * np.cos(2 * np.pi * 37 * n / FRAMES + 1.1)).astype(np.int64)
    mag_a, mag_b = depth_pairs(x_a, x_b, table)
    peak_a = int(np.argmax(mag_a))
    peak_b = int(np.argmax(mag_b))
    crosstalk = max(mag_a[37] / mag_a[10], mag_b[10] / mag_b[37])
    test.check("tone of pixel A in bin 10, tone of pixel B in bin 37",
               peak_a == 10 and peak_b == 37,
               f"peaks {peak_a} and {peak_b}, heights {mag_a[10]} and {mag_b[37]}")
    test.check("crosstalk between pixels A and B below 1%", crosstalk < 0.01,
               f"{crosstalk:.4f}")

    mag_a_alone, _ = depth_pairs(x_a, np.zeros(FRAMES, dtype=np.int64), table)
    test.check("pixel A independent of pixel B within 2 LSB",
               int(np.max(np.abs(mag_a_alone - mag_a))) <= 2,
               f"largest change {int(np.max(np.abs(mag_a_alone - mag_a)))}")

    rng = np.random.RandomState(2)
    re = rng.randint(-32768, 32768, size=100000)
    im = rng.randint(-32768, 32768, size=100000)
    ratio = magnitude(re, im) / np.maximum(np.hypot(re, im), 1)
    big = np.hypot(re, im) > 1000
    test.check("magnitude estimate within -3% and +7% of |z|",
               ratio[big].min() > 0.97 and ratio[big].max() < 1.07,
               f"ratio {ratio[big].min():.4f} to {ratio[big].max():.4f}")
    test.check("magnitude of -32768 - 32768j fits 16 bits",
               int(magnitude(-32768, -32768)) == 45056)


def check_interpolation(test):
    print("background and resampling", flush=True)
    rng = np.random.RandomState(3)
    x = rng.randint(-2048, 2048, size=(200, FRAMES))
    table = [make_resamp(127, 255), make_resamp(127, 1), make_resamp(126, 255), make_resamp(126, 0)]
    table += [make_resamp(int(i), int(w)) for i, w in zip(rng.randint(0, 128, 124), rng.randint(0, 256, 124))]
    y = interpolate(x, table)
    test.check("i = 127 returns x[127] for any weight", bool(np.all(y[:, 0] == x[:, 127]) and np.all(y[:, 1] == x[:, 127])))
    expected = x[:, 126] + ((255 * (x[:, 127] - x[:, 126])) >> 8)
    test.check("i = 126, w = 255 mixes x[126] and x[127]", bool(np.all(y[:, 2] == expected)))
    test.check("w = 0 returns x[i]", bool(np.all(y[:, 3] == x[:, 126])))
    index = np.array([resamp_fields(value)[0] for value in table])
    neighbour = np.minimum(index + 1, 127)
    low = np.minimum(x[:, index], x[:, neighbour])
    high = np.maximum(x[:, index], x[:, neighbour])
    test.check("y lies between x[i] and x[i1]", bool(np.all((y >= low) & (y <= high))))
    extreme = interpolate(np.tile([-2048, 2047], 64), [make_resamp(0, 255), make_resamp(1, 255)] * 64)
    test.check("largest step rounds toward minus infinity",
               int(extreme[0]) == -2048 + 4079 and int(extreme[1]) == 2047 - 4080,
               f"y = {int(extreme[0])}, {int(extreme[1])}")

    raw = np.array([[0] * 32 + [4095] * 32] * 4)
    stored = subtract_background(raw, np.array([BG_MAX, 0, 16384, 16376]))
    test.check("subtraction saturates at -2048 and 2047",
               stored[0, 0] == -2048 and stored[0, 63] == (4095 * 8 - BG_MAX) >> 3
               and stored[1, 63] == 2047 and stored[2, 0] == -2048 and stored[3, 63] == 2047,
               f"{stored[0, 0]} {stored[0, 63]} {stored[1, 63]} {stored[2, 0]} {stored[3, 63]}")
    test.check("floor of a negative difference",
               int(subtract_background([[0] * 64], [1])[0, 0]) == -1)

    bg = np.zeros(FRAMES, dtype=np.int64)
    raw = rng.randint(0, 4096, size=(FRAMES, PIXELS))
    mean = raw.sum(axis=1) >> 3
    for _ in range(200):
        bg = update_background(raw, bg, 1, 4)
    test.check("background settles within 15 of the frame mean", bool(np.all(np.abs(mean - bg) <= 15)),
               f"largest gap {int(np.max(np.abs(mean - bg)))}")
    high = np.full(FRAMES, BG_MAX)
    falling = [update_background(raw, high, 1, shift) for shift in range(16)]
    test.check("a falling update never passes the mean",
               all(np.all(bg_next >= mean) for bg_next in falling) and np.all(falling[0] == mean))
    test.check("BG_EN = 0 keeps the table", bool(np.all(update_background(raw, bg, 0, 4) == bg)))


def check_raw(test):
    print("RAW mode", flush=True)
    rng = np.random.RandomState(4)
    pixels = np.arange(4096).reshape(FRAMES // 2, PIXELS)
    pixels = np.concatenate([pixels, pixels[::-1]])
    bg = rng.randint(0, BG_MAX + 1, FRAMES)
    raw_mode = np.arange(FRAMES) % 2
    stored = subtract_background(pixels, bg, raw_mode)
    test.check("RAW frame stores p - 2048 for every p, unclipped",
               bool(np.all(stored[1::2] == pixels[1::2] - 2048)))
    test.check("frames without RAW still subtract their entry",
               bool(np.all(stored[0::2] == subtract_background(pixels, bg)[0::2])))

    raw = rng.randint(0, 4096, size=(FRAMES, PIXELS))
    updated = update_background(raw, bg, 1, 4, raw_mode)
    normal = update_background(raw, bg, 1, 4)
    test.check("RAW frame keeps its entry with BG_EN = 1",
               bool(np.all(updated[1::2] == bg[1::2]) and np.all(updated[0::2] == normal[0::2])))

    segments = [pack_segment(raw)] * 2
    table = identity_table()
    single, single_bg = run_stream(CTRL_RESET, table, segments)
    framed, framed_bg = run_stream([CTRL_RESET] * (2 * FRAMES), table, segments)
    test.check("CTRL given for each frame without RAW matches one CTRL value",
               all(np.array_equal(a, b) for a, b in zip(single + single_bg, framed + framed_bg)))

    flat = pack_segment(np.full((FRAMES, PIXELS), 2048))
    depth, backgrounds = run_stream(make_ctrl(1, 4, raw=1), table, [flat])
    test.check("RAW segment of pixels at 2048 gives zero depth and leaves BG at 0",
               bool(np.all(depth[0] == 0) and np.all(backgrounds[0] == 0)))


def check_stream(test):
    print("segment stream", flush=True)
    depths = [5, 17, 29, 41, 53, 60, 11, 35]
    k = np.arange(FRAMES)[:, None]
    pixel = np.arange(PIXELS)[None, :]
    depth_of_pixel = np.array(depths)[pixel % len(depths)]
    raw = np.round(1100 + 900 * np.cos(2 * np.pi * depth_of_pixel * k / FRAMES + 0.1 * pixel)).astype(np.int64)
    segments = [pack_segment(raw)] * 2
    depth, backgrounds = run_stream(CTRL_RESET, identity_table(), segments)
    found = []
    for px in range(PIXELS):
        part, within = divmod(px, 16)
        pair, lane = divmod(within, 2)
        beats = depth[1][[beat_index(pair, bin, part) for bin in range(BINS)]]
        mags = (beats >> (16 * lane)) & 0xFFFF
        # skip bins 0 and 1, which hold the bias through the Hann window
        found.append(int(np.argmax(mags[2:])) + 2)
    wrong = [px for px in range(PIXELS) if found[px] != depth_of_pixel[0, px]]
    test.check("pure fringe of each pixel lands in its own bin", not wrong,
               f"wrong pixels {wrong}" if wrong else "64 pixels, 8 depths")
    mean = raw.sum(axis=1) >> 3
    first = mean >> 4
    test.check("background after one segment is mean >>> 4", bool(np.all(backgrounds[0] == first)))
    test.check("beats unpack to the pixels they were packed from",
               bool(np.all(unpack_segment(pack_segment(raw)) == raw)))
    test.check("stream gives 2,048 beats per segment",
               all(len(segment) == BEATS_PER_SEGMENT for segment in depth))


def check_cases(test):
    print("stored cases", flush=True)
    case_dirs = sorted(path for path in CASES.iterdir() if (path / "beats.hex").exists()) if CASES.exists() else []
    test.check("stored cases found", bool(case_dirs), str(CASES))
    for case_dir in case_dirs:
        depth, backgrounds = expected_case(case_dir)
        stored_depth = read_hex(case_dir / "depth.hex", 32)
        stored_bg = read_hex(case_dir / "bg.hex", 15)
        same = (len(stored_depth) == len(depth) and len(stored_bg) == len(backgrounds)
                and list(depth) == stored_depth and list(backgrounds) == stored_bg)
        mismatches = ""
        if not same and len(stored_depth) == len(depth):
            mismatches = f"{int(np.sum(np.array(stored_depth) != depth))} depth beats differ"
        test.check(f"case {case_dir.name} matches its depth.hex and bg.hex", same, mismatches)


def self_test():
    test = SelfTest()
    for step in (check_tables, check_fft, check_separation, check_interpolation, check_raw, check_stream, check_cases):
        try:
            step(test)
        except Exception as error:
            test.check(f"{step.__name__} ran to completion", False, f"{type(error).__name__}: {error}")
    failed = len(test.failures)
    if failed:
        print(f"SELF-TEST FAIL: {failed} of {test.count} checks failed: {', '.join(test.failures)}")
        return 1
    print(f"SELF-TEST PASS: {test.count} checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Nandina-CTP reference model")
    parser.add_argument("--case", action="append", default=[],
                        help="regenerate depth.hex and bg.hex of tests/cases/NAME")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    parser.add_argument("--perturb-twiddle", type=int, metavar="M",
                        help="add 1 to cosine twiddle c[M] (shows that the self-test fails)")
    args = parser.parse_args()
    if not args.case and not args.check:
        parser.error("give --case NAME or --check")

    global twiddle_perturbation
    if args.perturb_twiddle is not None:
        if not 0 <= args.perturb_twiddle < FFT_POINTS // 2:
            parser.error("M is 0 to 63")
        twiddle_perturbation = args.perturb_twiddle
        print(f"twiddle c[{args.perturb_twiddle}] perturbed by +1", flush=True)

    for name in args.case:
        case_dir = CASES / name
        print(f"case {name}: reading {case_dir}", flush=True)
        segments = write_expected(case_dir)
        print(f"case {name}: wrote depth.hex and bg.hex for {segments} segments", flush=True)

    if args.check:
        return self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
