"""Directed checks of the reference model."""

import math
import os
import sys
from fractions import Fraction

import numpy as np
import pytest

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, CASES_DIR)
import dre_model as model  # noqa: E402
import make_loop_cases as loop_cases  # noqa: E402


def costs_with(band, values, rest=40):
    costs = np.full(band, rest, dtype=np.uint8)
    for j, cost in values.items():
        costs[j] = cost
    return costs


def refined(costs, base):
    return int(model.refine(costs[None, :], np.array([base]))[0][0])


# datapath rules

def test_worked_example():
    costs = costs_with(16, {1: 20, 2: 5, 3: 22})
    assert refined(costs, 18) == 319


def test_argmin_tie_and_rounding():
    band = 16
    assert refined(costs_with(band, {4: 3, 9: 3, 3: 10, 5: 10}), 0) == 16 * 4
    assert refined(costs_with(band, {4: 5, 3: 22, 5: 20}), 0) == 16 * 4
    assert refined(costs_with(band, {4: 5, 3: 20, 5: 22}), 0) == 16 * 4 - 1
    assert refined(costs_with(band, {0: 1}), 100) == 1600
    assert refined(costs_with(band, {band - 1: 1, band - 2: 2}), 100) == 16 * (100 + band - 1)


@pytest.mark.parametrize("band", [12, 16])
def test_clampb_ends(band):
    half = band // 2
    top = 256 - band
    samples = [0, half, half + 1, top + half, top + half + 1, 255, 510]
    expected = [0, 0, 1, top, top, top, top]
    assert [int(model.clampb(t, band)) for t in samples] == expected


# header

def test_header_pattern():
    assert model.HEADER_PATTERN[0] == 0xDA653CF1
    assert model.HEADER_PATTERN[15] == 0xA725DED8

    header = model.Header(width=1920, height=1200, prior_w=64, prior_h=16, prior_en=1, seed=250,
                          map_tag=0x5A, prior_tag=0xA5, axx=-(1 << 23), axy=(1 << 23) - 1,
                          ax0=-1, gain=-32768, offset=32767)
    words = model.build_header(header)
    assert words[0] == 0xDA653CF1
    assert words[15] == 0xA725DED8
    decoded, problems = model.decode_header(words)
    assert problems == []
    assert decoded == header

    flipped = list(words)
    flipped[3] ^= 1 << 24
    assert model.decode_header(flipped)[1]
    narrow = model.build_header(model.Header(width=48, height=16))
    assert model.decode_header(narrow)[1]
    no_prior = model.build_header(model.Header(width=64, height=16, prior_w=0, prior_h=0, prior_en=0))
    assert model.decode_header(no_prior)[1] == []
    bad_prior = model.build_header(model.Header(width=64, height=16, prior_w=0, prior_h=0, prior_en=1))
    assert model.decode_header(bad_prior)[1]


# prior search

def small_frame(prior_en=0, prior_tag=0, mode=0, map_tag_of_prior=0, dbase=30, map_tag=0):
    header = model.Header(width=64, height=16, prior_w=64, prior_h=16, prior_en=prior_en,
                          prior_tag=prior_tag, seed=120, map_tag=map_tag)
    return model.Frame(model.build_header(header), gen_seed=0x5EED, dbase=dbase, dx=2, dy=1,
                       noise=0x00FF00FF, prior_mode=mode, prior_seed=0x77, prior_map_tag=map_tag_of_prior)


def prior_search_frames():
    return [
        small_frame(mode=1, map_tag_of_prior=5, dbase=250, map_tag=1),
        small_frame(prior_en=1, prior_tag=1, mode=1, map_tag_of_prior=1, map_tag=2),
        small_frame(prior_en=1, prior_tag=8, mode=1, map_tag_of_prior=9, dbase=60, map_tag=3),
        small_frame(prior_en=1, prior_tag=9, map_tag=4),
        small_frame(prior_en=0, map_tag=5),
    ]


def test_prior_stream_search():
    frames = prior_search_frames()
    decisions = []
    east, _, stats = model.run_case(frames, 16, decisions=decisions)
    assert decisions == ["disabled", "taken after drops", "left waiting", "taken", "disabled"]
    assert stats["prior_dropped"] == 1
    assert stats["prior_waiting"] == 1
    assert stats["prior_taken"] == 2
    assert stats["prior_words_dropped"] == 4 * 4 - 1

    # frame 1 takes its own map, frame 2 runs on the default seed, frame 3 takes frame 2's map
    assert np.array_equal(east[1], model.run_case(frames[1:2], 16)[0][0])
    assert np.array_equal(east[2], east[4])
    assert not np.array_equal(east[1], east[4])
    alone = [small_frame(mode=1, map_tag_of_prior=9, dbase=60), small_frame(prior_en=1, prior_tag=9)]
    assert np.array_equal(east[3], model.run_case(alone, 16)[0][1])
    assert not np.array_equal(east[3], east[4])


