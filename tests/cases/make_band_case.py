#!/usr/bin/env python3
"""Write the band-writer staging case, band_stage, and the model's expected streams for it."""

import argparse
import os
import subprocess
import sys

import numpy as np

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES_DIR))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, CASES_DIR)

import dre_gen  # noqa: E402
import dre_model  # noqa: E402
from make_cases import frame  # noqa: E402

NAME = "band_stage"


# A prior that rises one disparity per entry, so that every entry gives another
# seed. With an x offset of 3.0, level-0 group 0 samples entry 7 of its row, the
# first entry that the band writer moves through staging entry 1. Pattern 1
# makes every cost zero, so each pass lowers the base by BAND/2 from the seed
# and no descriptor pulls it back to a common value.
def band_stage():
    return [frame(64, 16, 0x5A0CB001, 200, dx=16, map_tag=0xE1, prior=(64, 16), prior_mode=1,
                  prior_seed=0xE1, pattern=1, warp=(1.0, 0.0, 3.0, 0.0, 1.0, 0.0))]


def staged_wrong(entries):
    """The band as a writer shows it whose staging entry 1 never takes entry 4 on a write.

    Each prior row is repacked from its first entry, and within every twelve
    entries the ones at 7 and 10 are written with the value of entry 4.
    """
    band = entries.copy()
    for start in range(0, entries.shape[1], 12):
        for lost in (start + 7, start + 10):
            if lost < entries.shape[1]:
                band[:, lost] = entries[:, start + 4]
    return band


def changed_rows(first, second):
    first = np.asarray(first).reshape(len(first), -1)
    second = np.asarray(second).reshape(len(second), -1)
    return int(np.count_nonzero(np.any(first != second, axis=1)))


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/band_stage.case and its expected streams.")
    parser.add_argument("--band", type=int, default=16, help="BAND of the build under test")
    args = parser.parse_args()

    frames = band_stage()
    path = os.path.join(CASES_DIR, NAME + ".case")
    dre_model.write_case(path, frames, comment=f"{NAME}, written by tests/cases/make_band_case.py")
    command = [sys.executable, os.path.join(ROOT, "model", "dre_model.py"), path,
               "--band", str(args.band), "--out", os.path.join(CASES_DIR, NAME)]
    if subprocess.run(command).returncode != 0:
        print(f"make_band_case: the model failed on {NAME}", file=sys.stderr)
        return 1

    # The frame must take its map, or the band is never read.
    decisions = []
    east, north, _ = dre_model.run_case(frames, args.band, decisions=decisions)
    if decisions != ["taken"]:
        print(f"make_band_case: the frame's prior outcome is {decisions}, not taken", file=sys.stderr)
        return 1

    # The same frame on the band that the staging fault leaves
    case = frames[0]
    header = case.header
    words = dre_gen.prior_words(case, header.prior_w, header.prior_h)
    entries = dre_gen.map_entries(words, header.prior_w // 4, header.prior_h // 4)
    wrong = staged_wrong(entries)
    seeds = dre_model.warp_seeds(header, entries, dre_model.new_stats())
    wrong_seeds = dre_model.warp_seeds(header, wrong, dre_model.new_stats())
    own_east, own_coarse = dre_model.run_frame(case, entries, args.band, dre_model.new_stats())
    wrong_east, wrong_coarse = dre_model.run_frame(case, wrong, args.band, dre_model.new_stats())
    own_north = dre_gen.map_words(own_coarse, header.map_tag)
    wrong_north = dre_gen.map_words(wrong_coarse, header.map_tag)

    # The frame alone must give what the case files hold.
    if not (np.array_equal(own_east, east[0]) and np.array_equal(own_north, north[0])):
        print("make_band_case: the frame alone differs from the case", file=sys.stderr)
        return 1

    counts = {
        "band entries": (int(np.count_nonzero(entries != wrong)), entries.size),
        "warper seeds": (int(np.count_nonzero(seeds != wrong_seeds)), seeds.size),
        "coarse-map words": (int(np.count_nonzero(own_north != wrong_north)), own_north.size),
        "east beats": (changed_rows(own_east, wrong_east), len(own_east)),
    }
    print(f"{NAME}: what a band with entries 12k+7 and 12k+10 of entry 12k+4 would change")
    for what, (changed, total) in counts.items():
        print(f"  {what:17s} {changed} of {total}")
    first = int(np.flatnonzero(own_north != wrong_north)[0]) if counts["coarse-map words"][0] else None
    if first is not None:
        print(f"  first coarse-map word {first}: {int(own_north[first]):016x}, "
              f"would be {int(wrong_north[first]):016x}")

    missed = [what for what, (changed, _) in counts.items() if changed == 0]
    if missed:
        print(f"make_band_case: the staging fault changes no {', '.join(missed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
