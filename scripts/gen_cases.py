#!/usr/bin/env python3
# Test case generator

import argparse
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
import ctp_model as model  # noqa: E402

FRAMES = model.FRAMES
PIXELS = model.PIXELS
DARK_LEVEL = 180
SOURCE_PEAK = 1900
NOISE_SIGMA = 6.0


# camera scene

# swept-source power at each sample k, in counts
def source_spectrum(scale):
    u = np.arange(FRAMES) / (FRAMES - 1)
    envelope = np.exp(-((u - 0.55) / 0.38) ** 2)
    ripple = 1 + 0.06 * np.cos(2 * np.pi * 3.3 * u + 0.4)
    return scale * SOURCE_PEAK * envelope * ripple


def linear_sweep():
    return np.arange(FRAMES, dtype=float)


# wavenumber of each sample k, speeding up for curvature < 0
def nonlinear_sweep(curvature):
    k = np.arange(FRAMES, dtype=float)
    return k + curvature * k * (FRAMES - 1 - k) / (FRAMES - 1)


# (depth bin, amplitude) of each reflector of each pixel
def reflectors(rng, clipped):
    scene = []
    for pixel in range(PIXELS):
        main_depth = 4 + (pixel * 13 + 7) % 54
        if pixel in clipped:
            layers = [(main_depth, 0.75), (4 + (main_depth + 21) % 54, 0.55)]
        else:
            layers = [(main_depth, rng.uniform(0.25, 0.55))]
            if pixel % 3 == 0:
                layers.append((4 + (main_depth + 17) % 54, rng.uniform(0.15, 0.3)))
        scene.append(layers)
    return scene


def fringe_segments(rng, scales, sweep, clipped):
    scene = reflectors(rng, clipped)
    gain = rng.uniform(0.8, 1.2, PIXELS)
    gain[list(clipped)] = 1.9
    phase = rng.uniform(0, 2 * np.pi, (PIXELS, 2))
    drift = rng.uniform(0.3, 1.2, PIXELS)
    segments = []
    for segment, scale in enumerate(scales):
        source = source_spectrum(scale)
        raw = np.empty((FRAMES, PIXELS))
        for pixel, layers in enumerate(scene):
            fringe = np.ones(FRAMES)
            for layer, (depth, amplitude) in enumerate(layers):
                angle = 2 * np.pi * depth * sweep / FRAMES + phase[pixel, layer] + drift[pixel] * segment
                fringe += amplitude * np.cos(angle)
            raw[:, pixel] = DARK_LEVEL + gain[pixel] * source * fringe
        raw += rng.normal(0, NOISE_SIGMA, raw.shape)
        segments.append(np.clip(np.floor(raw + 0.5), 0, 4095).astype(np.int64))
    return segments, scene


# read output sample n where the wavenumber is n
def sweep_table(sweep):
    table = []
    for n in range(FRAMES):
        position = float(np.interp(n, sweep, np.arange(FRAMES)))
        index = int(np.floor(position))
        weight = int(np.floor((position - index) * 256 + 0.5))
        if weight == 256:
            index, weight = index + 1, 0
        table.append(model.make_resamp(min(index, FRAMES - 1), weight))
    return table


# Table from fractional read positions, one for each output sample n
def position_table(positions):
    table = []
    for position in positions:
        index = int(np.floor(position))
        weight = int(np.floor((position - index) * 256 + 0.5))
        if weight == 256:
            index, weight = index + 1, 0
        table.append(model.make_resamp(index, weight))
    return table


# read positions from first to last along a smooth curve
def smooth_positions(first, last, bend):
    u = np.arange(FRAMES) / (FRAMES - 1)
    return first + (last - first) * (u + bend * u * (1 - u))


# cases

def case_fringe_identity():
    rng = np.random.RandomState(11)
    clipped = (9, 22, 40, 57)
    segments, scene = fringe_segments(rng, [1.0, 1.0, 1.03, 0.97, 1.0, 1.02], linear_sweep(), clipped)
    return dict(seed=11, ctrl=model.CTRL_RESET, table=model.identity_table(), segments=segments, scene=scene)


def case_fringe_resampled():
    rng = np.random.RandomState(12)
    sweep = nonlinear_sweep(-0.3)
    segments, scene = fringe_segments(rng, [1.0, 1.0, 0.35], sweep, (5, 30))
    table = sweep_table(sweep)

    # Force the two clamp corners: i = 127 with a weight, and i = 126 with full weight.
    if model.resamp_fields(table[126])[0] != 126:
        raise AssertionError("sweep no longer puts entry 126 at i = 126")
    table[126] = model.make_resamp(126, 255)
    table[127] = model.make_resamp(127, 255)
    positions = [index + weight / 256 for index, weight in map(model.resamp_fields, table)]
    if any(b <= a for a, b in zip(positions, positions[1:])):
        raise AssertionError("resampling table is not monotonic")
    return dict(seed=12, ctrl=model.make_ctrl(1, 2), table=table, segments=segments, scene=scene)


