#!/usr/bin/env python3
"""Write the case of one full 1920x1200 frame with a generated prior map, for the frame cycle count."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import dre_model  # noqa: E402
from make_cases import frame  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="case file to write")
    options = parser.parse_args()

    # The ramp stays inside 0 to 255 over the whole frame, so no seed clamps.
    frames = [frame(1920, 1200, 0x5A0CF001, 40, dx=1, dy=1, noise=0x0F0F0F0F, map_tag=0xF1,
                    prior=(1920, 1200), prior_mode=1, prior_seed=0xF0F0,
                    warp=(1.0, 0.0, 2.25, 0.0, 1.0, 0.75), offset=-0.5)]
    dre_model.write_case(options.out, frames, comment="full frame, written by scripts/frame_case.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
