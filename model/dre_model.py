#!/usr/bin/env python3
"""Bit-exact reference model of the Helmond-DRE engine at its ports.

A case is a list of frames. For every frame we decode the header, search the
concatenated prior stream for the map by the flag, the tag and the list of
maps due, and compute the three levels with all rows of a level at once,
which gives the same numbers as the engine's row order because a row depends
only on the level below. The east stream and the coarse maps are then
written as hex.
"""

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

# The model uses no linear algebra, so we keep numpy's thread pool to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dre_gen  # noqa: E402

PASSES = 4
WINDOW_BELOW = 5
WINDOW_ABOVE = 6

# weak-match marking
NO_LIMIT = 0x3C
LARGEST_LIMIT = 32
WEAK_CODE = 0xFF1


class CaseError(Exception):
    pass


# header pattern and fields

def pattern_word(i):
    return ((0x9E3779B9 * (i + 1)) & 0xFFFFFFFF) ^ 0x44524548


HEADER_PATTERN = [pattern_word(i) for i in range(16)]

# name, word, low bit, width, signed
HEADER_FIELDS = [
    ("width", 1, 0, 11, False),
    ("height", 1, 16, 11, False),
    ("prior_w", 2, 0, 11, False),
    ("prior_h", 2, 16, 11, False),
    ("prior_en", 2, 31, 1, False),
    ("seed", 3, 0, 8, False),
    ("map_tag", 3, 8, 8, False),
    ("prior_tag", 3, 16, 8, False),
    ("cost_limit", 3, 24, 8, False),
    ("axx", 4, 0, 24, True),
    ("axy", 5, 0, 24, True),
    ("ax0", 6, 0, 24, True),
    ("ayx", 7, 0, 24, True),
    ("ayy", 8, 0, 24, True),
    ("ay0", 9, 0, 24, True),
    ("gain", 10, 0, 16, True),
    ("offset", 10, 16, 16, True),
]


def field_masks():
    masks = [0] * 16
    for _, word, low, width, _ in HEADER_FIELDS:
        masks[word] |= ((1 << width) - 1) << low
    return masks


FIELD_MASKS = field_masks()


@dataclass
class Header:
    width: int
    height: int
    prior_w: int = 0
    prior_h: int = 0
    prior_en: int = 0
    seed: int = 0
    map_tag: int = 0
    prior_tag: int = 0
    cost_limit: int = NO_LIMIT
    axx: int = 4096
    axy: int = 0
    ax0: int = 0
    ayx: int = 0
    ayy: int = 4096
    ay0: int = 0
    gain: int = 4096
    offset: int = 0


def legal_size(width, height):
    return width % 32 == 0 and 64 <= width <= 1920 and height % 4 == 0 and 16 <= height <= 1200


def legal_limit(cost_limit):
    return cost_limit <= LARGEST_LIMIT or cost_limit == NO_LIMIT


def frame_limit(header):
    """The frame's cost limit L, or None when the header sets no limit."""
    return None if header.cost_limit == NO_LIMIT else header.cost_limit


def build_header(header):
    """Sixteen header words; fields out of their bit range raise ValueError."""
    words = list(HEADER_PATTERN)
    for name, word, low, width, signed in HEADER_FIELDS:
        value = getattr(header, name)
        least, most = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        if not least <= value <= most:
            raise ValueError(f"header field {name} = {value} does not fit {width} bits")
        mask = ((1 << width) - 1) << low
        words[word] = (words[word] & ~mask) | ((value << low) & mask)
    return words


