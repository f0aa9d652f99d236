#!/usr/bin/env python3
"""Write the testbench's case files and the model's expected streams for them."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dre_model  # noqa: E402
from dre_model import Frame, Header  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def fixed(value, bits):
    return int(round(value * (1 << bits)))


def frame(width, height, gen_seed, dbase, dx=0, dy=0, noise=0, seed=None, map_tag=0,
          prior=None, prior_en=None, prior_tag=None, prior_mode=0, prior_map_tag=None,
          prior_seed=0, pattern=0, warp=(1.0, 0.0, 0.0, 0.0, 1.0, 0.0), gain=1.0, offset=0.0,
          cost_limit=dre_model.NO_LIMIT, prior_distance=0, reset_after=False, map_lost=False,
          search_cut=False):
    """One frame; prior is (prior_w, prior_h) of the map the header names."""
    prior_w, prior_h = prior or (0, 0)
    if prior_en is None:
        prior_en = int(prior is not None)
    if prior_tag is None:
        prior_tag = map_tag - 1 & 255
    if prior_map_tag is None:
        prior_map_tag = prior_tag
    axx, axy, ax0, ayx, ayy, ay0 = (fixed(term, 12) for term in warp)
    header = Header(
        width=width, height=height, prior_w=prior_w, prior_h=prior_h, prior_en=prior_en,
        seed=dbase if seed is None else seed, map_tag=map_tag, prior_tag=prior_tag,
        axx=axx, axy=axy, ax0=ax0, ayx=ayx, ayy=ayy, ay0=ay0,
        gain=fixed(gain, 12), offset=fixed(offset, 4), cost_limit=cost_limit,
    )
    return Frame(
        header_words=dre_model.build_header(header), gen_seed=gen_seed, dbase=dbase, dx=dx, dy=dy,
        noise=noise, prior_mode=prior_mode, prior_seed=prior_seed, prior_map_tag=prior_map_tag,
        pattern=pattern, prior_distance=prior_distance, reset_after=reset_after, map_lost=map_lost,
        search_cut=search_cut,
    )


def scaled_warp(width, height, prior_w, prior_h, shift_x=0.0, shift_y=0.0):
    return (prior_w / width, 0.0, shift_x, 0.0, prior_h / height, shift_y)


def smoke():
    return [frame(64, 16, 0x5A0C1001, 10, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0x01)]


def frame192(cost_limit=dre_model.NO_LIMIT):
    return [frame(192, 120, 0x5A0C2002, 24, dx=3, dy=2, noise=0x00FF00FF, map_tag=0x21,
                  prior=(192, 120), prior_mode=1, prior_seed=0x2222,
                  warp=(1.0, 0.0, 1.5, 0.0, 1.0, -0.5), offset=0.25, cost_limit=cost_limit)]


def frame192_limit():
    return frame192(cost_limit=FRAME192_LIMIT)


def workload():
    return [frame(1920, 48, 0x5A0C3003, 40, dx=1, dy=-3, noise=0x0F0F0F0F, map_tag=0x31,
                  prior=(1920, 48), prior_mode=1, prior_seed=0x3333,
                  warp=(1.0, 0.0, 2.25, 0.0, 1.0, 0.75), offset=-0.5)]


def latency():
    return [
        frame(64, 16, 0x5A0C4004, 5, dx=1, noise=0x01010101, map_tag=0x41),
        frame(1920, 16, 0x5A0C4005, 12, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0x42),
    ]


def reset_case(first_tag, final_frames):
    """A 64x64 frame whose 32-row prior map is still arriving in mid-frame, then the given frames.

    Each later frame is (width, height, with_prior).
    """
    frames = [frame(64, 64, 0x5A0C5000 + first_tag, 14, dx=2, dy=1, noise=0x0F0F0F0F,
                    map_tag=first_tag, prior=(64, 128), prior_mode=1, prior_seed=first_tag,
                    warp=scaled_warp(64, 64, 64, 128, 0.5, -0.5))]
    for k, (width, height, with_prior) in enumerate(final_frames, 1):
        frames.append(frame(width, height, 0x5A0C5000 + first_tag + k, 8 + 4 * k, dx=k, dy=1,
                            noise=0x03030303, map_tag=first_tag + k,
                            prior=(width, height) if with_prior else None,
                            prior_mode=int(with_prior), prior_seed=first_tag + k,
                            warp=(1.0, 0.0, 1.0, 0.0, 1.0, 0.0)))
    return frames


def cut_by_reset(frames, *indices, search=False):
    """Mark the frames after whose header the run resets, each abandoned with its coarse map."""
    for k in indices:
        frames[k].reset_after = True
        frames[k].map_lost = True
        frames[k].search_cut = search
    return frames


# The last frame runs without the prior, so that the frames after the
# mid-frame resets show the frame-start flag both set and clear. The three
# resets fall in frames 0, 1 and 2.
def reset_restart():
    return cut_by_reset(reset_case(0x51, [(64, 32, True), (128, 16, True), (64, 16, False)]), 0, 1, 2)


# The first reset falls in frame 0, the second after frame 2's header and
# before its map's word 0. Frame 3 is the first frame after it, so the list
# of due maps is empty and it leaves frame 2's map waiting.
def reset_held():
    frames = cut_by_reset(reset_case(0x61, [(64, 32, True), (64, 16, True), (64, 16, True)]), 0)
    return cut_by_reset(frames, 2, search=True)


# The first reset comes before any frame, the second in frame 1.
def reset_min():
    return cut_by_reset([
        frame(64, 16, 0x5A0C6001, 9, dx=1, noise=0x0F0F0F0F, map_tag=0x71, prior=(64, 16),
              prior_mode=1, prior_seed=0x71),
        frame(128, 32, 0x5A0C6002, 17, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0x72, prior=(128, 32),
              prior_mode=1, prior_seed=0x72),
        frame(64, 16, 0x5A0C6003, 6, dy=2, noise=0x0F0F0F0F, map_tag=0x73, prior=(64, 16),
              prior_mode=1, prior_seed=0x73),
    ], 1)


def b2b():
    sizes = [(128, 32), (64, 16), (192, 48), (96, 32)]
    frames = [frame(128, 32, 0x5A0C7000, 20, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0x81,
                    prior=(128, 32), prior_mode=1, prior_seed=0x80)]
    for k in range(1, len(sizes)):
        width, height = sizes[k]
        prior_w, prior_h = sizes[k - 1]
        frames.append(frame(width, height, 0x5A0C7000 + k, 12 + 6 * k, dx=k, dy=2 - k,
                            noise=0x0F0F0F0F, map_tag=0x81 + k, prior=(prior_w, prior_h), prior_mode=2,
                            warp=scaled_warp(width, height, prior_w, prior_h, 0.5, 0.25),
                            gain=width / prior_w))
    return frames


def illegal(good, word, bits):
    """A frame whose header is the good frame's with the given bits of one word inverted."""
    words = list(good.header_words)
    words[word] ^= bits
    return Frame(header_words=words, gen_seed=good.gen_seed, dbase=good.dbase)


