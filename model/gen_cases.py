import argparse
import math
import os
import random
import sys

# numpy needs no thread pool here, so keep it to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import rfft_model as model

DEFAULT_WIDTH = 12
LANES = model.NLANE
PATTERNS = 4
FULL_SCALE = 2047

PROFILES = {
    0: {"len256": True, "points": 256, "ratio": 16384, "scale": 0xDE},
    1: {"len256": False, "points": 128, "ratio": 16384, "scale": 0x67},
    2: {"len256": True, "points": 333, "ratio": 21299, "scale": 0xB3},
    3: {"len256": True, "points": 256, "ratio": 16384, "scale": 0x6D},
    4: {"len256": True, "points": 2, "ratio": 16384, "scale": 0xDE},
    5: {"len256": True, "points": 256, "ratio": 16384, "scale": 0x00, "window": "flat"},
    6: {"len256": True, "points": 256, "ratio": 16384, "scale": 0xFF, "window": "flat"},
}

CASES = {
    "unit256": {
        "number": 1, "profiles": [0], "send": 256,
        "text": "256-point profile at unit ratio, every lane and pattern"},
    "unit128": {
        "number": 2, "profiles": [1], "send": 128,
        "text": "128-point profile at unit ratio, every lane and pattern"},
    "mixed": {
        "number": 3, "profiles": [0, 1], "send": 256,
        "text": "both lengths for every pattern, for 256-128-128 and 128-256 sequences"},
    "ratio": {
        "number": 4, "profiles": [2], "send": 340,
        "text": "ratio 21299 over 333 points, 7 points of each chirp are left over"},
    "leaksat": {
        "number": 5, "profiles": [3], "send": 256,
        "text": "full-scale bin 2 on channel lane mod 4 against an opposite template, "
                "pattern 3 also saturates inside the FFT"},
    "fullscale": {
        "number": 6, "profiles": [5, 6], "send": 256,
        "text": "random full-scale samples on every lane and channel, unscaled (profile 5, "
                "every rotation saturates) and scaled at every stage (profile 6)"},
    "short": {
        "number": 7, "profiles": [4], "send": 2,
        "text": "two input points (M = 2), the fewest that a profile takes, at unit ratio"},
}

LEAK_BIN = 2
LEAK_TEMPLATE = (-32000, 32000)

# share of full-scale samples in the fullscale case, the rest is uniform
EXTREME_SHARE = 0.5
ROTATION_STAGES = range(1, 8)


# window and template memories

def window_value(profile, point):
    length = 128 if profile == 1 else 256
    if point >= length:
        return 0
    if PROFILES.get(profile, {}).get("window") == "flat":
        return 65535
    angle = 2.0 * math.pi * point / length
    if profile == 0:
        value = 0.5 - 0.5 * math.cos(angle)
    else:
        value = 0.42 - 0.5 * math.cos(angle) + 0.08 * math.cos(2.0 * angle)
    return min(65535, max(0, round(65536.0 * value)))


def window_words():
    words = [0] * 256
    for profile in range(8):
        for point in range(256):
            address = model.window_word_address(profile, point)
            words[address] |= window_value(profile, point) << (16 * (point & 7))
    return words


def template_values(case):
    rng = random.Random(7000)
    values = {}
    for profile in range(8):
        for lane in range(LANES):
            for bin_index in range(8):
                for ch in range(model.NCH):
                    re = int(rng.random() * 81) - 40
                    im = int(rng.random() * 81) - 40
                    values[profile, lane, bin_index, ch] = (re, im)
    if case == "leaksat":
        for lane in range(LANES):
            values[3, lane, LEAK_BIN, lane % 4] = LEAK_TEMPLATE
    if case == "fullscale":
        for key in values:
            if key[0] in CASES[case]["profiles"]:
                values[key] = (0, 0)
    return values


def template_words(values):
    memories = [[0] * 256, [0] * 256]
    for (profile, lane, bin_index, ch), (re, im) in values.items():
        address = model.template_word_address(profile, bin_index, ch)
        memories[lane >> 2][address] |= model.pack_sample(re, im) << (32 * (lane & 3))
    return memories


# link data

def tone_channel(rng, count, total, n_out):
    weights = [0.6, 0.4] if count == 2 else [0.5, 0.3, 0.2]
    limit = n_out // 2 - 8
    tones = []
    while len(tones) < count:
        position = -limit + 2 * limit * rng.random()
        if not tones:
            position = round(position)
        if all(abs(position - other) >= 4 for other, _, _ in tones):
            tones.append((position, total * weights[len(tones)], 2.0 * math.pi * rng.random()))
    return tones


