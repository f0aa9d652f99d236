"""Descriptor and prior map generator shared by the model and the testbench.

Every function works on whole rows with numpy, in unsigned 32-bit arithmetic
where the generator asks for it.
"""

import numpy as np

FLAG = 1 << 15


def hash32(x):
    x = np.array(x, dtype=np.uint32, ndmin=1)
    with np.errstate(over="ignore"):
        x ^= x >> np.uint32(16)
        x *= np.uint32(0x7FEB352D)
        x ^= x >> np.uint32(15)
        x *= np.uint32(0x846CA68B)
        x ^= x >> np.uint32(16)
    return x


def mix(seed, kind, level, y, n):
    y = np.asarray(y, dtype=np.uint32)
    n = np.asarray(n, dtype=np.uint32)
    key = np.uint32((kind << 24) | (level << 22)) | (y << np.uint32(11)) | n
    return hash32(hash32(key) ^ np.uint32(seed))


def ramp(dbase, dx, dy, level, x, y):
    shift = 2 - level
    big_x = np.asarray(x, dtype=np.int64) << shift
    big_y = np.asarray(y, dtype=np.int64) << shift
    full = np.clip((16 * dbase + dx * big_x + dy * big_y) >> 4, 0, 255)
    return full >> shift


def level_rows(stimulus, level, rows):
    """Left and right descriptors of the given rows of one level, each (rows, W_L)."""
    rows = np.asarray(rows, dtype=np.int64)
    width = stimulus.width >> (2 - level)
    x = np.arange(width, dtype=np.int64)
    y = rows[:, None]

    if stimulus.pattern == 1:
        zero = np.zeros((len(rows), width), dtype=np.uint32)
        return zero, zero.copy()

    if stimulus.pattern == 2:
        count = (mix(stimulus.gen_seed, 5, level, y, x) % np.uint32(33)).astype(np.uint64)
        right = ((np.uint64(1) << count) - np.uint64(1)).astype(np.uint32)
        return np.zeros_like(right), right

    right = mix(stimulus.gen_seed, 0, level, y, x)
    disparity = ramp(stimulus.dbase, stimulus.dx, stimulus.dy, level, x[None, :], y)
    source = x[None, :] - disparity
    shifted = np.take_along_axis(right, np.maximum(source, 0), axis=1)
    shifted[source < 0] = 0
    noise = (mix(stimulus.gen_seed, 1, level, y, x)
             & mix(stimulus.gen_seed, 2, level, y, x)
             & mix(stimulus.gen_seed, 3, level, y, x)
             & np.uint32(stimulus.noise))
    return shifted ^ noise, right


def descriptor_beats(stimulus, level, row):
    """Beats of one row as (G_L, 16) words; word i is desc_data[32i+31:32i]."""
    left, right = level_rows(stimulus, level, [row])
    groups = left.shape[1] // 8
    return np.concatenate([left.reshape(groups, 8), right.reshape(groups, 8)], axis=1)


def generated_prior(stimulus, prior_w, prior_h):
    """Entries p(u, v) of a generated prior map, shape (prior_h/4, prior_w/4)."""
    u = np.arange(prior_w // 4, dtype=np.int64)[None, :]
    v = np.arange(prior_h // 4, dtype=np.int64)[:, None]
    disparity = ramp(stimulus.dbase, stimulus.dx, stimulus.dy, 0, u, v)
    jitter = mix(stimulus.prior_seed, 4, 0, v, u) & np.uint32(15)
    return np.minimum(16 * disparity + jitter.astype(np.int64), 4095)


def map_words(entries, tag):
    """Pack a map of 12-bit entries into 64-bit words, flag and tag in word 0."""
    flat = np.asarray(entries, dtype=np.uint64).reshape(-1, 4)
    words = flat[:, 0] | (flat[:, 1] << np.uint64(16)) | (flat[:, 2] << np.uint64(32)) | (flat[:, 3] << np.uint64(48))
    words[0] |= np.uint64(FLAG | ((tag >> 4) << 28) | ((tag & 15) << 44))
    return words


def map_entries(words, map_w, map_h):
    """Low 12 bits of every entry, shape (map_h, map_w)."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.array([0, 16, 32, 48], dtype=np.uint64)
    entries = (words[:, None] >> shifts) & np.uint64(0xFFF)
    return entries.astype(np.int64).reshape(map_h, map_w)


def map_tag(word):
    word = int(word)
    return (((word >> 28) & 15) << 4) | ((word >> 44) & 15)


def prior_words(stimulus, prior_w, prior_h):
    return map_words(generated_prior(stimulus, prior_w, prior_h), stimulus.prior_map_tag)