def with_limit(good, cost_limit):
    """The good frame's header with another cost_limit, sent alone when that value is illegal."""
    words = list(good.header_words)
    words[3] = words[3] & 0x00FFFFFF | cost_limit << 24
    return Frame(header_words=words, gen_seed=good.gen_seed, dbase=good.dbase)


def with_prior_size(good, prior_w, prior_h):
    """The good frame's header with prior_en set and the given prior size."""
    words = list(good.header_words)
    words[2] = words[2] & ~0x87FF07FF | 1 << 31 | prior_h << 16 | prior_w
    return Frame(header_words=words, gen_seed=good.gen_seed, dbase=good.dbase)


# Every header follows the frame before at full rate, so it is taken while that
# frame's last results are still inside the engine. The frame after the one
# with L = 0 sets no limit, so a mark on its frame-start beat would show.
def limits_b2b():
    first = frame(64, 32, 0x5A0C9000, 18, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0xC1)
    second = frame(128, 16, 0x5A0C9001, 26, dx=-1, dy=2, noise=0x0F0F0F0F, map_tag=0xC2, prior=(64, 32),
                   prior_mode=2, warp=scaled_warp(128, 16, 64, 32, 0.5, 0.25), gain=2.0, cost_limit=1)
    third = frame(64, 16, 0x5A0C9002, 33, dx=1, noise=0x3F3F3F3F, map_tag=0xC3)
    fourth = frame(96, 16, 0x5A0C9003, 21, dx=2, dy=-1, noise=0x3F3F3F3F, map_tag=0xC4,
                   prior=(96, 16), prior_mode=1, prior_seed=0xC4, cost_limit=3)
    fifth = frame(64, 16, 0x5A0C9004, 12, dx=3, noise=0x0F0F0F0F, map_tag=0xC5,
                  cost_limit=dre_model.LARGEST_LIMIT)
    sixth = frame(64, 16, 0x5A0C9005, 40, dy=1, noise=0x0F0F0F0F, map_tag=0xC6, cost_limit=0)
    seventh = frame(64, 16, 0x5A0C9006, 28, dx=1, dy=1, noise=0x0F0F0F0F, map_tag=0xC7)
    return [
        first, second, third,
        # one above the largest limit, one above the no-limit code, and all ones
        with_limit(fourth, dre_model.LARGEST_LIMIT + 1),
        fourth,
        with_limit(fifth, dre_model.NO_LIMIT + 1),
        fifth,
        # a prior height in range but no multiple of 4
        with_prior_size(sixth, 64, 18),
        sixth,
        with_limit(seventh, 0xFF),
        seventh,
    ]