def extreme_points(rng, n_send):
    points = np.zeros((n_send, model.NCH, 2), dtype=np.int64)
    for index in range(n_send):
        for ch in range(model.NCH):
            for part in range(2):
                if rng.random() < EXTREME_SHARE:
                    value = FULL_SCALE if rng.random() < 0.5 else -FULL_SCALE - 1
                else:
                    value = rng.randint(-FULL_SCALE - 1, FULL_SCALE)
                points[index, ch, part] = value
    return points


def chirp_points(case, lane, pattern, n_send, n_out, ratio):
    rng = random.Random(1000 * CASES[case]["number"] + 10 * lane + pattern)
    if case == "fullscale":
        return extreme_points(rng, n_send)
    step = 16384.0 / ratio / n_out
    channels = []
    for ch in range(model.NCH):
        count = 2 + (lane + pattern + ch) % 2
        tones = tone_channel(rng, count, 1000.0, n_out)
        if case == "leaksat":
            if ch == lane % 4:
                tones = [(LEAK_BIN, 1100.0, -0.25 * math.pi)]
            elif pattern == 3 and ch == (lane + 2) % 4:
                tones = [(round(tones[0][0]), 2000.0, 0.25 * math.pi)]
            else:
                tones = tone_channel(rng, count, 600.0, n_out)
        channels.append(tones)

    points = np.zeros((n_send, model.NCH, 2), dtype=np.int64)
    for ch, tones in enumerate(channels):
        for index in range(n_send):
            re = 0.0
            im = 0.0
            for position, amplitude, start in tones:
                angle = 2.0 * math.pi * position * step * index + start
                re += amplitude * math.cos(angle)
                im += amplitude * math.sin(angle)
            re += int(rng.random() * 13) - 6
            im += int(rng.random() * 13) - 6
            points[index, ch, 0] = min(FULL_SCALE, max(-FULL_SCALE - 1, round(re)))
            points[index, ch, 1] = min(FULL_SCALE, max(-FULL_SCALE - 1, round(im)))
    return points


# file writers

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def profile_writes(profile):
    settings = PROFILES[profile]
    prof_a = int(settings["len256"]) | (settings["scale"] << 8) | (settings["points"] << 16)
    return [(0x0100 + 8 * profile, prof_a), (0x0104 + 8 * profile, settings["ratio"])]


def saturation_summary(counts):
    fft = sum(v for k, v in counts.items() if k.startswith(("stage", "rotation")))
    front = counts.get("resampler", 0) + counts.get("window", 0)
    return front, fft, counts.get("leakage", 0)


def check_saturation(case, lane, pattern, profile, front, fft, leakage, counts):
    if front:
        return "resampler or window saturated"
    if case == "fullscale":
        if PROFILES[profile]["scale"] == 0:
            quiet = [stage for stage in ROTATION_STAGES if not counts.get("rotation%d" % stage)]
            if quiet:
                return "rotations after stages %s never saturated" % quiet
        return None
    if case != "leaksat":
        if fft or leakage:
            return "unexpected saturation"
        return None
    if leakage < 2:
        return "template did not saturate"
    if (fft > 0) != (pattern == 3):
        return "fft saturation only expected in pattern 3"
    return None


