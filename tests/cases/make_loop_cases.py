#!/usr/bin/env python3
"""Write the cases of the testbench's loop runs and the model's expected streams for them."""

import argparse
import os
import subprocess
import sys

import numpy as np

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES_DIR))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, CASES_DIR)

import dre_model  # noqa: E402
from make_cases import frame, with_limit  # noqa: E402

# The header's default seed lies above every scene's level-0 disparity, out
# of the search's reach, so a frame that takes a map differs in every result
# beat from the same frame on its default seed.
DEFAULT_SEED = 72

# A scene a camera pair: gen_seed base, dbase, dx, dy
SCENES = {
    "A": (0x5A0CD100, 20, 2, 1),
    "B": (0x5A0CD200, 44, -1, 2),
    "C": (0x5A0CD300, 68, 1, -1),
}


def pair_frame(pair, step, map_tag, source=None, **loop):
    """Frame step of a pair's scene; source is the distance to the frame whose coarse map it takes."""
    gen_seed, dbase, dx, dy = SCENES[pair]
    prior = dict(prior=(64, 16), prior_mode=2, prior_distance=source) if source else {}
    return frame(64, 16, gen_seed + step, dbase + step, dx=dx, dy=dy, noise=0x0F0F0F0F,
                 seed=DEFAULT_SEED + step, map_tag=map_tag, **prior, **loop)


def repeated(cut):
    """The cut frame sent again from its header; the fabric does not send its map again."""
    again = dre_model.Frame(header_words=list(cut.header_words), gen_seed=cut.gen_seed, dbase=cut.dbase,
                            dx=cut.dx, dy=cut.dy, noise=cut.noise)
    assert again.header.prior_en
    return again


# One pair. The reset falls in the second frame after it took its map, and
# neither stream restarts, so map 0x41 never comes and the list is empty.
def loop_one_pair():
    return [
        pair_frame("A", 0, 0x40),
        pair_frame("A", 1, 0x41, source=1, reset_after=True, map_lost=True),
        pair_frame("A", 2, 0x42, source=1),
        pair_frame("A", 3, 0x43, source=1),
        pair_frame("A", 4, 0x44, source=1),
    ]


# The same, with the front end sending the cut frame again. Map 0x40 was
# taken whole before the reset and is not sent again.
def loop_one_pair_restart():
    cut = pair_frame("A", 1, 0x41, source=1, reset_after=True, map_lost=True)
    return [
        pair_frame("A", 0, 0x40),
        cut,
        repeated(cut),
        pair_frame("A", 2, 0x42, source=1),
        pair_frame("A", 3, 0x43, source=1),
        pair_frame("A", 4, 0x44, source=1),
    ]


# The third header is dropped for its cost limit. The fabric still returns
# the second frame's map, which the next frame does not name.
def loop_dropped_header():
    return [
        pair_frame("A", 0, 0x40),
        pair_frame("A", 1, 0x41, source=1),
        with_limit(pair_frame("A", 2, 0x42, source=1), 40),
        pair_frame("A", 3, 0x43, source=2),
        pair_frame("A", 4, 0x44, source=1),
        pair_frame("A", 5, 0x45, source=1),
    ]


FIRST_TAGS = {"A": 241, "B": 194, "C": 107}
PAIRS = "ABC"
CUT_STEP = 2
CUT_PAIR = "B"


def loop_pairs_frames(restart, after):
    """Three pairs in turn, each frame from the fourth on taking its pair's previous map.

    The reset falls in the map load of pair B's third frame. With restart the
    front end sends that frame again. The fabric goes on in both variants.
    """
    total = 3 * CUT_STEP + PAIRS.index(CUT_PAIR) + 1 + int(restart) + after
    frames = []
    last = {}
    steps = dict.fromkeys(PAIRS, 0)
    turn = 0
    while len(frames) < total:
        pair = PAIRS[turn % 3]
        turn += 1
        step = steps[pair]
        tag = FIRST_TAGS[pair] + step
        source = len(frames) - last[pair] if pair in last else None
        cut = pair == CUT_PAIR and step == CUT_STEP
        current = pair_frame(pair, step, tag, source=source, reset_after=cut, map_lost=cut)
        frames.append(current)
        if cut and restart:
            frames.append(repeated(current))
        last[pair] = len(frames) - 1
        steps[pair] += 1
    return frames


