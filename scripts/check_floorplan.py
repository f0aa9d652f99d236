#!/usr/bin/env python3
"""Hold the placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 3.0
RATIO_TARGET = 1.6
RATIO_TOLERANCE = 0.02
CHAIN_SPREAD = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_SIDES = [("desc_", "west"), ("disp_", "east"), ("", "north")]
MACRO_ORIENT = {"A": "FN", "B": "S", "fakeram7_2048x39": "N", "fakeregfile_128x64": "N"}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": 0}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS", "GROUPS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "ROW":
            design["rows"] += 1
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / design["dbu"], int(placed.group(3)) / design["dbu"],
                            placed.group(4))
            design["components"][name] = (master, location)
        elif section == "PINS" and words[0] == "-":
            layer = re.search(r"LAYER (\w+)", statement)
            placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][unescape(words[1])] = (
                layer.group(1) if layer else None,
                (int(placed.group(2)) / design["dbu"], int(placed.group(3)) / design["dbu"]) if placed else None)
        elif section == "BLOCKAGES" and words[0] == "-" and "PLACEMENT" in statement:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            design["blockages"].append(tuple(int(value) / design["dbu"] for value in rect.groups()))
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    check = Check()

    # Outline
    margin = float(config["CORE_MARGIN"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    band_height = sizes["fakeram7_2048x39"][1]
    least_height = band_height + float(config["BAND_MACRO_HALO_Y"])
    at_least_height = core_height < least_height + 0.54
    check.expect(core_width > core_height, f"long side east-west: core {core_width:.2f} x {core_height:.2f} um")
    if at_least_height:
        check.expect(1.0 < ratio <= RATIO_TARGET + RATIO_TOLERANCE,
                     f"ratio {ratio:.3f}:1 at the least height the prior band allows ({least_height:.2f} um)")
    else:
        check.expect(abs(ratio - RATIO_TARGET) <= RATIO_TOLERANCE,
                     f"ratio {ratio:.3f}:1 against {RATIO_TARGET}:1")

    # Utilization: cells, taps and macros over the core
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    check.expect(not missing, f"every master has a LEF size {missing[:3] if missing else ''}")
    # Fillers and decaps only fill gaps, so they count as free area
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if master in sizes and not re.match(r"(FILL|DECAP)", master))
    utilization = 100.0 * used / (core_width * core_height)
    target = float(config["CORE_UTILIZATION"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f} % against {target:.0f} +- {UTILIZATION_TOLERANCE:.0f} %")

    # Macros
    macros = {name: (master, location) for name, (master, location) in design["components"].items()
              if master.startswith("fake")}
    check.expect(len(macros) == 10, f"ten macros placed, found {len(macros)}")
    boxes = {}
    for name, (master, location) in sorted(macros.items()):
        width, height = sizes[master]
        if location is None:
            check.expect(False, f"{name} is placed")
            continue
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        inside = x >= core[0] - 1e-3 and y >= core[1] - 1e-3 and x + width <= core[2] + 1e-3 and y + height <= core[3] + 1e-3
        check.expect(inside, f"{name} inside the core")

    banks = {}
    for name, (master, location) in macros.items():
        if master != "fakeram7_64x256":
            continue
        set_match = re.search(r"set_(a|b)", name, re.IGNORECASE)
        bank_match = re.search(r"bank\D*([0-3])", name)
        if set_match and bank_match:
            banks[(set_match.group(1).upper(), int(bank_match.group(1)))] = name
    check.expect(len(banks) == 8, f"eight row-store banks named by set and bank, found {len(banks)}")
    centre_x = (core[0] + core[2]) / 2
    for (set_name, bank), name in sorted(banks.items()):
        box = boxes.get(name)
        orient = macros[name][1][2] if macros[name][1] else None
        check.expect(orient == MACRO_ORIENT[set_name],
                     f"set {set_name} bank {bank} faces east ({orient}, want {MACRO_ORIENT[set_name]})")
        if box is None:
            continue
        if set_name == "A":
            check.expect(core[3] - box[3] < 0.54, f"set A bank {bank} on the north edge")
        else:
            check.expect(box[1] - core[1] < 0.54, f"set B bank {bank} on the south edge")
        partner = boxes.get(banks.get(("B" if set_name == "A" else "A", bank)))
        if set_name == "A" and partner:
            check.expect(abs(partner[0] - box[0]) < 0.1 and partner[3] < box[1],
                         f"bank {bank} of set A above bank {bank} of set B")

        # Channel east of the bank: a keep-out over its full height and no cell inside it
        channel = float(config["BANK_CHANNEL"])
        covered = any(b[0] <= box[2] + 0.1 and b[2] >= box[2] + channel - 0.1 and b[1] <= box[1] + 0.5 and b[3] >= box[3] - 0.5
                      for b in design["blockages"])
        check.expect(covered, f"keep-out over the {channel:.0f} um channel east of set {set_name} bank {bank}")
    row_store_west = [boxes[name][0] for name in banks.values() if name in boxes]
    row_store_east = [boxes[name][2] for name in banks.values() if name in boxes]
    if row_store_west:
        check.expect((min(row_store_west) + max(row_store_east)) / 2 < centre_x, "row store west of the centre")

    for name, (master, location) in macros.items():
        if master in ("fakeram7_2048x39", "fakeregfile_128x64") and location:
            check.expect(location[2] == MACRO_ORIENT[master], f"{name} pins face west ({location[2]})")
    band = [boxes[name] for name, (master, _) in macros.items() if master == "fakeram7_2048x39" and name in boxes]
    seed = [boxes[name] for name, (master, _) in macros.items() if master == "fakeregfile_128x64" and name in boxes]
    if band:
        east_gap = core[2] - band[0][2]
        check.expect(east_gap <= float(config["EAST_STRIP"]) + 1.0,
                     f"prior band at the east edge ({east_gap:.1f} um from it)")
        if seed and row_store_east:
            check.expect(max(row_store_east) < seed[0][0] < band[0][0], "seed store between row store and prior band")

    # Halos: no standard cell within the halo of a macro, nor in a channel
    halo = float(config["MACRO_HALO"])
    intruders = 0
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    keepouts += [b for b in design["blockages"]]
    for name, (master, location) in design["components"].items():
        if master.startswith("fake") or location is None or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for box in keepouts:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                intruders += 1
                break
    check.expect(intruders == 0, f"no cell in a macro halo or bank channel ({intruders} found)")

    # Pin sides and layers
    wrong_side = []
    wrong_layer = []
    for name, (layer, point) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        want = next(side for prefix, side in PIN_SIDES if name.startswith(prefix))
        if point is None or side_of(point, die) != want:
            wrong_side.append(f"{name} ({side_of(point, die) if point else 'unplaced'}, want {want})")
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append(name)
    check.expect(not wrong_side, f"every pin on its edge {wrong_side[:3]}")
    check.expect(not wrong_layer, f"every signal pin on M1 to M7 {wrong_layer[:3]}")

    # Routing layers of the flow
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal routing {low} to {high} lies within M1 to M7")
    check.expect(high == "M7", "signal routing reaches M7 and stops there")

    # Scan: every flop is a scan flop on scan_en, in equal chains from and to the north edge
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    # Spare flops for metal-only changes stay out of the chains by design
    plain = [name for name, (master, _) in design["components"].items()
             if re.match(r"(DFF|DH|DL|SDFL)", master) and not name.startswith("spare_")]
    check.expect(not plain, f"no flop without scan but the spares ({len(plain)} found)")
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    def through_buffers(net):
        """Nets reached from net through buffers, delay cells and inverters, net included."""
        reached, frontier = {net}, [net]
        while frontier:
            for inst, pin in design["nets"].get(frontier.pop(), []):
                master = design["components"].get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                    out = pin_net.get((inst, "Y"))
                    if out is not None and out not in reached:
                        reached.add(out)
                        frontier.append(out)
        return reached

    scan_enable_nets = through_buffers("scan_en")
    enables = [name for name, (master, _) in design["components"].items()
               if master.startswith(("SDFH", "ICG")) and pin_net.get((name, "SE")) not in scan_enable_nets]
    check.expect(not enables, f"every scan flop and clock gate has SE on scan_en ({len(enables)} do not)")

    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "SI":
                loads[net].append(inst)
    chains = int(config["SCAN_CHAINS"])
    lengths = []
    seen = set()
    for chain in range(chains):
        net = next((net for net, conns in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in conns), None)
        length = 0
        inst = None
        while net is not None and length <= len(flops):
            next_flops = [inst for reached in through_buffers(net) for inst in loads.get(reached, [])]
            if len(next_flops) != 1:
                break
            inst = next_flops[0]
            if inst in seen:
                break
            seen.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
        tail_reaches = net is not None and any(("PIN", f"scan_out[{chain}]") in design["nets"][reached]
                                                for reached in through_buffers(net))
        check.expect(tail_reaches, f"chain {chain} of {length} flops ends at scan_out[{chain}]")
        lengths.append(length)
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            point = design["pins"].get(port, (None, None))[1]
            check.expect(point is not None and side_of(point, die) == "north", f"{port} on the north edge")
    check.expect(len(seen) == len(flops) and len(flops) > 0, f"chains hold all {len(flops)} scan flops once ({len(seen)} seen)")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check.expect(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within {100 * CHAIN_SPREAD:.0f} %")
    else:
        check.expect(False, "every chain holds flops")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