def generate_case(case, width, folder):
    os.makedirs(folder, exist_ok=True)
    settings = CASES[case]
    profiles = settings["profiles"]
    windows = window_words()
    templates = template_words(template_values(case))
    split_links = len(profiles) > 1

    lines = []
    for profile in profiles:
        lines.append("profile %d len %d points %d ratio %d scale %02x window %s" % (
            profile, 256 if PROFILES[profile]["len256"] else 128, PROFILES[profile]["points"],
            PROFILES[profile]["ratio"], PROFILES[profile]["scale"],
            PROFILES[profile].get("window", "hann" if profile == 0 else "blackman")))
    for profile in profiles:
        sent = settings["send"] if not split_links else PROFILES[profile]["points"]
        lines.append("words %d %d" % (profile, 2 * sent))
    for profile in profiles:
        lines.append("beats %d %d" % (profile, 128 if PROFILES[profile]["len256"] else 64))
    lines.append("link %s" % ("link_L_P_F.hex" if split_links else "link_L_P.hex"))

    failures = []
    for lane in range(LANES):
        for pattern in range(PATTERNS):
            first = PROFILES[profiles[0]]
            points = chirp_points(case, lane, pattern, settings["send"],
                                  256 if first["len256"] else 128, first["ratio"])
            if not split_links:
                write_hex(os.path.join(folder, "link_%d_%d.hex" % (lane, pattern)),
                          model.link_words(points), 13)
            for profile in profiles:
                prof = PROFILES[profile]
                if split_links:
                    write_hex(os.path.join(folder, "link_%d_%d_%d.hex" % (lane, pattern, profile)),
                              model.link_words(points[:prof["points"]]), 13)
                counts = {}
                beats = model.process_chirp(points, profile, prof["len256"], prof["points"],
                                            prof["ratio"], prof["scale"], windows, templates,
                                            lane, width, counts)
                write_hex(os.path.join(folder, "expect_%d_%d_%d.hex" % (lane, pattern, profile)),
                          beats, 64)
                front, fft, leakage = saturation_summary(counts)
                lines.append("saturated %d %d %d fft %d leakage %d" % (
                    lane, pattern, profile, fft, leakage))
                if case == "fullscale":
                    lines.append("rotations %d %d %d %s" % (lane, pattern, profile, " ".join(
                        str(counts.get("rotation%d" % stage, 0)) for stage in ROTATION_STAGES)))
                problem = check_saturation(case, lane, pattern, profile, front, fft, leakage, counts)
                if problem:
                    failures.append("%s lane %d pattern %d profile %d: %s" % (
                        case, lane, pattern, profile, problem))

    writes = [value for profile in profiles for pair in profile_writes(profile) for value in pair]
    write_hex(os.path.join(folder, "regs.hex"), writes, 8)
    write_hex(os.path.join(folder, "window.hex"), windows, 32)
    write_hex(os.path.join(folder, "leak0.hex"), templates[0], 32)
    write_hex(os.path.join(folder, "leak1.hex"), templates[1], 32)

    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write("# generated by model/gen_cases.py, do not edit\n")
        handle.write("case %s\n" % case)
        handle.write("text %s\n" % settings["text"])
        handle.write("width %d\n" % width)
        handle.write("lanes %d\n" % LANES)
        handle.write("patterns %d\n" % PATTERNS)
        handle.write("profiles %s\n" % " ".join(str(p) for p in profiles))
        for line in lines:
            handle.write(line + "\n")
    return failures


README = """The case folders unit256, unit128, mixed, ratio, leaksat, fullscale and short
are generated by model/gen_cases.py from the reference model in model/rfft_model.py.
Do not edit them. Regenerate the set for the default rail width (W=12) with

    python3 model/gen_cases.py

and a set for another width with --width W (written to tests/cases/wW/).
python3 model/check_cases.py regenerates every committed set into a temporary
folder and fails on any difference.

floorplan_bad_layer is written by hand: the lane's flow settings with a wrong top
routing layer, which scripts/check_floorplan must reject.

The other *_bad folders are written by hand as well. Each holds an input that one of the
project's own checks must reject, with a README.txt giving the command:

| folder               | check                      | make target           |
|----------------------|----------------------------|-----------------------|
| check_layout_bad     | scripts/check_layout       | make check-layout-fail |
| clock_check_bad      | scripts/clock_check        | make check-clock-fail |
| clock_check_bad_enable | scripts/clock_check (gate enables) | make check-clock-enable-fail |
| flat_timing_bad      | scripts/flat_timing        | make check-flat-fail  |
| lane_wells_bad       | scripts/lane_wells         | make check-wells-fail |
| reset_four_state_bad | scripts/reset_four_state   | make check-reset-fail |
| scan_shift_bad       | scripts/scan_shift         | make check-scan-fail  |
"""


def default_folder(width):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    root = os.path.normpath(root)
    return root if width == DEFAULT_WIDTH else os.path.join(root, "w%d" % width)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH)
    parser.add_argument("--output")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args(argv)
    if not 12 <= args.width <= 16:
        parser.error("width must be 12 to 16")

    output = args.output or default_folder(args.width)
    os.makedirs(output, exist_ok=True)
    if args.width == DEFAULT_WIDTH:
        with open(os.path.join(output, "README.txt"), "w") as handle:
            handle.write(README)

    failures = []
    for case in args.case or CASES:
        failures += generate_case(case, args.width, os.path.join(output, case))
    for failure in failures:
        print(failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