def loop_pairs():
    return loop_pairs_frames(restart=True, after=6)


def loop_pairs_held():
    return loop_pairs_frames(restart=False, after=6)


CASES = {
    "loop_one_pair": loop_one_pair,
    "loop_one_pair_restart": loop_one_pair_restart,
    "loop_dropped_header": loop_dropped_header,
    "loop_pairs": loop_pairs,
    "loop_pairs_held": loop_pairs_held,
}

# Each frame's prior outcome as the interface's rule gives it
TAKEN = "taken"
EXPECTED = {
    "loop_one_pair": ["disabled", TAKEN, "given up", TAKEN, TAKEN],
    "loop_one_pair_restart": ["disabled", TAKEN, "given up", TAKEN, TAKEN, TAKEN],
    "loop_dropped_header": ["disabled", TAKEN, "dropped header", "left waiting", "taken after drops", TAKEN],
    "loop_pairs": ["disabled"] * 3 + [TAKEN] * 5 + ["left waiting"] + [TAKEN] * 6,
    "loop_pairs_held": ["disabled"] * 3 + [TAKEN] * 7 + ["left waiting"] + [TAKEN] * 3,
}


def same_as_default(frames, band, decisions):
    """Frames that take a map but give some result beat that their default seed gives as well."""
    same = []
    east = dre_model.run_case(frames, band)[0]
    for k, (current, decision) in enumerate(zip(frames, decisions)):
        if decision.startswith(TAKEN):
            alone = dre_model.run_frame(current, None, band, dre_model.new_stats())[0]
            if np.any(np.all(alone[1:] == east[k][1:], axis=1)):
                same.append(k)
    return same


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/loop_*.case and the model's .disp and .cmap files.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--band", type=int, default=16, help="BAND of the build under test")
    args = parser.parse_args()

    failed = False
    for name in args.names or CASES:
        frames = CASES[name]()
        path = os.path.join(CASES_DIR, name + ".case")
        dre_model.write_case(path, frames, comment=f"{name}, written by tests/cases/make_loop_cases.py")
        command = [sys.executable, os.path.join(ROOT, "model", "dre_model.py"), path,
                   "--band", str(args.band), "--out", os.path.join(CASES_DIR, name)]
        if subprocess.run(command).returncode != 0:
            print(f"make_loop_cases: the model failed on {name}", file=sys.stderr)
            failed = True
            continue

        decisions = []
        dre_model.run_case(frames, args.band, decisions=decisions)
        print(f"  {name}:", flush=True)
        for k, (current, decision) in enumerate(zip(frames, decisions)):
            header = current.header
            prior = (f"prior_tag {header.prior_tag:#04x} ({header.prior_tag:3d})" if header.prior_en and current.valid
                     else "no prior" + " " * 12)
            marks = [mark for mark, on in (("reset after", current.reset_after), ("map lost", current.map_lost),
                                           ("search cut", current.search_cut)) if on]
            print(f"    frame {k:2d}  map_tag {header.map_tag:#04x} ({header.map_tag:3d})  {prior}  {decision}"
                  + (f"  ({', '.join(marks)})" if marks else ""), flush=True)
        if decisions != EXPECTED[name]:
            print(f"make_loop_cases: {name} frames decided {decisions}, {EXPECTED[name]} expected", file=sys.stderr)
            failed = True
        same = same_as_default(frames, args.band, decisions)
        if same:
            print(f"make_loop_cases: {name} frames {same} take a map and still match their default seed in a beat",
                  file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
