import math

import numpy as np

NCH = 4
NLANE = 8

W8_SCALE = 23170


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def count_saturated(x, bits, counts, key):
    if counts is None:
        return
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    counts[key] = counts.get(key, 0) + int(np.count_nonzero((x < low) | (x > high)))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bit_reverse_array(values, bits):
    return np.array([bit_reverse(int(v), bits) for v in values], dtype=np.int64)


# resampler

def phase(ratio, n_out):
    acc = np.arange(n_out, dtype=np.int64) * ratio
    return acc >> 14, (acc >> 4) & 1023


def resample(points, ratio, n_out, counts=None):
    points = np.asarray(points, dtype=np.int64)
    m_points = points.shape[0]
    base, mu = phase(ratio, n_out)

    def tap(index):
        inside = (index >= 0) & (index < m_points)
        values = points[np.clip(index, 0, m_points - 1)]
        return values * inside[:, None, None]

    xm1 = tap(base - 1)
    x0 = tap(base)
    x1 = tap(base + 1)
    x2 = tap(base + 2)
    m = mu[:, None, None]

    c2x2 = xm1 - x0 - x1 + x2
    c1x2 = -xm1 - x0 + 3 * x1 - x2
    u = (c2x2 * m) >> 10
    v = c1x2 + u
    w = (v * m) >> 10
    y = 2 * x0 + w
    count_saturated(y, 14, counts, "resampler")
    return saturate(y, 14)


# window

def window(y, coef, width, counts=None):
    coef = np.asarray(coef, dtype=np.int64)
    z = (y * coef[:, None, None] + (1 << (29 - width))) >> (30 - width)

    # only W=12 can overflow, by one at y=8191 and coef of 65528 or more
    count_saturated(z, width, counts, "window")
    return saturate(z, width)


# fft

def twiddle(e):
    angle = 2.0 * math.pi * e / 256.0
    return round(16384.0 * math.cos(angle)), round(-16384.0 * math.sin(angle))


TWIDDLE = np.array([twiddle(e) for e in range(256)], dtype=np.int64)


def rotate_minus_j(re, im, width, counts, key):
    count_saturated(-re, width, counts, key)
    return im, saturate(-re, width)


def rotate_w8(re, im, exponent, width, counts, key):
    def rnd15(x):
        r = (x + (1 << 14)) >> 15
        count_saturated(r, width, counts, key)
        return saturate(r, width)

    out_re = re.copy()
    out_im = im.copy()

    sel = exponent == 1
    out_re[sel] = rnd15((re[sel] + im[sel]) * W8_SCALE)
    out_im[sel] = rnd15((im[sel] - re[sel]) * W8_SCALE)

    sel = exponent == 2
    out_re[sel], out_im[sel] = rotate_minus_j(re[sel], im[sel], width, counts, key)

    sel = exponent == 3
    out_re[sel] = rnd15((im[sel] - re[sel]) * W8_SCALE)
    out_im[sel] = rnd15((-re[sel] - im[sel]) * W8_SCALE)
    return out_re, out_im


def rotate_j(re, im, exponent, width, counts, key):
    out_re = re.copy()
    out_im = im.copy()
    sel = exponent == 1
    out_re[sel], out_im[sel] = rotate_minus_j(re[sel], im[sel], width, counts, key)
    return out_re, out_im


def rotate_w256(re, im, exponent, width, counts, key):
    cr = TWIDDLE[exponent, 0]
    ci = TWIDDLE[exponent, 1]
    out_re = (re * cr - im * ci + (1 << 13)) >> 14
    out_im = (re * ci + im * cr + (1 << 13)) >> 14
    count_saturated(out_re, width, counts, key)
    count_saturated(out_im, width, counts, key)
    return saturate(out_re, width), saturate(out_im, width)


def rotation(stage, point, len256):
    if stage == 1:
        u = point
        return "w8", (u >> 7) * ((u >> 5) & 3)
    if stage == 2:
        u = point & 127
        return "j", (u >> 6) * ((u >> 5) & 1)
    if stage == 3:
        if len256:
            return "w256", (point & 31) * bit_reverse_array(point >> 5, 3)
        return "w256", 2 * (point & 31) * bit_reverse_array((point >> 5) & 3, 2)
    if stage == 4:
        u = point & 31
        return "w8", (u >> 4) * ((u >> 2) & 3)
    if stage == 5:
        u = point & 15
        return "j", (u >> 3) * ((u >> 2) & 1)
    if stage == 6:
        u = point & 31
        return "w256", 8 * (u & 3) * bit_reverse_array(u >> 2, 3)
    if stage == 7:
        u = point & 3
        return "j", (u >> 1) * (u & 1)
    return None, None


ROTATE = {"w8": rotate_w8, "j": rotate_j, "w256": rotate_w256}


def butterfly(x, delay):
    blocks = x.reshape(-1, 2, delay)
    first = blocks[:, 0, :]
    second = blocks[:, 1, :]
    return np.stack([first + second, first - second], axis=1).reshape(-1)