def decode_header(words):
    """Return (header, problems); the beat is a valid header when problems is empty."""
    problems = []
    for i, word in enumerate(words):
        wrong = (word ^ HEADER_PATTERN[i]) & ~FIELD_MASKS[i] & 0xFFFFFFFF
        if wrong:
            problems.append(f"word {i} differs from the pattern in bits {wrong:08x}")
    values = {}
    for name, word, low, width, signed in HEADER_FIELDS:
        value = (words[word] >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    header = Header(**values)
    if not legal_size(header.width, header.height):
        problems.append(f"frame size {header.width}x{header.height} is illegal")
    if header.prior_en and not legal_size(header.prior_w, header.prior_h):
        problems.append(f"prior size {header.prior_w}x{header.prior_h} is illegal")
    if not legal_limit(header.cost_limit):
        problems.append(f"cost_limit {header.cost_limit:#04x} is neither 0 to 32 nor {NO_LIMIT:#04x}")
    return header, problems


# case files

# word 23, bits above the prior distance
RESET_AFTER_BIT = 8
MAP_LOST_BIT = 9
SEARCH_CUT_BIT = 10


@dataclass
class Frame:
    header_words: list
    gen_seed: int = 0
    dbase: int = 0
    dx: int = 0
    dy: int = 0
    noise: int = 0
    prior_mode: int = 0
    prior_seed: int = 0
    prior_map_tag: int = 0
    pattern: int = 0
    prior_distance: int = 0
    reset_after: bool = False
    map_lost: bool = False
    search_cut: bool = False
    header: Header = field(init=False, repr=False)
    problems: list = field(init=False, repr=False)

    def __post_init__(self):
        self.header, self.problems = decode_header(self.header_words)

    @property
    def valid(self):
        return not self.problems

    @property
    def width(self):
        return self.header.width

    @property
    def height(self):
        return self.header.height

    @property
    def source_distance(self):
        """How many case frames back a mode-2 map comes from; 0 reads as 1."""
        return self.prior_distance or 1

    def words(self):
        ramp = (self.dbase & 0xFF) | ((self.dx & 0xFF) << 8) | ((self.dy & 0xFF) << 16)
        loop = (self.prior_distance | int(self.reset_after) << RESET_AFTER_BIT
                | int(self.map_lost) << MAP_LOST_BIT | int(self.search_cut) << SEARCH_CUT_BIT)
        return list(self.header_words) + [
            self.gen_seed, ramp, self.noise, self.prior_mode,
            self.prior_seed, self.prior_map_tag, self.pattern, loop,
        ]


def signed8(value):
    return value - 256 if value & 0x80 else value


def parse_case(text):
    words = []
    for line in text.splitlines():
        line = line.split("//", 1)[0]
        for token in line.split():
            if token.startswith("@"):
                raise CaseError(f"address token {token} is not allowed in a case file")
            words.append(int(token.replace("_", ""), 16))
    if not words:
        raise CaseError("case file is empty")
    if max(words) > 0xFFFFFFFF:
        raise CaseError("case word wider than 32 bits")
    count = words[0]
    if len(words) != 1 + 24 * count:
        raise CaseError(f"case has {len(words)} words, {count} frames need {1 + 24 * count}")
    frames = []
    for k in range(count):
        chunk = words[1 + 24 * k: 25 + 24 * k]
        ramp = chunk[17]
        loop = chunk[23]
        frame = Frame(
            header_words=chunk[:16], gen_seed=chunk[16], dbase=ramp & 0xFF,
            dx=signed8((ramp >> 8) & 0xFF), dy=signed8((ramp >> 16) & 0xFF),
            noise=chunk[18], prior_mode=chunk[19], prior_seed=chunk[20],
            prior_map_tag=chunk[21], pattern=chunk[22], prior_distance=loop & 0xFF,
            reset_after=bool(loop >> RESET_AFTER_BIT & 1), map_lost=bool(loop >> MAP_LOST_BIT & 1),
            search_cut=bool(loop >> SEARCH_CUT_BIT & 1),
        )
        if ramp >> 24 or loop >> (SEARCH_CUT_BIT + 1) or chunk[21] > 255:
            raise CaseError(f"frame {k}: unused bits of words 17, 21 or 23 are set")
        if frame.prior_mode not in (0, 1, 2):
            raise CaseError(f"frame {k}: prior mode {frame.prior_mode} is not 0, 1 or 2")
        if frame.pattern not in (0, 1, 2):
            raise CaseError(f"frame {k}: pattern {frame.pattern} is not 0, 1 or 2")
        frames.append(frame)
    return frames


def read_case(path):
    with open(path) as handle:
        return parse_case(handle.read())


def write_case(path, frames, comment=None):
    lines = [f"// {comment}"] if comment else []
    lines.append(f"{len(frames):08x}")
    for k, frame in enumerate(frames):
        lines.append(f"// frame {k}")
        lines.extend(f"{word & 0xFFFFFFFF:08x}" for word in frame.words())
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def frame_beat_count(frame):
    """Beats the testbench sends for a frame, header included."""
    if not frame.valid:
        return 1
    width, height = frame.width, frame.height
    return 1 + PASSES * (width // 32 * height // 4 + width // 16 * height // 2 + width // 8 * height)


def row_order(height):
    """Level and row of every row of a frame in stream order."""
    order = []
    for r in range(height // 4):
        order += [(0, r), (1, 2 * r), (2, 4 * r), (2, 4 * r + 1), (1, 2 * r + 1), (2, 4 * r + 2), (2, 4 * r + 3)]
    return order


def frame_beats(frame):
    """Every beat of a frame in stream order, as (16,) word arrays, header first."""
    yield np.array(frame.header_words, dtype=np.uint32)
    if not frame.valid:
        return
    for level, row in row_order(frame.height):
        beats = dre_gen.descriptor_beats(frame, level, row)
        for _ in range(PASSES):
            yield from beats


# prior stream

DUE_MAPS = 12


class PriorSearch:
    """The prior stream as the engine meets it, with the list of maps due from the fabric's loop.

    The list holds the map tags of the last DUE_MAPS frames whose header was
    taken since the last reset, newest first, not counting the frame now
    searching. A passed map clears its entries but leaves them in place, so a
    frame falls off after DUE_MAPS headers whether its map came or not.
    """

    def __init__(self):
        self.words = np.zeros(0, dtype=np.uint64)
        self.position = 0
        self.complete = True
        self.waiting = False
        self.due = []
        self.last_tag = None

    def append(self, words):
        self.words = np.concatenate([self.words, np.asarray(words, dtype=np.uint64)])

    def header(self, map_tag):
        """A valid header is taken: the frame before joins the list."""
        if self.last_tag is not None:
            self.due = [self.last_tag] + self.due[:DUE_MAPS - 1]
        self.last_tag = map_tag

    def reset(self):
        """A reset empties the list and discards a word left waiting in the prior input buffer."""
        self.due = []
        self.last_tag = None
        if self.waiting:
            self.position += 1
            self.waiting = False

    def passed(self, tag):
        self.due = [None if entry == tag else entry for entry in self.due]

    def search(self, prior_tag, prior_w, prior_h, stats):
        """The frame's prior outcome and the entries of the map it takes, or None.

        Whether prior_tag is on the list, and whether the list holds anything,
        are fixed when the header is taken.
        """
        named = prior_tag in self.due
        any_due = any(entry is not None for entry in self.due)
        drops = 0
        while True:
            flags = np.flatnonzero(self.words[self.position:] & np.uint64(dre_gen.FLAG))
            if len(flags) == 0:
                stats["prior_words_dropped"] += len(self.words) - self.position
                self.position = len(self.words)
                if any_due:
                    due = " ".join(f"{entry:#04x}" for entry in self.due if entry is not None)
                    raise CaseError(f"the search waits for ever: the list of due maps holds {due}, and the prior "
                                    + ("stream ends" if self.complete else
                                       "stream's next map is the coarse map of this frame or a later one"))
                # The engine gives up after 1,024 cycles in a row without a word.
                stats["prior_given_up"] += 1
                return "given up", None

            stats["prior_words_dropped"] += int(flags[0])
            self.position += int(flags[0])
            self.waiting = False
            tag = dre_gen.map_tag(self.words[self.position])
            if tag == prior_tag:
                size = prior_w // 16 * prior_h // 4
                if self.position + size > len(self.words):
                    raise CaseError("the prior stream ends inside the map that the frame takes")
                words = self.words[self.position: self.position + size]
                self.position += size
                self.passed(tag)
                stats["prior_taken"] += 1
                return "taken after drops" if drops else "taken", dre_gen.map_entries(words, prior_w // 4, prior_h // 4)
            if named:
                self.position += 1
                self.passed(tag)
                drops += 1
                stats["prior_dropped"] += 1
                continue
            self.waiting = True
            stats["prior_waiting"] += 1
            return "left waiting", None


# correlation, argmin, subpixel

def clampb(t, band):
    return np.clip(np.asarray(t) - band // 2, 0, 256 - band)


def refine(costs, base):
    """Argmin and subpixel step; costs (..., BAND) and the pixels' integer base."""
    band = costs.shape[-1]
    best = np.argmin(costs, axis=-1)
    lower = np.take_along_axis(costs, np.clip(best - 1, 0, band - 1)[..., None], -1)[..., 0].astype(np.int64)
    middle = np.take_along_axis(costs, best[..., None], -1)[..., 0].astype(np.int64)
    upper = np.take_along_axis(costs, np.clip(best + 1, 0, band - 1)[..., None], -1)[..., 0].astype(np.int64)
    inner = (best > 0) & (best < band - 1)
    numerator = lower - upper
    denominator = np.where(inner, lower + upper - 2 * middle, 1)
    step = np.where(inner, -((denominator - 16 * numerator) // (2 * denominator)), 0)
    return 16 * (base + best) + step, best, numerator, denominator, inner


def score(left, right, base, band, stats):
    """Results of one pass over whole rows; base holds one band base a group."""
    rows, width = left.shape
    padded = np.zeros((rows, width + 256), dtype=np.uint32)
    padded[:, 256:] = right
    pixel_base = np.repeat(base, 8, axis=1)
    x = np.arange(width)
    position = x[None, :, None] - pixel_base[:, :, None] - np.arange(band) + 256
    window = np.take_along_axis(padded, position.reshape(rows, -1), axis=1).reshape(rows, width, band)
    costs = np.bitwise_count(window ^ left[:, :, None])

    results, best, numerator, denominator, inner = refine(costs, pixel_base)

    least = np.take_along_axis(costs, best[..., None], -1)
    stats["argmin_tie"] += int(np.count_nonzero(np.count_nonzero(costs == least, axis=-1) > 1))
    whole = 16 * numerator
    half = inner & (whole % denominator == 0) & ((whole // denominator) % 2 == 1)
    stats["half_positive"] += int(np.count_nonzero(half & (numerator > 0)))
    stats["half_negative"] += int(np.count_nonzero(half & (numerator < 0)))
    stats["base_zero"] += int(np.count_nonzero(base == 0))
    stats["base_top"] += int(np.count_nonzero(base == 256 - band))
    stats["window_left"] += int(np.count_nonzero(x[None, :] - pixel_base - (band - 1) < 0))
    return results, least[..., 0]


def run_level(frame, level, base, band, stats):
    """Four passes over every row of a level; returns pass-3 results, their best costs and medians."""
    rows = frame.height >> (2 - level)
    chunk = max(1, (1 << 22) // (frame.width * band))
    results = []
    best_costs = []
    medians = []
    for first in range(0, rows, chunk):
        span = np.arange(first, min(rows, first + chunk))
        left, right = dre_gen.level_rows(frame, level, span)
        group_base = base[span]
        for p in range(PASSES):
            result, best_cost = score(left, right, group_base, band, stats)
            median = np.partition(result.reshape(len(span), -1, 8), 3, axis=-1)[..., 3]
            group_base = clampb(median >> 4, band)
        results.append(result)
        best_costs.append(best_cost)
        medians.append(median)
    return np.concatenate(results), np.concatenate(best_costs), np.concatenate(medians)


def upsample(medians, band):
    return np.repeat(np.repeat(clampb(medians >> 3, band), 2, axis=0), 2, axis=1)


# warper

def warp_seeds(header, entries, stats):
    """Level-0 pass-0 seeds, one a group, shape (H/4, W/32)."""
    y = np.arange(header.height // 4, dtype=np.int64)[:, None]
    x = 8 * np.arange(header.width // 32, dtype=np.int64)[None, :] + 4
    u = (header.axx * x + header.axy * y + header.ax0 + 2048) >> 12
    v = (header.ayx * x + header.ayy * y + header.ay0 + 2048) >> 12
    default = np.full(np.broadcast(u, v).shape, header.seed, dtype=np.int64)
    if entries is None:
        return default

    map_h, map_w = entries.shape
    inside = (u >= 0) & (u < map_w) & (v >= 0) & (v < map_h)
    window = (v >= y - WINDOW_BELOW) & (v <= y + WINDOW_ABOVE)
    used = inside & window
    stats["warp_used"] += int(np.count_nonzero(used))
    stats["warp_outside_map"] += int(np.count_nonzero(~inside))
    stats["warp_outside_window"] += int(np.count_nonzero(inside & ~window))

    sample = entries[np.clip(v, 0, map_h - 1), np.clip(u, 0, map_w - 1)]
    seeds = np.clip((header.gain * sample + 4096 * header.offset + 32768) >> 16, 0, 255)
    return np.where(used, seeds, default)


# frames and cases

def frame_start_beat(prior_used):
    """The eight fields of the frame-start beat; bit 0 is set when the frame took its prior map."""
    beat = np.full((1, 8), 0xFFF, dtype=np.int64)
    beat[0, 0] = 0xFFE | int(bool(prior_used))
    return beat


def is_frame_start(fields):
    """Bits 95:1 all ones, which no result beat can show: each field is a result of at most 0xFF0 or the code 0xFF1."""
    fields = np.asarray(fields)
    return bool(np.all(fields[1:] == 0xFFF) and fields[0] | 1 == 0xFFF)


def mark_weak(results, best_costs, limit):
    """Results as the east port shows them: the code 0xFF1 where the best cost is above the limit."""
    if limit is None:
        return results
    return np.where(best_costs > limit, WEAK_CODE, results)


def run_frame(frame, entries, band, stats, best_costs=None):
    """East beats (n, 8), frame-start beat first, and coarse-map entries (H/4, W/4) of one valid frame.

    When best_costs is a list, it gets the best cost of every east result, shaped as the beats, with -1
    in the frame-start beat.
    """
    seeds = warp_seeds(frame.header, entries, stats)
    coarse, _, medians = run_level(frame, 0, clampb(seeds, band), band, stats)
    _, _, medians = run_level(frame, 1, upsample(medians, band), band, stats)
    fine, fine_costs, _ = run_level(frame, 2, upsample(medians, band), band, stats)

    # The marks replace east results only, after every median and the coarse map are taken.
    limit = frame_limit(frame.header)
    shown = mark_weak(fine, fine_costs, limit)
    if limit is not None:
        stats["results_limited"] += shown.size
        stats["results_marked"] += int(np.count_nonzero(shown == WEAK_CODE))
    if best_costs is not None:
        best_costs.append(np.concatenate([np.full((1, 8), -1, dtype=np.int64),
                                          fine_costs.reshape(-1, 8).astype(np.int64)]))
    return np.concatenate([frame_start_beat(entries is not None), shown.reshape(-1, 8)]), coarse


def new_stats():
    keys = [
        "frames", "frames_dropped", "argmin_tie", "half_positive", "half_negative",
        "base_zero", "base_top", "window_left", "warp_used", "warp_outside_map",
        "warp_outside_window", "prior_taken", "prior_dropped", "prior_waiting", "prior_given_up",
        "prior_words_dropped", "flag_set", "flag_clear", "results_limited", "results_marked",
    ]
    return dict.fromkeys(keys, 0)


def check_prior_modes(frames):
    for k, frame in enumerate(frames):
        if frame.prior_mode and not frame.valid:
            raise CaseError(f"frame {k}: a frame with an illegal header cannot add a prior map")
        if frame.prior_mode == 1 and not legal_size(frame.header.prior_w, frame.header.prior_h):
            raise CaseError(f"frame {k}: a generated prior map needs a legal prior_w and prior_h")
        if frame.prior_distance and frame.prior_mode != 2:
            raise CaseError(f"frame {k}: a prior distance needs prior mode 2")
        source = k - frame.source_distance
        if frame.prior_mode == 2 and (source < 0 or not frames[source].valid):
            raise CaseError(f"frame {k}: prior mode 2 needs a valid frame {frame.source_distance} frames before it")
        if (frame.map_lost or frame.search_cut) and not frame.valid:
            raise CaseError(f"frame {k}: a dropped header has no map to lose and no search to cut")
        if frame.search_cut and not (frame.reset_after and frame.map_lost):
            raise CaseError(f"frame {k}: a search cut by a reset needs the reset after it and its map lost")


def run_case(frames, band, stats=None, decisions=None, best_costs=None):
    """East beats and coarse-map words of a case, one array a frame (empty for a dropped header).

    When decisions is a list, it gets each frame's prior outcome: taken, taken after drops, left
    waiting, given up, disabled, search cut or dropped header. When best_costs is a list, it gets
    one array a frame as run_frame gives it.
    """
    if not 12 <= band <= 16:
        raise CaseError(f"BAND = {band} is outside 12 to 16")
    check_prior_modes(frames)
    stats = new_stats() if stats is None else stats
    stream = PriorSearch()
    appended = 0
    coarse_maps = {}
    east = []
    north = []

    for k, frame in enumerate(frames):
        # Maps join the stream in case-frame order, a coarse map once its frame has run
        while appended < len(frames):
            source = frames[appended]
            origin = appended - source.source_distance
            if source.prior_mode == 1:
                stream.append(dre_gen.prior_words(source, source.header.prior_w, source.header.prior_h))
            elif source.prior_mode == 2 and not frames[origin].map_lost:
                if origin >= k:
                    break
                stream.append(coarse_maps[origin])
            appended += 1
        stream.complete = appended == len(frames)

        if not frame.valid:
            stats["frames_dropped"] += 1
            east.append(np.zeros((0, 8), dtype=np.int64))
            north.append(np.zeros(0, dtype=np.uint64))
            if decisions is not None:
                decisions.append("dropped header")
            if best_costs is not None:
                best_costs.append(np.zeros((0, 8), dtype=np.int64))
            if frame.reset_after:
                stream.reset()
            continue

        header = frame.header
        stream.header(header.map_tag)
        entries = None
        decision = "disabled"
        if header.prior_en and frame.search_cut:
            decision = "search cut"
        elif header.prior_en:
            try:
                decision, entries = stream.search(header.prior_tag, header.prior_w, header.prior_h, stats)
            except CaseError as error:
                raise CaseError(f"frame {k}: {error}") from None
        if decisions is not None:
            decisions.append(decision)
        stats["flag_set" if entries is not None else "flag_clear"] += 1

        beats, coarse = run_frame(frame, entries, band, stats, best_costs)
        coarse_maps[k] = dre_gen.map_words(coarse, header.map_tag)
        east.append(beats)
        north.append(coarse_maps[k])
        stats["frames"] += 1
        if frame.reset_after:
            stream.reset()
    return east, north, stats


def case_stats(frames, band):
    """How often a case reaches each edge of the datapath, counted over all passes."""
    return run_case(frames, band)[2]


# output files

HEX_DIGITS = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)


def hex_lines(values, digits):
    """One text line per row of values, highest column first, digits hex digits each."""
    values = np.asarray(values, dtype=np.uint64)[:, ::-1]
    shifts = np.arange(digits - 1, -1, -1, dtype=np.uint64) * np.uint64(4)
    nibbles = (values[:, :, None] >> shifts) & np.uint64(15)
    text = HEX_DIGITS[nibbles.reshape(len(values), -1).astype(np.intp)]
    newline = np.full((len(values), 1), ord("\n"), dtype=np.uint8)
    return np.concatenate([text, newline], axis=1).tobytes()


def write_outputs(prefix, case_name, band, east, north):
    title = f"// generated by model/dre_model.py from {case_name}, BAND={band}\n".encode()
    with open(prefix + ".disp", "wb") as handle:
        handle.write(title)
        for beats in east:
            if len(beats):
                handle.write(hex_lines(beats, 3))
    with open(prefix + ".cmap", "wb") as handle:
        handle.write(title)
        for words in north:
            if len(words):
                entries = (words[:, None] >> np.array([0, 16, 32, 48], dtype=np.uint64)) & np.uint64(0xFFFF)
                handle.write(hex_lines(entries, 4))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the expected east and north streams of a case.")
    parser.add_argument("case", help="case file (NAME.case)")
    parser.add_argument("--band", type=int, default=16, help="disparities scored per pass, 12 to 16")
    parser.add_argument("--out", help="output prefix; NAME.disp and NAME.cmap are written (default: beside the case)")
    parser.add_argument("--stats", action="store_true", help="print how often the case reaches each datapath edge")
    args = parser.parse_args(argv)

    started = time.monotonic()
    prefix = args.out or os.path.splitext(args.case)[0]
    try:
        frames = read_case(args.case)
        east, north, stats = run_case(frames, args.band)
    except (CaseError, OSError, ValueError) as error:
        print(f"dre_model: {args.case}: {error}", file=sys.stderr)
        return 1
    write_outputs(prefix, os.path.basename(args.case), args.band, east, north)

    if args.stats:
        for key, value in stats.items():
            print(f"{key} {value}")
    beats = sum(len(b) for b in east)
    words = sum(len(w) for w in north)
    print(f"dre_model: {len(frames)} frames, {beats} east beats, {words} north words, "
          f"{time.monotonic() - started:.2f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