# The reset falls in the first frame, after marked results have left, and the
# frames after it set no limit and then another one.
def reset_limit():
    return cut_by_reset([
        frame(64, 64, 0x5A0CA000, 16, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0xD1, prior=(64, 64),
              prior_mode=1, prior_seed=0xD1, cost_limit=1),
        frame(64, 32, 0x5A0CA001, 22, dx=1, dy=2, noise=0x0F0F0F0F, map_tag=0xD2),
        frame(128, 16, 0x5A0CA002, 30, dx=-2, noise=0x0F0F0F0F, map_tag=0xD3, prior=(64, 32),
              prior_mode=2, warp=scaled_warp(128, 16, 64, 32), gain=2.0, cost_limit=2),
    ], 0)


def edges():
    last = frame(64, 16, 0x5A0C8008, 8, dx=3, noise=0x0F0F0F0F, map_tag=0xB4)
    return [
        # a pattern bit and a width that is no multiple of 32
        illegal(last, 15, 1 << 7),
        illegal(last, 1, 0x30),
        # band base 0 with every window reaching left of the row start, seed 0, and a first search
        # after the reset that finds no map in the stream and gives up
        frame(64, 16, 0x5A0C8000, 2, seed=0, map_tag=0x90, prior=(64, 16), prior_tag=0x8F),
        # band base 256-BAND, seed 250
        frame(320, 16, 0x5A0C8001, 250, seed=250, noise=0x01010101, map_tag=0x91),
        # a prior of entries near 255, with gain and offset clamping the seeds at 255
        frame(320, 16, 0x5A0C8002, 200, dx=-4, map_tag=0x92, prior=(320, 16), prior_tag=0x91,
              prior_mode=2, gain=1.5, offset=2.0),
        # warps outside the map and outside the row window, seeds clamped at 0
        frame(256, 16, 0x5A0C8003, 60, dx=1, noise=0x0F0F0F0F, map_tag=0x93, prior=(256, 64),
              prior_tag=0x92, prior_mode=1, prior_seed=0x93,
              warp=(1.0, 0.0, -6.0, 0.1, 1.0, 1.5), gain=-1.0, offset=10.0),
        # the map named is due, so another map is dropped before it is taken
        frame(64, 16, 0x5A0C8004, 30, dx=2, map_tag=0xA2, prior=(64, 16), prior_tag=0x93,
              prior_mode=1, prior_map_tag=0xA0, prior_seed=0xA0),
        # prior disabled, its map taken by the frame before; every cost zero
        frame(64, 16, 0x5A0C8005, 30, prior=(64, 16), prior_en=0, map_tag=0xA3, prior_mode=1,
              prior_map_tag=0x93, prior_seed=0xA1, pattern=1),
        # the map named is not due, so the map met is left waiting; cost ties and exact halves
        frame(128, 16, 0x5A0C8006, 40, map_tag=0xB2, prior=(128, 16), prior_tag=0xB0,
              prior_mode=1, prior_map_tag=0xB1, prior_seed=0xB1, pattern=2),
        # the waiting map taken by the next frame
        frame(192, 16, 0x5A0C8007, 40, map_tag=0xB3, prior=(128, 16), prior_tag=0xB1,
              warp=scaled_warp(192, 16, 128, 16), gain=1.5, pattern=2),
        # prior disabled with prior sizes that would be illegal
        last,
    ]