# Full-rate workload for power: every entry has a non-zero weight, so the
# interpolation multiplier works on every command. The sweep of
# fringe_resampled is squeezed into positions 0.5 to 126.5, which keeps
# i below 127, where the step x[i1] - x[i] would be 0.
def case_fringe_power():
    rng = np.random.RandomState(16)
    sweep = nonlinear_sweep(-0.3)
    scales = [1.0, 1.0, 1.02, 0.98, 1.0, 1.01, 0.99, 1.0]
    segments, scene = fringe_segments(rng, scales, sweep, (12, 47))
    positions = [np.interp(n, sweep, np.arange(FRAMES)) for n in range(FRAMES)]
    table = position_table(0.5 + np.array(positions) * (FRAMES - 2) / (FRAMES - 1))
    fields = [model.resamp_fields(value) for value in table]
    if any(weight == 0 or index > FRAMES - 2 for index, weight in fields):
        raise AssertionError("an entry of the power table has w = 0 or i = 127")
    return dict(seed=16, ctrl=model.CTRL_RESET, table=table, segments=segments, scene=scene)


# Only frames 0 to 60 are read (i = floor(59 n / 127), w = 0), so the reads of
# a segment can end long before its last frame arrives.
def case_early_frames():
    rng = np.random.RandomState(17)
    scales = [1.0, 1.0, 1.02, 0.98, 1.0, 1.01, 0.99, 1.03]
    segments, scene = fringe_segments(rng, scales, linear_sweep(), (20,))
    table = [model.make_resamp(n * 59 // (FRAMES - 1), 0) for n in range(FRAMES)]
    return dict(seed=17, ctrl=model.CTRL_RESET, table=table, segments=segments, scene=None)


# A smooth map that reads samples 5 to 100 only
def case_middle_frames():
    rng = np.random.RandomState(18)
    segments, scene = fringe_segments(rng, [1.0, 0.97, 1.03], linear_sweep(), (41,))
    table = position_table(smooth_positions(5.0, 99.75, 0.2))
    reads = [(index, min(index + 1, FRAMES - 1)) for index, _ in map(model.resamp_fields, table)]
    if min(low for low, _ in reads) != 5 or max(high for _, high in reads) != 100:
        raise AssertionError("the middle_frames table does not read samples 5 to 100")
    return dict(seed=18, ctrl=model.CTRL_RESET, table=table, segments=segments, scene=None)


def case_extremes():
    k = np.arange(FRAMES)[:, None]
    pixel = np.arange(PIXELS)[None, :]
    even_frame = (k % 2 == 0)

    # frames alternate all-4095 and all-0
    first = np.repeat(np.where(even_frame, 4095, 0), PIXELS, axis=1)

    # swap the frames, then alternate pixels in the second half of the sweep
    second = np.repeat(np.where(even_frame, 0, 4095), PIXELS, axis=1)
    contrast = np.where((pixel % 2 == 0) == even_frame, 0, 4095)
    second = np.where(k >= 64, contrast, second)

    weights = [0, 255, 128, 1]
    table = [model.make_resamp(n, weights[n % 4]) for n in range(FRAMES)]
    table[127] = model.make_resamp(127, 255)
    return dict(seed=None, ctrl=model.make_ctrl(1, 0), table=table,
                segments=[first.astype(np.int64), second.astype(np.int64)], scene=None)


def case_random_table():
    rng = np.random.RandomState(13)
    indices = rng.randint(0, FRAMES, FRAMES)
    weights = rng.randint(0, 256, FRAMES)
    indices[[3, 50, 99]] = 127
    weights[[3, 50, 99]] = [1, 128, 255]
    table = [model.make_resamp(int(i), int(w)) for i, w in zip(indices, weights)]
    segments = [rng.randint(0, 4096, (FRAMES, PIXELS)) for _ in range(2)]
    return dict(seed=13, ctrl=model.make_ctrl(1, 1), table=table, segments=segments, scene=None)


def case_bg_hold():
    rng = np.random.RandomState(14)
    segments, scene = fringe_segments(rng, [1.0, 1.0], linear_sweep(), (17,))
    return dict(seed=14, ctrl=model.make_ctrl(0, 4), table=model.identity_table(), segments=segments, scene=scene)


# CTRL at each frame's first beat: (first frame of the stream, value) in order.
# The bench writes each value in the middle of the frame before it. BG_EN
# and BG_SHIFT change only inside a RAW frame, whose update is skipped
# whatever they say, so the outcome does not depend on when the update
# samples them.
RAW_SCHEDULE = [
    (0, 0x41),
    (20, 0x43), (24, 0x41),
    (60, 0x43), (61, 0x40),
    (90, 0x42), (96, 0x40),
    (100, 0x42), (101, 0x41),
    (128, 0x43),
    (256, 0x41),
    (320, 0x43), (321, 0x41),
]


def schedule_ctrl(schedule, frames):
    ctrl = []
    for index, (start, value) in enumerate(schedule):
        end = schedule[index + 1][0] if index + 1 < len(schedule) else frames
        ctrl.extend([value] * (end - start))
    for frame in range(1, frames):
        before, after = ctrl[frame - 1], ctrl[frame]
        if not model.ctrl_raw(before) and (before ^ after) & 0xF1:
            raise AssertionError(f"BG_EN or BG_SHIFT changes in frame {frame - 1}, which is not a RAW frame")
    return ctrl


def case_raw():
    rng = np.random.RandomState(15)
    segments, scene = fringe_segments(rng, [1.0, 1.0, 1.0], linear_sweep(), (33,))
    ctrl = schedule_ctrl(RAW_SCHEDULE, len(segments) * FRAMES)
    return dict(seed=15, ctrl=ctrl, table=model.identity_table(), segments=segments, scene=scene)


CASES = {
    "fringe_identity": case_fringe_identity,
    "fringe_resampled": case_fringe_resampled,
    "extremes": case_extremes,
    "random_table": case_random_table,
    "bg_hold": case_bg_hold,
    "raw": case_raw,
    "fringe_power": case_fringe_power,
    "early_frames": case_early_frames,
    "middle_frames": case_middle_frames,
}


# report

def summarize(name, case):
    segments = case["segments"]
    raw = np.stack(segments)
    ctrl, table = case["ctrl"], case["table"]
    per_frame = np.ndim(ctrl) > 0
    bg = np.zeros(FRAMES, dtype=np.int64)
    saturated_high = saturated_low = falling_updates = 0
    for number, segment in enumerate(segments):
        bg_enable, raw_mode, bg_shift = model.frame_ctrl(ctrl[number * FRAMES:(number + 1) * FRAMES] if per_frame else ctrl)
        frame_bg = np.where(raw_mode != 0, model.RAW_BACKGROUND, bg)
        difference = ((segment << 3) - frame_bg[:, None]) >> 3
        saturated_high += int(np.sum(difference > 2047))
        saturated_low += int(np.sum(difference < -2048))
        bg_next = model.update_background(segment, bg, bg_enable, bg_shift, raw_mode)
        falling_updates += int(np.sum(bg_next < bg))
        bg = bg_next
    if per_frame:
        changes = sum(1 for before, after in zip(ctrl, ctrl[1:]) if before != after)
        raw_frames = sum(model.ctrl_raw(value) for value in ctrl)
        ctrl_text = f"CTRL for each frame ({changes} changes, {raw_frames} RAW frames)"
    else:
        ctrl_text = f"CTRL 0x{ctrl:08x}"
    print(f"  {name}: {len(segments)} segments, {ctrl_text}, raw at 0: {int(np.sum(raw == 0))}, "
          f"at 4095: {int(np.sum(raw == 4095))}, saturated after subtraction: "
          f"{saturated_high} high, {saturated_low} low, falling background updates: {falling_updates}",
          flush=True)

    if case["scene"] is None:
        return
    depth, _ = model.run_stream(ctrl, table, [model.pack_segment(segment) for segment in segments])
    last = depth[-1]
    hits = 0
    for pixel in range(PIXELS):
        part, within = divmod(pixel, 16)
        pair, lane = divmod(within, 2)
        beats = last[[model.beat_index(pair, k, part) for k in range(model.BINS)]]
        mags = (beats >> (16 * lane)) & 0xFFFF
        strongest = int(np.argmax(mags[3:])) + 3
        hits += abs(strongest - case["scene"][pixel][0][0]) <= 1
    print(f"  {name}: last segment, strongest bin within one bin of the main reflector in "
          f"{hits} of {PIXELS} pixels", flush=True)


def write_case(name):
    case = CASES[name]()
    case_dir = REPO / "tests" / "cases" / name
    case_dir.mkdir(parents=True, exist_ok=True)
    seed = "fixed pattern" if case["seed"] is None else f"seed {case['seed']}"
    note = f"generated by scripts/gen_cases.py (case {name}, {seed}), do not edit"

    beats = []
    for segment in case["segments"]:
        beats.extend(model.pack_segment(segment))
    model.write_hex(case_dir / "beats.hex", beats, 12, note)
    model.write_hex(case_dir / "resamp.hex", case["table"], 4, note)
    model.write_hex(case_dir / "ctrl.hex", np.atleast_1d(case["ctrl"]), 8, note)
    print(f"{name}: wrote beats.hex ({len(beats)} beats), resamp.hex, ctrl.hex", flush=True)

    segments = model.write_expected(case_dir)
    print(f"{name}: model wrote depth.hex and bg.hex for {segments} segments", flush=True)
    summarize(name, case)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases")
    parser.add_argument("names", nargs="*", help=f"cases to write (default all: {', '.join(CASES)})")
    args = parser.parse_args()
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    for name in names:
        write_case(name)
    print(f"wrote {len(names)} cases", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
