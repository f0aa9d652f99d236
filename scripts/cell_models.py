#!/usr/bin/env python3
"""Write simulation models of ASAP7 cells in every threshold voltage from the kit's RVT models."""

import argparse
import glob
import os
import re
import sys


def write_cell_models(model_dir, masters, output):
    """One model file: the kit's primitives once, and each used cell in the threshold voltage it is used in."""
    primitives = {}
    modules = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        text = open(path).read()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            modules.setdefault(found.group(1), found.group(2))
    missing = []
    with open(output, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            stream.write(text + "\n\n")
        for master in sorted(masters):
            found = re.match(r"(\w+)_ASAP7_75t(_R|_L|_SL)$", master)
            if not found or found.group(1) not in modules:
                missing.append(master)
                continue
            stream.write(f"module {master}{modules[found.group(1)]}endmodule\n\n")
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("masters", nargs="+", help="cell names, such as ICGx1_ASAP7_75t_R")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    missing = write_cell_models(options.models, set(options.masters), options.out)
    if missing:
        print(f"cell_models: no model for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