CASES = {
    "smoke": smoke,
    "frame192": frame192,
    "workload": workload,
    "latency": latency,
    "reset_restart": reset_restart,
    "reset_held": reset_held,
    "reset_min": reset_min,
    "b2b": b2b,
    "edges": edges,
    "frame192_limit": frame192_limit,
    "limits_b2b": limits_b2b,
    "reset_limit": reset_limit,
}

# The limit of frame192_limit must mark between a tenth and a half of its pixels.
FRAME192_LIMIT = 2
MARKED_SHARE = (0.10, 0.50)

# Result beats at the end of a frame that are still inside the engine when the
# next header is taken. Each must show a mark that the next frame's limit
# would change, so that a wrong limit on them is seen.
IN_FLIGHT_BEATS = 4

# Edges that the directed case must reach, as the model counts them.
EDGE_KEYS = [
    "frames_dropped", "argmin_tie", "half_positive", "half_negative", "base_zero", "base_top", "window_left",
    "warp_used", "warp_outside_map", "warp_outside_window", "prior_taken", "prior_dropped",
    "prior_waiting", "prior_given_up", "prior_words_dropped",
]


# Prior outcomes that some run must show in a frame-start flag
PRIOR_OUTCOMES = ["taken", "taken after drops", "left waiting", "given up", "disabled"]

# First frame after the bench's first mid-frame reset; the frames from there on must show both flags
FIRST_FRAME_AFTER_RESET = {"reset_restart": 1}


def start_flags(path):
    """Bit 0 of each frame-start beat of a .disp file, found by bits 95:1 all ones, and the count of marked pixels."""
    flags = []
    marked = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            fields = [int(line[21 - 3 * i: 24 - 3 * i], 16) for i in range(8)]
            if dre_model.is_frame_start(fields):
                flags.append(fields[0] & 1)
            elif any(value > 0xFF0 and value != dre_model.WEAK_CODE for value in fields):
                raise ValueError(f"{path}: result beat {line.strip()} has a field above 0xFF0 other than the marking code")
            else:
                marked += fields.count(dre_model.WEAK_CODE)
    return flags, marked


def marks(best_costs, limit):
    return np.zeros(best_costs.shape, dtype=bool) if limit is None else best_costs > limit


