import math
import os
import sys

# numpy needs no thread pool here, so keep it to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import rfft_model as model

failures = []


def check(name, ok, detail=""):
    print("%-44s %s %s" % (name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures.append(name)


def random_frame(rng, n_points, amplitude):
    return rng.integers(-amplitude, amplitude + 1, size=(model.NCH * n_points, 2))


def numpy_reference(samples, len256):
    n_points = 256 if len256 else 128
    bits = 8 if len256 else 7
    x = samples[:, 0] + 1j * samples[:, 1]
    spectrum = np.fft.fft(x.reshape(n_points, model.NCH), axis=0)
    order = model.bit_reverse_array(np.arange(n_points), bits)
    return spectrum[order].reshape(-1)


# exact-arithmetic pipeline with the same rotation indices

def fft_float(samples, len256):
    n_points = 256 if len256 else 128
    x = (samples[:, 0] + 1j * samples[:, 1]).astype(complex)
    point = np.arange(model.NCH * n_points) >> 2
    for stage in range(1, 9):
        if stage == 1 and not len256:
            continue
        delay = 1024 >> stage
        x = model.butterfly(x, delay)
        kind, exponent = model.rotation(stage, point, len256)
        if kind == "w8":
            x = x * np.exp(-2j * math.pi * exponent / 8)
        elif kind == "j":
            x = x * (-1j) ** exponent
        elif kind == "w256":
            x = x * np.exp(-2j * math.pi * exponent / 256)
    return x


def check_decomposition(rng):
    for len256 in (True, False):
        n_points = 256 if len256 else 128
        samples = rng.normal(size=(model.NCH * n_points, 2))
        error = np.max(np.abs(fft_float(samples, len256) - numpy_reference(samples, len256)))
        check("decomposition %d points" % n_points, error < 1e-9, "max error %.2e" % error)


# rounding noise of the rotations, grown by the unscaled stages after them

def rounding_rms(len256):
    n_points = 256 if len256 else 128
    point = np.arange(model.NCH * n_points) >> 2
    variance = 0.0
    for stage in range(1, 8):
        kind, exponent = model.rotation(stage, point, len256)
        if kind == "w8":
            inexact = np.mean(exponent % 2 == 1)
        elif kind == "w256":
            inexact = np.mean(exponent % 64 != 0)
        else:
            continue
        variance += inexact * (2.0 / 12.0) * 2 ** (8 - stage)
    return math.sqrt(variance)


def check_fixed_point(rng):
    for width in (12, 14, 16):
        for len256 in (True, False):
            n_points = 256 if len256 else 128
            errors = []
            saturated = 0
            for _ in range(8):
                samples = random_frame(rng, n_points, 3)
                counts = {}
                out = model.fft(samples, len256, 0, width, counts)
                saturated += sum(counts.values())
                errors.append((out[:, 0] + 1j * out[:, 1]) - numpy_reference(samples, len256))
            errors = np.abs(np.concatenate(errors))
            rms = math.sqrt(np.mean(errors ** 2))
            predicted = rounding_rms(len256)
            ok = saturated == 0 and rms < 1.25 * predicted and errors.max() < 5 * predicted
            check("mask 0, W=%d, %d points" % (width, n_points), ok,
                  "rms %.2f (rounding %.2f) max %.2f" % (rms, predicted, errors.max()))

    for len256 in (True, False):
        n_points = 256 if len256 else 128
        stages = 8 if len256 else 7
        samples = random_frame(rng, n_points, 4000)
        out = model.fft(samples, len256, 0xFF, 14)
        reference = numpy_reference(samples, len256) / 2 ** stages
        error = np.abs((out[:, 0] + 1j * out[:, 1]) - reference)
        check("mask ff, W=14, %d points" % n_points, error.max() < 4.0, "max %.2f" % error.max())


# streaming delay-feedback pipeline, sample by sample

def fft_stream(frames, width):
    stream = []
    tags = []
    for index, (samples, len256, scale, real) in enumerate(frames):
        n_points = len(samples) // 4
        assert not real or len(stream) % (4 * n_points) == 0
        for q in range(4 * n_points):
            stream.append((int(samples[q, 0]), int(samples[q, 1])))
            tags.append((index, len256, scale, q, real))

    for stage in range(1, 9):
        delay = 1024 >> stage
        line = [(0, 0)] * delay
        out = []
        out_tags = []
        for index, value in enumerate(stream):
            phase = index % (2 * delay)
            tag = tags[index]
            slot = index % delay
            plain = stage == 1 and phase >= delay and not (tag[1] and tags[index - delay][1])
            if phase < delay or plain:
                result = line[slot]
                line[slot] = value
            else:
                a = line[slot]
                shift = (tag[2] >> (stage - 1)) & 1
                result = scale_pair((a[0] + value[0], a[1] + value[1]), shift, width)
                line[slot] = scale_pair((a[0] - value[0], a[1] - value[1]), shift, width)
            if index >= delay:
                out.append(result)
                out_tags.append(tags[index - delay])

        rotated = []
        for value, tag in zip(out, out_tags):
            kind, exponent = model.rotation(stage, np.array([tag[3] >> 2]), tag[1])
            if kind is not None and not (stage == 1 and not tag[1]):
                re, im = model.ROTATE[kind](np.array([value[0]]), np.array([value[1]]),
                                            np.asarray(exponent), width, None, None)
                value = (int(re[0]), int(im[0]))
            rotated.append(value)
        stream = rotated
        tags = out_tags

    results = [[] for _ in frames]
    for value, tag in zip(stream, tags):
        results[tag[0]].append(value)
    return [np.array(result, dtype=np.int64) for result in results]


def scale_pair(pair, shift, width):
    return tuple(int(model.stage_round(v, shift, width)) for v in pair)


def check_stream(rng):
    width = 14
    zeros = np.zeros((512, 2), dtype=np.int64)

    # filler carries the last profile's length and mask, as the sequencer may send it
    lengths = [True, False, None, True, False, False, False, None, True, False]
    frames = []
    for len256 in lengths:
        if len256 is None:
            frames.append((zeros, False, 0xFF, False))
            continue
        n_points = 256 if len256 else 128
        scale = int(rng.integers(0, 256)) | 1
        frames.append((random_frame(rng, n_points, 1500), len256, scale, True))
    frames.append((np.zeros((1024, 2), dtype=np.int64), True, 0xFF, False))

    results = fft_stream(frames, width)
    for index, ((samples, len256, scale, real), result) in enumerate(zip(frames, results)):
        if not real:
            continue
        expected = model.fft(samples, len256, scale, width)
        ok = result.shape == expected.shape and np.array_equal(result, expected)
        check("stream frame %d (%d points, mask %02x)" % (index, 256 if len256 else 128, scale), ok)


# resampler, window, packing

def check_resampler(rng):
    points = rng.integers(-2048, 2048, size=(333, model.NCH, 2))
    y = model.resample(points, 16384, 256)
    expected = 2 * points[:256].copy()
    expected[254:] = 0
    check("resampler unit ratio", np.array_equal(y[:254], expected[:254]))

    points = rng.integers(-1000, 1000, size=(333, model.NCH, 2))
    ratio = 21299
    y = model.resample(points, ratio, 256)
    base, mu = model.phase(ratio, 256)
    padded = np.concatenate([np.zeros((1, model.NCH, 2)), points, np.zeros((4, model.NCH, 2))])
    xm1, x0, x1, x2 = (padded[base + offset] for offset in range(4))
    m = (mu / 1024.0)[:, None, None]
    c2 = 0.5 * (xm1 - x0 - x1 + x2)
    c1 = 0.5 * (-xm1 - x0 + 3 * x1 - x2)
    reference = 2 * (x0 + m * (c1 + m * c2))
    error = np.abs(y - reference).max()
    check("resampler ratio 21299 against Farrow", error < 2.0, "max %.2f" % error)
    extended = np.concatenate([points, np.zeros((8, model.NCH, 2), dtype=np.int64)])
    check("resampler zero past chirp end", base[-1] + 2 >= 333
          and np.array_equal(y, model.resample(extended, ratio, 256)))


def check_corners():
    for width in (12, 14, 16):
        top = (1 << (width - 1)) - 1
        scaled = model.stage_round(np.array([2 * top + 1, -2 * top - 1]), 1, width)
        rotated = model.rotate_w8(np.array([-top - 1]), np.array([-top - 1]), np.array([3]),
                                  width, None, None)
        turned = model.rotate_j(np.array([-top - 1]), np.array([5]), np.array([1]),
                                width, None, None)
        ok = (list(scaled) == [top, -top] and (rotated[0][0], rotated[1][0]) == (0, top)
              and (turned[0][0], turned[1][0]) == (5, top))
        check("arithmetic corners W=%d" % width, ok)


def check_window():
    y = np.array([[[8191, -8192]] * 4, [[-8192, 8191]] * 4])
    for width in range(12, 17):
        counts = {}
        z = model.window(y, [65535, 65535], width, counts)
        limit = 1 << (width - 1)
        expected = 8 if width == 12 else 0
        ok = z.min() >= -limit and z.max() < limit and counts["window"] == expected
        check("window range W=%d" % width, ok, "%d saturated" % counts["window"])


def check_packing():
    bins = np.zeros((4, model.NCH, 2), dtype=np.int64)
    bins[3, 2] = (-2, 5)
    beats = model.drain_beats(bins)
    check("drain beat packing", beats[1] == (0x0005FFFE << (32 * 6)) and beats[0] == 0)

    stream = model.drain_stream({5: [10, 11], 2: [20, 21]}, 0x1A3, 6, True, {5: True})
    tags = [tag for _, tag, _ in stream]
    check("drain order and tags", [data for data, _, _ in stream] == [20, 10, 21, 11]
          and tags[0] == 0xA3 | 6 << 8 | 2 << 11 | 1 << 23
          and tags[3] == 0xA3 | 6 << 8 | 5 << 11 | 2 << 14 | 1 << 22 | 1 << 23
          and [last for _, _, last in stream] == [False, False, True, True])

    points = np.arange(2 * model.NCH * 3).reshape(3, model.NCH, 2) - 12
    words = model.link_words(points)
    check("link word round trip", np.array_equal(model.link_points(words, 3), points)
          and words[0] >> 48 == 1 and all(w >> 48 == 0 for w in words[1:]))


# whole chirp against floating point, through reorder, leakage and drain

def unpack_beats(beats, n_points):
    bins = np.zeros((n_points, model.NCH), dtype=complex)
    for j, beat in enumerate(beats):
        for offset in range(2):
            for ch in range(model.NCH):
                word = beat >> (32 * (model.NCH * offset + ch))
                bins[2 * j + offset, ch] = model.signed16(word) + 1j * model.signed16(word >> 16)
    return bins


def check_chirp(rng):
    width = 14
    for len256, scale in ((True, 0xDE), (False, 0x67)):
        n_points = 256 if len256 else 128
        points = rng.integers(-1000, 1000, size=(n_points, model.NCH, 2))
        coef = rng.integers(0, 65536, size=256)
        window_words = [0] * 256
        for point in range(256):
            address = model.window_word_address(5, point)
            window_words[address] |= int(coef[point]) << (16 * (point & 7))
        template = rng.integers(-30000, 30000, size=(8, model.NCH, 2))
        template_words = [[0] * 256, [0] * 256]
        for bin_index in range(8):
            for ch in range(model.NCH):
                address = model.template_word_address(5, bin_index, ch)
                template_words[1][address] = model.pack_sample(*template[bin_index, ch]) << 64

        beats = model.process_chirp(points, 5, len256, n_points, 16384, scale, window_words,
                                    template_words, 6, width)
        x = 2.0 * (points[..., 0] + 1j * points[..., 1]) * coef[:n_points, None] / 65536.0
        shifts = bin(scale & (0xFF if len256 else 0xFE)).count("1")
        reference = np.fft.fft(x * 2 ** (width - 14), axis=0) / 2 ** shifts
        reference[:8] -= template[..., 0] + 1j * template[..., 1]
        reference = np.clip(reference.real, -32768, 32767) + 1j * np.clip(reference.imag,
                                                                          -32768, 32767)
        error = np.abs(unpack_beats(beats, n_points) - reference)
        rms = math.sqrt(np.mean(error ** 2))
        ok = len(beats) == n_points // 2 and rms < 3.0 and error.max() < 12.0
        check("chirp %d points through drain" % n_points, ok,
              "rms %.2f max %.2f" % (rms, error.max()))


rng = np.random.default_rng(5)
check_decomposition(rng)
check_fixed_point(rng)
check_stream(rng)
check_resampler(rng)
check_corners()
check_window()
check_packing()
check_chirp(rng)

if failures:
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("all checks passed")