def tagged(map_tag, prior_tag=None, source=None, carries=None, dbase=40, **loop):
    """A 64x16 frame; source is the distance to the frame whose coarse map it adds to the stream, and
    carries the tag of a generated map that it adds instead."""
    header = model.Header(width=64, height=16, prior_w=64, prior_h=16, prior_en=int(prior_tag is not None),
                          prior_tag=prior_tag or 0, seed=72, map_tag=map_tag)
    mode = 2 if source is not None else 1 if carries is not None else 0
    return model.Frame(model.build_header(header), gen_seed=0x1000 + map_tag, dbase=dbase, dx=1, dy=1,
                       noise=0x0F0F0F0F, prior_mode=mode, prior_seed=map_tag, prior_map_tag=carries or 0,
                       prior_distance=source or 0, **loop)


def decide(frames):
    decisions = []
    east, north, stats = model.run_case(frames, 16, decisions=decisions)
    return decisions, east, north, stats


def start_flags(east):
    return [int(beats[0, 0]) & 1 for beats in east if len(beats)]


def taken_from(frame, words):
    """East beats of a frame run on the map in words."""
    entries = model.dre_gen.map_entries(words, frame.header.prior_w // 4, frame.header.prior_h // 4)
    return model.run_frame(frame, entries, 16, model.new_stats())[0]


def test_taken_map_leaves_list():
    frames = [tagged(0x10), tagged(0x11, prior_tag=0x10, source=1), tagged(0x12, prior_tag=0x10, carries=0x0F)]
    decisions, east, north, stats = decide(frames)
    assert decisions == ["disabled", "taken", "left waiting"]
    assert start_flags(east) == [0, 1, 0]
    assert np.array_equal(east[1], taken_from(frames[1], north[0]))
    assert stats["prior_taken"] == 1 and stats["prior_waiting"] == 1


def test_map_dropped_while_named_map_due():
    frames = [tagged(0x20), tagged(0x21, carries=0x30), tagged(0x22, prior_tag=0x20, source=2)]
    decisions, east, north, stats = decide(frames)
    assert decisions == ["disabled", "disabled", "taken after drops"]
    assert stats["prior_dropped"] == 1 and stats["prior_words_dropped"] == 15
    assert np.array_equal(east[2], taken_from(frames[2], north[0]))


def test_map_left_waiting_for_later_frame():
    frames = [tagged(0x40), tagged(0x41, prior_tag=0x50, carries=0x30), tagged(0x42, prior_tag=0x30)]
    decisions, east, _, stats = decide(frames)
    assert decisions == ["disabled", "left waiting", "taken"]
    assert start_flags(east) == [0, 0, 1]
    assert np.array_equal(east[1], model.run_frame(frames[1], None, 16, model.new_stats())[0])
    words = model.dre_gen.prior_words(frames[1], 64, 16)
    assert np.array_equal(east[2], taken_from(frames[2], words))
    assert stats["prior_waiting"] == 1 and stats["prior_words_dropped"] == 0


def test_give_up_with_empty_list():
    # The first frame after the reset at time zero, with nothing in the stream
    frames = [tagged(0x06, prior_tag=0x05), tagged(0x07, prior_tag=0x06, source=1)]
    decisions, east, north, stats = decide(frames)
    assert decisions == ["given up", "taken"]
    assert start_flags(east) == [0, 1]
    assert np.array_equal(east[0], model.run_frame(frames[0], None, 16, model.new_stats())[0])
    assert np.array_equal(east[1], taken_from(frames[1], north[0]))
    assert stats["prior_given_up"] == 1


def test_wait_for_ever_is_case_error():
    # 0x60 is due, so the map 0x70 is dropped, and nothing follows it
    with pytest.raises(model.CaseError, match="waits for ever"):
        model.run_case([tagged(0x60), tagged(0x61, prior_tag=0x60, carries=0x70)], 16)

    # the next map in the stream is the frame's own coarse map
    with pytest.raises(model.CaseError, match="this frame or a later one"):
        model.run_case([tagged(0x60), tagged(0x61, prior_tag=0x60), tagged(0x62, prior_tag=0x61, source=1)], 16)


def test_reset_empties_list():
    def frames(reset):
        return [tagged(0x80), tagged(0x81, reset_after=reset, map_lost=reset),
                tagged(0x82, prior_tag=0x80, carries=0x7F)]

    decisions, east, _, _ = decide(frames(True))
    assert decisions == ["disabled", "disabled", "left waiting"]
    with pytest.raises(model.CaseError, match="waits for ever"):
        model.run_case(frames(False), 16)


def test_reset_discards_waiting_word():
    def frames(reset):
        return [tagged(0xA0), tagged(0xA1, prior_tag=0xB0, carries=0xC0, reset_after=reset, map_lost=reset),
                tagged(0xA2, prior_tag=0xC0)]

    decisions, east, _, stats = decide(frames(True))
    assert decisions == ["disabled", "left waiting", "given up"]
    assert start_flags(east) == [0, 0, 0]
    assert stats["prior_words_dropped"] == 15
    assert decide(frames(False))[0] == ["disabled", "left waiting", "taken"]


def test_search_cut_leaves_map():
    def frames(cut):
        return [tagged(0x90), tagged(0x91, prior_tag=0x90, source=1, reset_after=True, map_lost=True, search_cut=cut),
                tagged(0x92, prior_tag=0x90)]

    decisions, east, _, _ = decide(frames(True))
    assert decisions == ["disabled", "search cut", "taken"]
    assert start_flags(east) == [0, 0, 1]
    assert decide(frames(False))[0] == ["disabled", "taken", "given up"]


def test_list_holds_twelve_frames():
    for before, decision in ((model.DUE_MAPS, "taken after drops"), (model.DUE_MAPS + 1, "left waiting")):
        frames = [tagged(0x10 + k) for k in range(before - 1)]
        frames.append(tagged(0x10 + before - 1, carries=0x40))
        frames.append(tagged(0x30, prior_tag=0x10, carries=0x10))
        assert decide(frames)[0][-1] == decision, before


def test_prior_distance(tmp_path):
    def frames(distance):
        return [tagged(0x10, dbase=20), tagged(0x11, dbase=50), tagged(0x12, prior_tag=0x10, source=distance)]

    decisions, east, north, _ = decide(frames(2))
    assert decisions == ["disabled", "disabled", "taken"]
    assert np.array_equal(east[2], taken_from(frames(2)[2], north[0]))

    # D = 0 reads as 1, the frame before, whose map 0x11 is dropped while 0x10 is due
    for distance in (0, 1):
        with pytest.raises(model.CaseError, match="waits for ever"):
            model.run_case(frames(distance), 16)

    case = tmp_path / "distance.case"
    model.write_case(str(case), frames(2))
    words = [line for line in case.read_text().splitlines() if not line.startswith("//")]
    assert int(words[1 + 24 * 2 + 23], 16) == 2
    back = model.read_case(str(case))
    assert back[2].prior_distance == 2 and back[2].source_distance == 2
    assert back[0].source_distance == 1


def test_loop_fields_checked(tmp_path):
    generated = tagged(0x11, carries=0x10)
    generated.prior_distance = 1
    with pytest.raises(model.CaseError, match="distance needs prior mode 2"):
        model.run_case([tagged(0x10), generated], 16)
    with pytest.raises(model.CaseError, match="3 frames before it"):
        model.run_case([tagged(0x10), tagged(0x11, prior_tag=0x10, source=3)], 16)
    with pytest.raises(model.CaseError, match="needs the reset after it"):
        model.run_case([tagged(0x10, prior_tag=0x0F, search_cut=True, map_lost=True)], 16)

    case = tmp_path / "bits.case"
    model.write_case(str(case), [tagged(0x10)])
    lines = case.read_text().splitlines()
    lines[-1] = f"{1 << 11:08x}"
    case.write_text("\n".join(lines) + "\n")
    with pytest.raises(model.CaseError, match="unused bits"):
        model.read_case(str(case))


# The cases of the loop runs: one pair with a reset, a dropped header, and
# three pairs with a reset in a map load

def test_loop_one_pair_reset():
    decisions, east, _, _ = decide(loop_cases.loop_one_pair())
    assert decisions == ["disabled", "taken", "given up", "taken", "taken"]
    assert start_flags(east) == [0, 1, 0, 1, 1]

    decisions, east, _, _ = decide(loop_cases.loop_one_pair_restart())
    assert decisions == ["disabled", "taken", "given up", "taken", "taken", "taken"]
    assert start_flags(east) == [0, 1, 0, 1, 1, 1]


def test_loop_dropped_header():
    frames = loop_cases.loop_dropped_header()
    assert not frames[2].valid and frames[2].header.cost_limit == 40
    assert frames[3].header.prior_tag == frames[2].header.map_tag
    decisions, east, north, stats = decide(frames)
    assert decisions == ["disabled", "taken", "dropped header", "left waiting", "taken after drops", "taken"]
    assert start_flags(east) == [0, 1, 0, 1, 1]
    assert np.array_equal(east[4], taken_from(frames[4], north[3]))
    assert stats["prior_waiting"] == 1 and stats["prior_dropped"] == 1


def test_loop_three_pairs_reset():
    frames = loop_cases.loop_pairs()
    tags = [(frame.header.map_tag, frame.header.prior_tag) for frame in frames]
    assert tags[7] == tags[8] == (196, 195)
    decisions, east, north, _ = decide(frames)
    assert decisions == ["disabled"] * 3 + ["taken"] * 5 + ["left waiting"] + ["taken"] * 6
    assert start_flags(east) == [0] * 3 + [1] * 5 + [0] + [1] * 6
    # frame 9 takes pair C's map 108, frame 11 the map of the repeated frame 8
    assert np.array_equal(east[9], taken_from(frames[9], north[5]))
    assert np.array_equal(east[11], taken_from(frames[11], north[8]))

    frames = loop_cases.loop_pairs_held()
    assert [frame.header.map_tag for frame in frames[7:11]] == [196, 109, 244, 197]
    decisions, east, _, _ = decide(frames)
    assert decisions == ["disabled"] * 3 + ["taken"] * 7 + ["left waiting"] + ["taken"] * 3


# frame-start beat

def test_frame_start_beat():
    assert model.frame_start_beat(True).tolist() == [[0xFFF] * 8]
    assert model.frame_start_beat(False).tolist() == [[0xFFE] + [0xFFF] * 7]
    assert model.is_frame_start([0xFFF] * 8)
    assert model.is_frame_start([0xFFE] + [0xFFF] * 7)
    assert not model.is_frame_start([0xFFD] + [0xFFF] * 7)
    assert not model.is_frame_start([0xFFF] * 7 + [0xFFE])
    assert not model.is_frame_start([0xFF0] * 8)

    # the largest result, 16 x 255, from a base of 256 - BAND and the last band position
    band = 16
    assert refined(costs_with(band, {band - 1: 0}), 256 - band) == 0xFF0


def disp_flags(path):
    """Bit 0 of every frame-start beat of a .disp file, found by the rule on bits 95:1."""
    flags = []
    results = 0
    for line in path.read_text().splitlines()[1:]:
        fields = [int(line[21 - 3 * i: 24 - 3 * i], 16) for i in range(8)]
        if model.is_frame_start(fields):
            flags.append(fields[0] & 1)
        else:
            assert max(fields) <= 0xFF0
            results += 1
    return flags, results


def test_prior_flag_in_stream(tmp_path):
    frames = prior_search_frames()
    case = tmp_path / "flags.case"
    model.write_case(str(case), frames)
    assert model.main([str(case), "--out", str(tmp_path / "flags")]) == 0
    flags, results = disp_flags(tmp_path / "flags.disp")
    assert flags == [0, 1, 0, 1, 0]
    assert results == 5 * 64 // 8 * 16

    east = model.run_case(frames, 16)[0]
    assert [int(beats[0, 0]) for beats in east] == [0xFFE, 0xFFF, 0xFFE, 0xFFF, 0xFFE]


def test_prior_flag_without_samples():
    # The map is taken but every sample falls left of it, so only bit 0 differs from a frame without the prior.
    shifted = model.Header(width=64, height=16, prior_w=64, prior_h=16, prior_en=1, prior_tag=3,
                           seed=120, ax0=-4096 * 100)
    frame = model.Frame(model.build_header(shifted), gen_seed=0x5EED, dbase=30, dx=2, dy=1,
                        noise=0x00FF00FF, prior_mode=1, prior_seed=0x77, prior_map_tag=3)
    decisions = []
    east, _, stats = model.run_case([frame], 16, decisions=decisions)
    assert decisions == ["taken"]
    assert stats["warp_used"] == 0 and stats["warp_outside_map"] == 8
    assert (stats["flag_set"], stats["flag_clear"]) == (1, 0)

    plain = model.run_case([small_frame(prior_en=0)], 16)[0][0]
    assert east[0][0, 0] == 0xFFF and plain[0, 0] == 0xFFE
    assert np.array_equal(east[0][1:], plain[1:])


def test_dropped_header():
    words = small_frame().header_words
    words[0] ^= 1
    bad = model.Frame(words, gen_seed=0x5EED)
    frames = [small_frame(), bad, small_frame()]
    east, north, stats = model.run_case(frames, 16)
    assert stats["frames_dropped"] == 1
    assert len(east[1]) == 0 and len(north[1]) == 0
    assert np.array_equal(east[0], east[2])
    assert model.frame_beat_count(bad) == 1

    bad.prior_mode = 1
    with pytest.raises(model.CaseError):
        model.run_case(frames, 16)


# whole frames against a plain loop

MASK = 0xFFFFFFFF


def loop_hash(x):
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK
    x ^= x >> 16
    return x


def loop_mix(seed, kind, level, y, n):
    return loop_hash(loop_hash((kind << 24) | (level << 22) | (y << 11) | n) ^ seed)


def loop_ramp(frame, level, x, y):
    shift = 2 - level
    full = (16 * frame.dbase + frame.dx * (x << shift) + frame.dy * (y << shift)) >> 4
    return min(max(full, 0), 255) >> shift


def loop_row(frame, level, y):
    width = frame.width >> (2 - level)
    seed = frame.gen_seed
    if frame.pattern == 1:
        return [0] * width, [0] * width
    if frame.pattern == 2:
        return [0] * width, [(1 << (loop_mix(seed, 5, level, y, n) % 33)) - 1 for n in range(width)]
    right = [loop_mix(seed, 0, level, y, n) for n in range(width)]
    left = []
    for x in range(width):
        d = loop_ramp(frame, level, x, y)
        shifted = right[x - d] if x >= d else 0
        noise = loop_mix(seed, 1, level, y, x) & loop_mix(seed, 2, level, y, x) & loop_mix(seed, 3, level, y, x)
        left.append(shifted ^ (noise & frame.noise))
    return left, right


def loop_clampb(t, band):
    return min(max(t - band // 2, 0), 256 - band)


def loop_passes(left, right, bases, band):
    for _ in range(4):
        results = []
        least = []
        for x in range(len(left)):
            b = bases[x // 8]
            costs = [bin(left[x] ^ (right[x - b - j] if x - b - j >= 0 else 0)).count("1") for j in range(band)]
            best = costs.index(min(costs))
            step = 0
            if 0 < best < band - 1:
                exact = Fraction(8 * (costs[best - 1] - costs[best + 1]),
                                 costs[best - 1] + costs[best + 1] - 2 * costs[best])
                step = math.ceil(exact - Fraction(1, 2))
            results.append(16 * (b + best) + step)
            least.append(costs[best])
        medians = [sorted(results[8 * g: 8 * g + 8])[3] for g in range(len(bases))]
        bases = [loop_clampb(m >> 4, band) for m in medians]
    return results, medians, least


def loop_seed(header, prior, x, y):
    if prior is None:
        return header.seed
    u = math.floor(Fraction(header.axx * x + header.axy * y + header.ax0, 4096) + Fraction(1, 2))
    v = math.floor(Fraction(header.ayx * x + header.ayy * y + header.ay0, 4096) + Fraction(1, 2))
    if not (0 <= u < len(prior[0]) and 0 <= v < len(prior) and y - 5 <= v <= y + 6):
        return header.seed
    p = prior[v][u]
    return min(max(math.floor(Fraction(header.gain * p + 4096 * header.offset + 32768, 65536)), 0), 255)


def loop_frame(frame, prior, band, east_costs=None):
    header = frame.header
    medians = {}
    east = []
    coarse = []
    for r in range(frame.height // 4):
        for level, row in [(0, r), (1, 2 * r), (2, 4 * r), (2, 4 * r + 1), (1, 2 * r + 1), (2, 4 * r + 2), (2, 4 * r + 3)]:
            groups = (frame.width >> (2 - level)) // 8
            if level == 0:
                bases = [loop_clampb(loop_seed(header, prior, 8 * g + 4, row), band) for g in range(groups)]
            else:
                below = medians[(level - 1, row // 2)]
                bases = [loop_clampb(below[g // 2] >> 3, band) for g in range(groups)]
            left, right = loop_row(frame, level, row)
            results, medians[(level, row)], least = loop_passes(left, right, bases, band)
            if level == 0:
                coarse.append(results)
            if level == 2:
                east += [results[8 * g: 8 * g + 8] for g in range(groups)]
                if east_costs is not None:
                    east_costs += [least[8 * g: 8 * g + 8] for g in range(groups)]
    return east, coarse


def loop_map_words(entries, tag):
    flat = [e for row in entries for e in row]
    words = [sum(flat[4 * i + k] << (16 * k) for k in range(4)) for i in range(len(flat) // 4)]
    words[0] |= (1 << 15) | ((tag >> 4) << 28) | ((tag & 15) << 44)
    return words


def tiny_case():
    first = model.Header(width=64, height=32, prior_w=128, prior_h=32, prior_en=1, prior_tag=0x31,
                         seed=9, map_tag=0xC4, axx=8192, axy=12288, ax0=-34816,
                         ayx=3072, ayy=0, ay0=-10240, gain=4096 + 700, offset=-40)
    second = model.Header(width=64, height=32, prior_w=64, prior_h=32, prior_en=1, prior_tag=0xC4,
                          seed=250, map_tag=0x02, ax0=4096 * 4, ay0=-4096, gain=3000, offset=100)
    third = model.Header(width=128, height=32, prior_w=128, prior_h=32, prior_en=1, prior_tag=0x4D,
                         seed=0, map_tag=0x03, axx=8192, axy=12288, ax0=-34816,
                         ayx=3072, ayy=0, ay0=-10240, gain=-32768, offset=16 * 200)
    fourth = model.Header(width=64, height=16, seed=75, map_tag=0x04)
    return [
        model.Frame(model.build_header(first), gen_seed=0xA5A5F00D, dbase=20, dx=5, dy=-3,
                    noise=0x10204081, prior_mode=1, prior_seed=0x1234, prior_map_tag=0x31),
        model.Frame(model.build_header(second), gen_seed=0x0BADCAFE, prior_mode=2, pattern=2),
        model.Frame(model.build_header(third), gen_seed=1, dbase=20, dx=2, dy=3, prior_mode=1,
                    prior_seed=0x4321, prior_map_tag=0x4D, pattern=1),
        model.Frame(model.build_header(fourth), gen_seed=0x600D, dbase=70, dx=-3, dy=2, noise=0x0F0F0F0F),
    ]


def loop_case(frames, band):
    east_lines = []
    north_words = []
    previous = None
    for frame in frames:
        header = frame.header
        prior = None
        if frame.prior_mode == 1:
            prior = [[min(16 * loop_ramp(frame, 0, u, v) + (loop_mix(frame.prior_seed, 4, 0, v, u) & 15), 4095)
                      for u in range(header.prior_w // 4)] for v in range(header.prior_h // 4)]
            words = model.dre_gen.prior_words(frame, header.prior_w, header.prior_h)
            assert [int(word) for word in words] == loop_map_words(prior, frame.prior_map_tag)
        elif frame.prior_mode == 2:
            prior = previous
        east, coarse = loop_frame(frame, prior, band)
        east_lines.append("f" * 21 + ("fff" if prior is not None else "ffe"))
        east_lines += ["".join(f"{value:03x}" for value in reversed(beat)) for beat in east]
        north_words += loop_map_words(coarse, header.map_tag)
        previous = coarse
    return east_lines, [f"{word:016x}" for word in north_words]


@pytest.mark.parametrize("band", [12, 16])
def test_tiny_frames_against_loop(band, tmp_path):
    frames = tiny_case()
    case = tmp_path / "tiny.case"
    model.write_case(str(case), frames)
    assert model.main([str(case), "--band", str(band), "--out", str(tmp_path / "tiny")]) == 0

    title = f"// generated by model/dre_model.py from tiny.case, BAND={band}"
    disp = (tmp_path / "tiny.disp").read_text().splitlines()
    cmap = (tmp_path / "tiny.cmap").read_text().splitlines()
    assert disp[0] == title
    assert cmap[0] == title

    east, north = loop_case(frames, band)
    assert disp[1:] == east
    assert cmap[1:] == north

    beats = list(model.frame_beats(frames[0]))
    assert len(beats) == model.frame_beat_count(frames[0])
    left, right = loop_row(frames[0], 0, 0)
    assert [int(w) for w in beats[0]] == frames[0].header_words
    assert [int(w) for w in beats[2]] == left[8:16] + right[8:16]

    # samples counted by hand from the affine terms of the three frames
    stats = model.case_stats(frames, band)
    assert (stats["warp_used"], stats["warp_outside_map"], stats["warp_outside_window"]) == (31, 29, 4)
    assert stats["half_positive"] > 0
    assert stats["half_negative"] > 0


@pytest.mark.parametrize("band", [12, 16])
def test_edge_counts(band):
    header = model.Header(width=64, height=16, seed=0)
    frames = [model.Frame(model.build_header(header), pattern=1)]
    header.seed = 255
    frames.append(model.Frame(model.build_header(header), pattern=1))
    stats = model.case_stats(frames, band)

    pixel_passes = 4 * (16 * 4 + 32 * 8 + 64 * 16)
    assert stats["argmin_tie"] == 2 * pixel_passes
    assert stats["half_positive"] == stats["half_negative"] == 0
    assert stats["base_zero"] == pixel_passes // 8
    assert stats["base_top"] == 2 * 4 + 4 * 8 + 8 * 16
    assert stats["window_left"] == 4 * (4 + 8 + 16) * (band - 1) + pixel_passes


# weak-match marks

def limited_frame(cost_limit, pattern=0, noise=0x0F0F0F0F, gen_seed=0x5EED, prior_en=0, mode=0,
                  prior_tag=0x11, map_tag=0x12):
    header = model.Header(width=64, height=16, prior_w=64, prior_h=16, prior_en=prior_en, prior_tag=prior_tag,
                          seed=40, map_tag=map_tag, cost_limit=cost_limit)
    return model.Frame(model.build_header(header), gen_seed=gen_seed, dbase=40, dx=2, dy=1, noise=noise,
                       prior_mode=mode, prior_seed=0x99, prior_map_tag=0x11, pattern=pattern)


def test_cost_limit_field():
    assert model.HEADER_PATTERN[3] >> 24 == model.NO_LIMIT
    plain = model.build_header(model.Header(width=64, height=16))
    assert plain[3] >> 24 == model.NO_LIMIT
    header, problems = model.decode_header(plain)
    assert problems == [] and model.frame_limit(header) is None

    for value in range(256):
        words = model.build_header(model.Header(width=64, height=16, cost_limit=value))
        assert words[3] >> 24 == value
        header, problems = model.decode_header(words)
        assert header.cost_limit == value
        if value <= 32:
            assert problems == [] and model.frame_limit(header) == value
        elif value == model.NO_LIMIT:
            assert problems == [] and model.frame_limit(header) is None
        else:
            assert len(problems) == 1 and "cost_limit" in problems[0]


@pytest.mark.parametrize("value", [33, 0x3B, 0x3D, 0x80, 0xFF])
def test_illegal_limit_drops_header(value):
    frames = [limited_frame(1), limited_frame(value), limited_frame(model.NO_LIMIT)]
    assert not frames[1].valid
    assert model.frame_beat_count(frames[1]) == 1
    east, north, stats = model.run_case(frames, 16)
    assert stats["frames_dropped"] == 1
    assert len(east[1]) == 0 and len(north[1]) == 0
    alone = model.run_case([limited_frame(model.NO_LIMIT)], 16)[0][0]
    assert np.array_equal(east[2], alone)


RELEASE_2_2_CASES = ["smoke", "frame192", "workload", "latency", "reset_restart", "reset_held",
                     "reset_min", "b2b", "edges"]


# The files of these cases were written before the field existed, so they are
# the expected output of a header with cost_limit left at the pattern.
@pytest.mark.parametrize("name", RELEASE_2_2_CASES)
def test_release_2_2_header_unchanged(name, tmp_path):
    source = os.path.join(CASES_DIR, name + ".case")
    frames = model.read_case(source)
    for frame in frames:
        assert frame.header_words[3] >> 24 == model.NO_LIMIT
    case = tmp_path / (name + ".case")
    case.write_bytes(open(source, "rb").read())
    assert model.main([str(case), "--out", str(tmp_path / name)]) == 0
    for suffix in (".disp", ".cmap"):
        with open(os.path.join(CASES_DIR, name + suffix), "rb") as handle:
            assert (tmp_path / (name + suffix)).read_bytes() == handle.read(), name + suffix


CASE_NAMES = sorted(os.path.splitext(name)[0] for name in os.listdir(CASES_DIR) if name.endswith(".case"))


# Every committed stream is the model's output for its case
@pytest.mark.parametrize("name", [name for name in CASE_NAMES if name not in RELEASE_2_2_CASES])
def test_committed_streams(name, tmp_path):
    assert model.main([os.path.join(CASES_DIR, name + ".case"), "--out", str(tmp_path / name)]) == 0
    for suffix in (".disp", ".cmap"):
        with open(os.path.join(CASES_DIR, name + suffix), "rb") as handle:
            assert (tmp_path / (name + suffix)).read_bytes() == handle.read(), name + suffix


def generated_cases():
    import make_band_case
    import make_cases
    import make_port_cases
    for module in (make_cases, make_port_cases, loop_cases):
        for name, build in module.CASES.items():
            yield name, os.path.basename(module.__file__), build
    yield make_band_case.NAME, "make_band_case.py", make_band_case.band_stage


# Every committed case file is its generator's output
@pytest.mark.parametrize("name, script, build", list(generated_cases()),
                         ids=[name for name, _, _ in generated_cases()])
def test_committed_cases(name, script, build, tmp_path):
    assert sorted(name for name, _, _ in generated_cases()) == CASE_NAMES
    case = tmp_path / (name + ".case")
    model.write_case(str(case), build(), comment=f"{name}, written by tests/cases/{script}")
    with open(os.path.join(CASES_DIR, name + ".case"), "rb") as handle:
        assert case.read_bytes() == handle.read()


@pytest.mark.parametrize("pattern", [0, 2])
def test_largest_limit_marks_nothing(pattern):
    limited = model.run_case([limited_frame(32, pattern=pattern)], 16)
    plain = model.run_case([limited_frame(model.NO_LIMIT, pattern=pattern)], 16)
    assert np.array_equal(limited[0][0], plain[0][0])
    assert np.array_equal(limited[1][0], plain[1][0])
    assert limited[2]["results_limited"] == 64 * 16 and limited[2]["results_marked"] == 0


@pytest.mark.parametrize("limit", [0, 1, 3])
def test_marks_against_loop(limit):
    frame = limited_frame(limit)
    costs = []
    expected, _ = loop_frame(frame, None, 16, costs)
    east = model.run_case([frame], 16)[0][0][1:].tolist()
    assert len(east) == len(expected) == len(costs)
    kinds = set()
    for shown, result, cost in zip(east, expected, costs):
        for i in range(8):
            marked = cost[i] > limit
            kinds.add(marked)
            assert shown[i] == (model.WEAK_CODE if marked else result[i])
    assert kinds == {False, True}


def test_zero_limit_keeps_only_perfect_matches():
    frame = limited_frame(0)
    costs = []
    loop_frame(frame, None, 16, costs)
    east = model.run_case([frame], 16)[0][0][1:]
    perfect = np.array(costs) == 0
    assert 0 < np.count_nonzero(perfect) < perfect.size
    assert np.all((east == model.WEAK_CODE) == ~perfect)

    # every cost zero, so nothing is marked
    blank = model.run_case([limited_frame(0, pattern=1)], 16)[0][0][1:]
    assert not np.any(blank == model.WEAK_CODE)


def test_limit_changes_no_computed_value():
    follower = limited_frame(model.NO_LIMIT, gen_seed=0xF00D, prior_en=1, mode=2, prior_tag=0x12, map_tag=0x13)
    for limit in (0, 2):
        frames = [limited_frame(limit, prior_en=1, mode=1), follower]
        plain = [limited_frame(model.NO_LIMIT, prior_en=1, mode=1), follower]
        decisions = []
        east, north, _ = model.run_case(frames, 16, decisions=decisions)
        plain_east, plain_north, _ = model.run_case(plain, 16)
        assert decisions == ["taken", "taken"]

        # frame-start beat and coarse map as without a limit
        assert np.array_equal(east[0][0], plain_east[0][0])
        assert np.array_equal(north[0], plain_north[0])

        # every unmarked result as without a limit, so no median or seed moved
        marked = east[0] == model.WEAK_CODE
        assert np.any(marked) and not np.all(marked[1:])
        assert np.array_equal(np.where(marked, plain_east[0], east[0]), plain_east[0])

        # the frame that takes the limited frame's map sees no difference
        assert np.array_equal(east[1], plain_east[1])
        assert np.array_equal(north[1], plain_north[1])


def test_each_frame_keeps_its_own_limit():
    limits = [model.NO_LIMIT, 1, model.NO_LIMIT, 0, 3]
    frames = [limited_frame(limit, gen_seed=0x5EED + k) for k, limit in enumerate(limits)]
    east = model.run_case(frames, 16)[0]
    for k, limit in enumerate(limits):
        assert np.array_equal(east[k], model.run_case([frames[k]], 16)[0][0])
        assert np.any(east[k] == model.WEAK_CODE) == (limit != model.NO_LIMIT)


def test_worked_example_marked():
    costs = costs_with(16, {1: 20, 2: 5, 3: 22})
    result, best = model.refine(costs[None, :], np.array([18]))[:2]
    best_cost = costs[best]
    assert int(result[0]) == 319 and int(best_cost[0]) == 5
    for limit in range(0, 33):
        shown = int(model.mark_weak(result, best_cost, limit)[0])
        assert shown == (319 if limit >= 5 else model.WEAK_CODE)
    assert int(model.mark_weak(result, best_cost, None)[0]) == 319


def test_marked_beat_is_no_frame_start():
    assert model.WEAK_CODE > 0xFF0
    assert model.WEAK_CODE & 0b1110 == 0
    assert not model.is_frame_start([model.WEAK_CODE] * 8)
    assert not model.is_frame_start([0xFFF] + [model.WEAK_CODE] * 7)
    assert not model.is_frame_start([model.WEAK_CODE] + [0xFFF] * 7)
    assert not model.is_frame_start([0xFFE] + [0xFFF] * 6 + [model.WEAK_CODE])
    assert model.is_frame_start([0xFFE] + [0xFFF] * 7)
