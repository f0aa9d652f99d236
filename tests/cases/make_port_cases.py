#!/usr/bin/env python3
"""Write the cases of the testbench's reset_header and narrow_rate runs and the model's streams for them."""

import argparse
import os
import subprocess
import sys

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES_DIR))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, CASES_DIR)

import dre_model  # noqa: E402
from make_cases import frame  # noqa: E402

# Resets that the reset_header run places between a header and the last east
# beat of the frame before it
HEADER_RESETS = 9


# Frame 2i is a whole 64x16 frame with its own prior map. The reset falls just
# after the header of frame 2i + 1 is taken, so that frame is abandoned at its
# start, and the streams restart at frame 2i + 2. The last frame ends the run.
def reset_header():
    frames = []
    for k in range(2 * HEADER_RESETS + 1):
        if k % 2 == 0:
            frames.append(frame(64, 16, 0x5A0CB000 + k, 10 + 3 * k, dx=k % 5 - 2, dy=1, noise=0x0F0F0F0F,
                                map_tag=0xE0 + k, prior=(64, 16), prior_mode=1, prior_seed=0xE0 + k))
        else:
            frames.append(frame(64, 16, 0x5A0CB000 + k, 60 + k, dx=1, noise=0x03030303, map_tag=0xE0 + k,
                                reset_after=True, map_lost=True))
    return frames


# Short rows, where a pass waits for the one before it, one frame with its
# prior map at full rate
def narrow_rate():
    return [
        frame(64, 16, 0x5A0CC000, 12, dx=2, dy=1, noise=0x0F0F0F0F, map_tag=0xF1),
        frame(96, 16, 0x5A0CC001, 20, dx=1, dy=2, noise=0x0F0F0F0F, map_tag=0xF2, prior=(96, 16),
              prior_mode=1, prior_seed=0xF2),
        frame(128, 16, 0x5A0CC002, 31, dx=-1, dy=1, noise=0x0F0F0F0F, map_tag=0xF3),
    ]


CASES = {
    "reset_header": reset_header,
    "narrow_rate": narrow_rate,
}


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/NAME.case and the model's .disp and .cmap files.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--band", type=int, default=16, help="BAND of the build under test")
    args = parser.parse_args()

    failed = False
    for name in args.names or CASES:
        frames = CASES[name]()
        path = os.path.join(CASES_DIR, name + ".case")
        dre_model.write_case(path, frames, comment=f"{name}, written by tests/cases/make_port_cases.py")
        command = [sys.executable, os.path.join(ROOT, "model", "dre_model.py"), path,
                   "--band", str(args.band), "--out", os.path.join(CASES_DIR, name)]
        if subprocess.run(command).returncode != 0:
            print(f"make_port_cases: the model failed on {name}", file=sys.stderr)
            failed = True
            continue

        # Every frame with a map must take it, so that each restart shows the flag set
        decisions = []
        dre_model.run_case(frames, args.band, decisions=decisions)
        wanted = ["taken" if f.prior_mode else "disabled" for f in frames]
        print(f"  {name:14s} {len(frames)} frames, prior: {' '.join(decisions)}", flush=True)
        if decisions != wanted:
            print(f"make_port_cases: {name} frames decided {decisions}, {wanted} expected", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
