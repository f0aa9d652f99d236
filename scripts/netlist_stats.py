#!/usr/bin/env python3
"""Cell counts, area and threshold-voltage shares of a flat ASAP7 netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter

VT_SUFFIXES = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist):
    with open(netlist) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    keywords = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "reg", "supply0", "supply1"}
    masters = Counter()
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in keywords:
            masters[found.group(1)] += 1
    return masters


def vt_of(master):
    for suffix, name in sorted(VT_SUFFIXES.items(), key=lambda item: -len(item[0])):
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libraries", help="file with one Liberty path a line, for cell areas")
    parser.add_argument("--max-slvt", type=float, help="fail if SLVT cells exceed this share of all cells")
    options = parser.parse_args()

    masters = instances(options.netlist)
    areas = {}
    if options.libraries:
        with open(options.libraries) as stream:
            areas = liberty_areas([line.strip() for line in stream if line.strip()])

    # Taps, fillers and decaps have no function and no Liberty view
    physical = {master: count for master, count in masters.items() if re.match(r"(TAPCELL|FILL|DECAP)", master)}
    cells = {master: count for master, count in masters.items() if vt_of(master) and master not in physical}
    macros = {master: count for master, count in masters.items() if not vt_of(master) and master not in physical}
    total = sum(cells.values())
    if total == 0:
        print(f"netlist_stats: no standard cells in {options.netlist}", file=sys.stderr)
        return 1

    def count(pattern):
        return sum(n for master, n in cells.items() if re.match(pattern, master))

    buffers = count(r"(BUF|HB)")
    ties = count(r"TIE")
    inverters = count(r"INV")
    flops = count(r"(DFF|SDF)")
    latches = count(r"(DHL|DLL)")
    gates = count(r"ICG")
    by_vt = Counter()
    for master, n in cells.items():
        by_vt[vt_of(master)] += n
    missing = sorted(master for master in cells if areas and master not in areas)
    cell_area = sum(areas.get(master, 0.0) * n for master, n in cells.items())
    macro_area = sum(areas.get(master, 0.0) * n for master, n in macros.items())

    rows = [
        ("cells", total),
        ("cells without buffers and ties", total - buffers - ties),
        ("buffers", buffers),
        ("inverters", inverters),
        ("ties", ties),
        ("flops", flops),
        ("latches", latches),
        ("clock gates", gates),
    ]
    rows += [(f"{vt} cells", f"{by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)") for vt in ("RVT", "LVT", "SLVT")]
    if areas:
        rows += [("cell area um2", f"{cell_area:.1f}"), ("macro area um2", f"{macro_area:.1f}")]
    rows += [(f"macro {master}", n) for master, n in sorted(macros.items())]
    rows += [(f"physical {master}", n) for master, n in sorted(physical.items())]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    if missing:
        print(f"netlist_stats: no area for {', '.join(missing)}", file=sys.stderr)
        return 1

    share = by_vt["SLVT"] / total
    if options.max_slvt is not None and share > options.max_slvt:
        print(f"netlist_stats: SLVT share {100 * share:.1f}% is over {100 * options.max_slvt:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
