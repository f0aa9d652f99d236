#!/usr/bin/env python3
"""Count the hold buffers of a layout netlist by the kind of path they pad."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from scan_shift import read_netlist

PASS_THROUGH = ("BUF", "HB", "INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
MACROS = ("fakeram", "fakeregfile")
INTERFACES = [
    ("desc", r"desc_"),
    ("disp_ready", r"disp_ready$"),
    ("prior", r"prior_"),
    ("cmap_ready", r"cmap_ready$"),
    ("rst_n", r"rst_n$"),
    ("scan_en", r"scan_en$"),
    ("scan_in", r"scan_in"),
]
CONE_LIMIT = 4000


def read_inputs(path):
    with open(path) as stream:
        text = stream.read()
    names = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
        declaration = re.sub(r"\[[^]]*\]", "", declaration)
        names.update(name.strip() for name in declaration.split(",") if name.strip())
    return names


def bit_base(net):
    return re.sub(r"\[\d+\]$", "", net).lstrip("\\").strip()


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC"))


def is_macro(master):
    return master.startswith(MACROS)


def classify(netlist, prefix):
    instances = read_netlist(netlist)
    inputs = read_inputs(netlist)
    driver = {}
    loads = defaultdict(list)
    pins_of = {}
    for master, name, pins in instances:
        pins_of[name] = (master, pins)
        for pin, net in list(pins.items()):
            if net.startswith("{"):
                del pins[pin]
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                driver[net] = (master, name, pin)
            else:
                loads[net].append((master, name, pin))

    def source(net):
        """First driver behind buffers and inverters: a port, a register, a macro or a gate."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in driver:
                base = bit_base(net)
                return ("port", base) if base in inputs else ("undriven", net)
            master, name, pin = driver[net]
            if master.startswith(PASS_THROUGH):
                net = pins_of[name][1].get("A")
                continue
            if is_flop(master):
                return ("register", name)
            if is_macro(master):
                return ("macro", name)
            return ("gate", name)
        return ("loop", net)

    def ends(net):
        """Pins past buffers and inverters that a net reaches."""
        found = []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for master, name, pin in loads.get(current, []):
                if master.startswith(PASS_THROUGH) and pin == "A":
                    out = pins_of[name][1].get("Y")
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)
                else:
                    found.append((master, name, pin))
        return found

    def cone_starts(gate):
        """Kinds of start point in the fan-in cone of a gate."""
        kinds = set()
        frontier = [gate]
        seen = {gate}
        while frontier and len(seen) < CONE_LIMIT:
            master, pins = pins_of[frontier.pop()]
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    continue
                if net not in driver:
                    base = bit_base(net)
                    if base in inputs:
                        kinds.add(("port", base))
                    continue
                master_in, name_in, _ = driver[net]
                if is_flop(master_in):
                    kinds.add(("register", name_in))
                elif is_macro(master_in):
                    kinds.add(("macro", name_in))
                elif name_in not in seen:
                    seen.add(name_in)
                    frontier.append(name_in)
        if frontier:
            kinds.add(("large cone", gate))
        return kinds

    def port_class(port):
        for label, pattern in INTERFACES:
            if re.match(pattern, port):
                return f"input {label}"
        return f"input {port}"

    counts = Counter()
    buffers = [(name, pins) for master, name, pins in instances if re.match(prefix, name)]
    for name, pins in buffers:
        kind, start = source(pins.get("A"))
        reached = ends(pins.get("Y"))
        to_scan = any(pin == "SI" for _, _, pin in reached)
        to_macro = any(is_macro(master) for master, _, _ in reached)
        if kind == "port":
            label = port_class(start)
        elif kind == "register":
            if to_scan:
                label = "scan-in path"
            elif to_macro:
                label = "register to SRAM pin"
            else:
                label = "register to register"
        elif kind == "macro":
            label = "SRAM output"
        elif kind == "gate":
            starts = cone_starts(start)
            # A port's minimum delay of 0 is far shorter than any clock-to-output, so where a
            # port shares the cone, the buffer is taken to pad the port's path.
            ports = sorted({port_class(name) for kind_in, name in starts if kind_in == "port"})
            if ports:
                label = ports[0] if len(ports) == 1 else "inputs through logic"
            elif to_macro:
                label = "register to SRAM pin"
            else:
                label = "register to register"
        else:
            label = kind
        counts[label] += 1
    return len(buffers), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default=r"hold(_mend_)?\d+$", help="instance names of the hold buffers")
    args = parser.parse_args()
    total, counts = classify(args.netlist, args.prefix)
    if total == 0:
        print(f"no instance matches {args.prefix} in {args.netlist}")
        return 1
    print(f"{'class':28s} {'buffers':>8s} {'share':>7s}")
    for label, count in counts.most_common():
        print(f"{label:28s} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'all':28s} {total:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