def check_limits(name, frames, east, best_costs):
    """Print the marked share of each frame with a limit; return the list of problems."""
    problems = []
    limits = [dre_model.frame_limit(f.header) if f.valid else None for f in frames]
    shown = []
    for k, frame in enumerate(frames):
        if not frame.valid or limits[k] is None:
            continue
        results = east[k][1:]
        marked = int(np.count_nonzero(results == dre_model.WEAK_CODE))
        share = marked / results.size
        shown.append(f"frame {k} L={limits[k]} {marked} of {results.size} ({100 * share:.1f}%)")
        if limits[k] < dre_model.LARGEST_LIMIT and not 0 < marked < results.size:
            problems.append(f"frame {k} has a limit of {limits[k]} and {marked} of {results.size} pixels marked")
        if name == "frame192_limit" and not MARKED_SHARE[0] <= share <= MARKED_SHARE[1]:
            problems.append(f"frame {k} marks {100 * share:.1f}% of its pixels, outside "
                            f"{100 * MARKED_SHARE[0]:.0f} to {100 * MARKED_SHARE[1]:.0f}%")
    if shown:
        print(f"  {'':14s} marked: " + ", ".join(shown), flush=True)

    if name == "limits_b2b":
        valid = [k for k, frame in enumerate(frames) if frame.valid]
        for before, after in zip(valid, valid[1:]):
            if limits[before] == limits[after]:
                problems.append(f"frames {before} and {after} follow each other with the same limit")
                continue
            costs = best_costs[before][-IN_FLIGHT_BEATS:]
            own = marks(costs, limits[before])
            other = marks(costs, limits[after])
            same = int(np.count_nonzero(np.all(own == other, axis=1)))
            if same:
                problems.append(f"{same} of the last {IN_FLIGHT_BEATS} beats of frame {before} would be the same "
                                f"under frame {after}'s limit")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/*.case and the model's .disp and .cmap files.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--band", type=int, default=16, help="BAND of the build under test")
    args = parser.parse_args()

    failed = False
    outcomes = set()
    print("frame-start flags by frame (- for a dropped header):", flush=True)
    for name in args.names or CASES:
        frames = CASES[name]()
        path = os.path.join(CASES_DIR, name + ".case")
        dre_model.write_case(path, frames, comment=f"{name}, written by tests/cases/make_cases.py")
        command = [sys.executable, os.path.join(ROOT, "model", "dre_model.py"), path,
                   "--band", str(args.band), "--out", os.path.join(CASES_DIR, name)]
        if subprocess.run(command).returncode != 0:
            print(f"make_cases: the model failed on {name}", file=sys.stderr)
            failed = True
            continue

        # The flags are read back from the written stream and held to the model's own decisions.
        decisions = []
        best_costs = []
        east, _, stats = dre_model.run_case(frames, args.band, decisions=decisions, best_costs=best_costs)
        flags, marked = start_flags(os.path.join(CASES_DIR, name + ".disp"))
        expected = [int(d.startswith("taken")) for d in decisions if d != "dropped header"]
        if flags != expected:
            print(f"make_cases: {name}.disp has frame-start flags {flags}, the model decided {decisions}",
                  file=sys.stderr)
            failed = True
            continue
        if marked != stats["results_marked"]:
            print(f"make_cases: {name}.disp has {marked} marked pixels, the model marked {stats['results_marked']}",
                  file=sys.stderr)
            failed = True
        shown = iter(flags)
        print(f"  {name:14s} " + "  ".join(
            "-" if d == "dropped header" else f"{next(shown)} ({d})" for d in decisions), flush=True)
        outcomes.update(decisions)
        for problem in check_limits(name, frames, east, best_costs):
            print(f"make_cases: {name}: {problem}", file=sys.stderr)
            failed = True
        if name in FIRST_FRAME_AFTER_RESET and set(flags[FIRST_FRAME_AFTER_RESET[name]:]) != {0, 1}:
            print(f"make_cases: the frames after the first reset of {name} do not show both flags", file=sys.stderr)
            failed = True

    if not args.names:
        for outcome in PRIOR_OUTCOMES:
            if outcome not in outcomes:
                print(f"make_cases: no case has a frame whose prior outcome is {outcome}", file=sys.stderr)
                failed = True

    if "edges" in (args.names or CASES):
        stats = dre_model.case_stats(edges(), args.band)
        print("edges case, pixels and events at each edge:")
        for key in EDGE_KEYS:
            print(f"  {key:22s} {stats[key]}")
            if stats[key] == 0:
                print(f"make_cases: the edges case never reaches {key}", file=sys.stderr)
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
