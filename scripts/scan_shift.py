#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and prepare the shift simulation that checks them."""

import argparse
import os
import re
import sys
from collections import defaultdict

from cell_models import write_cell_models

VT_SUFFIXES = ("_R", "_L", "_SL")
PASS_THROUGH = ("BUF", "HB", "INV")


def read_netlist(path):
    """Instances of the top module as (master, name, {pin: net})."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError(f"{path} has assign statements, which this trace does not follow")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}
    instances = []
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master, name, body = found.groups()
        if master in keywords:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net
        instances.append((master, name, pins))
    return instances


def trace_chains(instances, chains):
    """Follow each chain from scan_in[i] through SI and QN pins, buffers and inverters."""
    loads = defaultdict(list)
    pin_net = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            pin_net[(name, pin)] = net
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append((master, name, pin))

    def reach(net):
        """Nets reached from net through buffers and inverters, with the inverters passed on the way."""
        reached = {net: 0}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for master, name, pin in loads.get(current, []):
                if pin == "A" and master.startswith(PASS_THROUGH):
                    out = pin_net[(name, "Y")]
                    if out not in reached:
                        reached[out] = reached[current] + (1 if master.startswith("INV") else 0)
                        frontier.append(out)
        return reached

    flops = {name for master, name, _ in instances if master.startswith("SDF")}
    results = []
    seen = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        members = []
        inverters = 0
        problem = None
        while True:
            reached = reach(net)
            steps = [(name, count) for out, count in reached.items()
                     for master, name, pin in loads.get(out, []) if pin == "SI"]
            tail = [count for out, count in reached.items() if out == f"scan_out[{chain}]"]
            if tail and not steps:
                inverters += tail[0]
                break
            if len(steps) != 1:
                problem = f"after {len(members)} flops the chain reaches {len(steps)} scan inputs and {'its' if tail else 'no'} scan output"
                break
            name, count = steps[0]
            if name in seen:
                problem = f"flop {name} is in two chains"
                break
            seen.add(name)
            members.append(name)
            inverters += count
            net = pin_net.get((name, "QN"))
            if net is None:
                problem = f"flop {name} has no QN net"
                break
        results.append({"chain": chain, "flops": len(members), "members": members, "inverters": inverters,
                        "problem": problem})
    return results, flops, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="folder for the cell models and the simulation's argument file")
    parser.add_argument("--pattern", type=int, default=64, help="pattern bits checked at each scan output")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    arguments = os.path.join(options.work, "run.f")
    if os.path.exists(arguments):
        os.remove(arguments)
    instances = read_netlist(options.netlist)
    results, flops, seen = trace_chains(instances, options.chains)

    # Structure: every chain from scan_in to scan_out, every scan flop in exactly one chain
    failures = 0
    for result in results:
        status = "FAIL  " if result["problem"] else "ok    "
        text = result["problem"] or "ends at its scan output"
        print(f"{status}chain {result['chain']}: {result['flops']} flops, {result['inverters']} inverters, {text}")
        failures += bool(result["problem"])
    if len(flops) == 0 or seen != flops:
        print(f"FAIL  the chains hold {len(seen)} of the netlist's {len(flops)} scan flops")
        failures += 1
    else:
        print(f"ok    the chains hold all {len(flops)} scan flops once")

    # Cell models
    masters = {master for master, _, _ in instances if master.endswith(tuple("_ASAP7_75t" + s for s in VT_SUFFIXES))}
    cells = os.path.join(options.work, "cells.v")
    missing = write_cell_models(options.models, masters, cells)
    if missing:
        print(f"FAIL  no cell model for {', '.join(missing[:5])}")
        return 1

    # The simulation expects each chain's traced length. A chain that the trace
    # could not follow gets its even share, so the simulation still shows the fault.
    share = round(len(flops) / options.chains) if flops else 1
    with open(arguments, "w") as stream:
        for path in [cells, *options.macros, options.netlist, options.bench]:
            stream.write(path + "\n")
        for result in results:
            length = share if result["problem"] else result["flops"]
            stream.write(f"+length{result['chain']}={length}\n+inverters{result['chain']}={result['inverters']}\n")
        stream.write(f"+pattern={options.pattern}\n")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