def stage_round(x, shift, width, counts=None, key=None):
    # a scaled difference of 2^W - 1 rounds to 2^(W-1), so the scaled path saturates too
    if shift:
        x = (x + 1) >> 1
    count_saturated(x, width, counts, key)
    return saturate(x, width)


def fft(samples, len256, scale, width, counts=None):
    samples = np.asarray(samples, dtype=np.int64)
    n_points = 256 if len256 else 128
    assert samples.shape == (NCH * n_points, 2)
    re = samples[:, 0].copy()
    im = samples[:, 1].copy()
    point = np.arange(NCH * n_points, dtype=np.int64) >> 2

    for stage in range(1, 9):
        delay = 1024 >> stage

        # stage 1 is a plain delay for 128-point frames
        if stage == 1 and not len256:
            continue

        shift = (scale >> (stage - 1)) & 1
        re = stage_round(butterfly(re, delay), shift, width, counts, "stage%d" % stage)
        im = stage_round(butterfly(im, delay), shift, width, counts, "stage%d" % stage)

        kind, exponent = rotation(stage, point, len256)
        if kind is not None:
            re, im = ROTATE[kind](re, im, exponent, width, counts, "rotation%d" % stage)

    return np.stack([re, im], axis=1)


# bank reorder, leakage and drain

def reorder(fft_out, len256):
    n_points = 256 if len256 else 128
    bits = 8 if len256 else 7
    frame = np.asarray(fft_out, dtype=np.int64).reshape(n_points, NCH, 2)
    bins = np.zeros_like(frame)
    bins[bit_reverse_array(np.arange(n_points), bits)] = frame
    return bins


def subtract_leakage(bins, template, counts=None):
    out = bins.copy()
    difference = bins[:8] - np.asarray(template, dtype=np.int64)
    count_saturated(difference, 16, counts, "leakage")
    out[:8] = saturate(difference, 16)
    return out


def pack_sample(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def drain_beats(bins):
    beats = []
    for j in range(bins.shape[0] // 2):
        beat = 0
        for offset in range(2):
            for ch in range(NCH):
                re, im = bins[2 * j + offset, ch]
                beat |= pack_sample(re, im) << (32 * (NCH * offset + ch))
        beats.append(beat)
    return beats


# memories

def window_word_address(profile, point):
    return (profile << 5) | (point >> 3)


def template_word_address(profile, bin_index, ch):
    return (profile << 5) | (bin_index << 2) | ch


def window_coefficients(window_words, profile, n_points):
    coef = []
    for point in range(n_points):
        word = window_words[window_word_address(profile, point)]
        coef.append((word >> (16 * (point & 7))) & 0xFFFF)
    return np.array(coef, dtype=np.int64)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lane_template(template_words, profile, lane):
    memory = template_words[lane >> 2]
    shift = 32 * (lane & 3)
    template = np.zeros((8, NCH, 2), dtype=np.int64)
    for bin_index in range(8):
        for ch in range(NCH):
            word = memory[template_word_address(profile, bin_index, ch)] >> shift
            template[bin_index, ch] = (signed16(word), signed16(word >> 16))
    return template


# link words

def link_words(points):
    words = []
    for index, point in enumerate(np.asarray(points, dtype=np.int64)):
        for pair in range(2):
            word = 0
            for slot in range(2):
                re, im = point[2 * pair + slot]
                word |= ((int(re) & 0xFFF) | ((int(im) & 0xFFF) << 12)) << (24 * slot)
            if index == 0 and pair == 0:
                word |= 1 << 48
            words.append(word)
    return words


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def link_points(words, m_points):
    points = np.zeros((m_points, NCH, 2), dtype=np.int64)
    for index in range(m_points):
        for pair in range(2):
            word = words[2 * index + pair]
            for slot in range(2):
                field = word >> (24 * slot)
                points[index, 2 * pair + slot] = (signed12(field), signed12(field >> 12))
    return points


# whole lane and bank

def process_chirp(points, profile, len256, m_points, ratio, scale, window_words,
                  template_words, lane, width, counts=None):
    n_points = 256 if len256 else 128
    y = resample(points[:m_points], ratio, n_points, counts)
    z = window(y, window_coefficients(window_words, profile, n_points), width, counts)
    spectrum = fft(z.reshape(NCH * n_points, 2), len256, scale, width, counts)
    bins = reorder(spectrum, len256)
    bins = subtract_leakage(bins, lane_template(template_words, profile, lane), counts)
    return drain_beats(bins)


# output stream of one chirp over the lanes that take part

def out_tag(chirp, profile, lane, first_bin, error, len256):
    return ((chirp & 0xFF) | (profile << 8) | (lane << 11) | (first_bin << 14)
            | (int(error) << 22) | (int(len256) << 23))


def drain_stream(frames, chirp, profile, len256, errors=None):
    lanes = sorted(frames)
    beats = len(frames[lanes[0]])
    stream = []
    for j in range(beats):
        for lane in lanes:
            error = bool(errors and errors.get(lane))
            tag = out_tag(chirp, profile, lane, 2 * j, error, len256)
            stream.append((frames[lane][j], tag, j == beats - 1))
    return stream
