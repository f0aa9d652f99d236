#!/usr/bin/env python3
"""Write the scan chain description of a layout netlist for the test controller."""

import argparse
import os
import re
import sys
from collections import defaultdict

from scan_shift import PASS_THROUGH, read_netlist, trace_chains


def plain_name(name):
    """Instance name as the timer and the layout give it, without Verilog's escape."""
    return name[1:] if name.startswith("\\") else name


def follow(net, loads, outputs):
    """Nets reached from net through buffers and inverters, each with the inverters passed."""
    reached = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for master, name, pin in loads.get(current, []):
            if pin == "A" and master.startswith(PASS_THROUGH):
                out = outputs[name]
                if out not in reached:
                    reached[out] = reached[current] + master.startswith("INV")
                    frontier.append(out)
    return reached


def walk_chain(chain, loads, outputs, flops):
    """Flops of one chain in shift order, each with the inverter cells passed before its SI pin.

    Returns (members, inverters before each member, inverters in all, problem).
    """
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    members = []
    before = []
    inverters = 0
    while True:
        reached = follow(net, loads, outputs)
        steps = [(name, count) for out, count in reached.items()
                 for master, name, pin in loads.get(out, []) if pin == "SI"]
        others = sorted(out for out in reached if out.startswith("scan_out[") and out != end)
        where = f"after {len(members)} flops"
        if end in reached and not steps:
            return members, before, inverters + reached[end], None
        if len(steps) > 1 or (steps and end in reached):
            return members, before, None, f"{where} the scan path branches to {len(steps)} scan inputs"
        if not steps:
            ending = f"at {others[0]}" if others else "without reaching a scan input or its scan output"
            return members, before, None, f"{where} the scan path ends {ending}"
        flop, count = steps[0]
        if flop in members:
            return members, before, None, f"{where} the scan path loops back to flop {plain_name(flop)}"
        inverters += count
        members.append(flop)
        before.append(inverters)
        net = flops[flop]
        if net is None:
            return members, before, None, f"flop {plain_name(flop)} has no QN net"


def parse_shift_log(path):
    """{chain: (flops, inverting, verdict)} from the shift simulation's summary lines."""
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+): (\d+) flops, (inverting|not inverting), \d+ pattern bits (.*)$", line.strip())
            if match:
                found[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting", match.group(4))
    return found


def read_description(path):
    """[(scan_out index, length, [(load_inverted, unload_inverted, flop)])] from a chain file."""
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append([None, None, []])
            elif words[0] == "scan_out":
                chains[-1][0] = int(re.fullmatch(r"scan_out\[(\d+)\]", words[1]).group(1))
            elif words[0] == "length":
                chains[-1][1] = int(words[1])
            elif words[0].isdigit():
                chains[-1][2].append((int(words[1]), int(words[2]), words[3]))
    return chains


def write_bench(path, design, description):
    """A bench that loads the chains as the chain file says, checks every flop's QN and every bit
    of the unload. Load 0 is all zero and load k gives position p bit k-1 of p, so a flop in the
    wrong place or with the wrong inversion differs from its expectation in some load."""
    chains = read_description(description)
    flops = [flop for _, _, members in chains for flop in members]
    longest = max(length for _, length, _ in chains)
    loads = longest.bit_length() + 1
    firsts = [sum(length for _, length, _ in chains[:chain]) for chain in range(len(chains))]

    def vector(column):
        bits = "".join(str(flop[column]) for flop in reversed(flops))
        return f"{len(flops)}'h{int(bits, 2):x}"

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        "`timescale 1ns/1ps",
        f"module {design}_chains_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int LOADS = {loads};",
        f"  localparam bit [FLOPS-1:0] LOAD_INVERTED = {vector(0)};",
        f"  localparam bit [FLOPS-1:0] UNLOAD_INVERTED = {vector(1)};",
        f"  localparam int LENGTH [CHAINS] = {array(length for _, length, _ in chains)};",
        f"  localparam int FIRST [CHAINS] = {array(firsts)};",
        f"  localparam int OUTPUT [CHAINS] = {array(output for output, _, _ in chains)};",
        "",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  wire [FLOPS-1:0] qn;",
        "  int errors = 0;",
        "",
        "  always #5 clk = ~clk;",
        "",
        f"  {design} dut (.clk(clk), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        "",
    ]
    lines += [f"  assign qn[{index}] = dut.\\{flop[2]} .QN;" for index, flop in enumerate(flops)]
    lines += [
        "",
        "  function automatic bit code(int load, int position);",
        "    return load == 0 ? 1'b0 : 1'((position >> (load - 1)) & 1);",
        "  endfunction",
        "",
        "  task automatic compare_bit(logic seen, logic value, string what);",
        "    if (seen !== value) begin",
        "      errors++;",
        "      if (errors <= 10)",
        "        $display(\"ERROR %s is %b, expected %b\", what, seen, value);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int load = 0; load < LOADS; load++) begin",
        "      // The bit shifted in at step s ends at position LONGEST - s",
        "      for (int step = 0; step < LONGEST; step++) begin",
        "        scan_in = {CHAINS{code(load, LONGEST - step)}};",
        "        @(posedge clk);",
        "        #2;",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        for (int position = 1; position <= LENGTH[chain]; position++) begin",
        "          int flop = FIRST[chain] + position - 1;",
        "          compare_bit(qn[flop], ~(code(load, position) ^ LOAD_INVERTED[flop]),",
        "                      $sformatf(\"load %0d, chain %0d, QN at position %0d\", load, chain, position));",
        "        end",
        "",
        "      // After j shifts the scan output shows position LENGTH - j",
        "      scan_in = '0;",
        "      for (int step = 0; step < LONGEST; step++) begin",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "          if (step < LENGTH[chain]) begin",
        "            int position = LENGTH[chain] - step;",
        "            int flop = FIRST[chain] + position - 1;",
        "            compare_bit(scan_out[OUTPUT[chain]],",
        "                        code(load, position) ^ LOAD_INVERTED[flop] ^ UNLOAD_INVERTED[flop],",
        "                        $sformatf(\"load %0d, chain %0d, unload of position %0d\", load, chain, position));",
        "          end",
        "        @(posedge clk);",
        "        #2;",
        "      end",
        "    end",
        "    $display(\"%0d flops loaded and unloaded %0d times, %0d errors\", FLOPS, LOADS, errors);",
        "    if (errors > 0)",
        "      $fatal(1, \"CHAINS FAIL\");",
        "    $display(\"CHAINS PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--design", default="dre")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", help="also write a bench that loads and unloads every flop as described")
    parser.add_argument("--shift-log", help="log of the shift simulation of the same netlist, whose lengths and "
                        "output inversions the description must repeat")
    options = parser.parse_args()

    if os.path.exists(options.out):
        os.remove(options.out)
    instances = read_netlist(options.netlist)

    # Connectivity
    loads = defaultdict(list)
    outputs = {}
    flops = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append((master, name, pin))
        if "Y" in pins:
            outputs[name] = pins["Y"]
        if master.startswith("SDF"):
            flops[name] = pins.get("QN")
    if not flops:
        print(f"FAIL  {options.netlist} has no scan flop")
        return 1

    # Each chain from its scan input
    chains = []
    failures = 0
    for chain in range(options.chains):
        members, before, inverters, problem = walk_chain(chain, loads, outputs, flops)
        chains.append((members, before, inverters))
        if problem:
            print(f"FAIL  chain {chain}: {problem}")
            failures += 1

    # Every scan flop in exactly one chain
    owner = {}
    for chain, (members, _, _) in enumerate(chains):
        for flop in members:
            if flop in owner:
                print(f"FAIL  flop {plain_name(flop)} is in chains {owner[flop]} and {chain}")
                failures += 1
            owner[flop] = chain
    left_out = sorted(set(flops) - set(owner))
    if left_out:
        print(f"FAIL  {len(left_out)} of {len(flops)} scan flops are in no chain, the first {plain_name(left_out[0])}")
        failures += 1

    # The shift simulation takes its lengths and inverters from its own trace, which must agree
    traced, _, _ = trace_chains(instances, options.chains)
    for chain, (members, _, inverters) in enumerate(chains):
        other = traced[chain]
        if inverters is not None and (other["problem"] or other["members"] != members
                                      or other["inverters"] != inverters):
            print(f"FAIL  chain {chain}: the shift simulation's trace gives {other['flops']} flops and "
                  f"{other['inverters']} inverters, {other['problem'] or 'complete'}")
            failures += 1

    # Length and output inversion as the shift simulation found them
    if options.shift_log:
        shifted = parse_shift_log(options.shift_log) if os.path.exists(options.shift_log) else {}
        for chain, (members, _, inverters) in enumerate(chains):
            if inverters is None:
                continue
            inverted = (len(members) + inverters) % 2 == 1
            if chain not in shifted:
                print(f"FAIL  chain {chain}: not in the shift simulation log {options.shift_log}")
                failures += 1
            elif shifted[chain] != (len(members), inverted, "out in order"):
                length, shift_inverted, verdict = shifted[chain]
                print(f"FAIL  chain {chain}: the shift simulation gave {length} flops, "
                      f"{'inverting' if shift_inverted else 'not inverting'}, {verdict}")
                failures += 1

    if failures:
        print(f"{failures} failed, no description written")
        return 1

    # Description
    with open(options.out, "w") as stream:
        stream.write(f"# Scan chains of {options.design}, traced from {os.path.basename(options.netlist)}\n")
        stream.write(f"design {options.design}\n")
        stream.write(f"chains {options.chains}\n")
        stream.write(f"scan_flops {len(flops)}\n")
        for chain, (members, before, inverters) in enumerate(chains):
            total = len(members) + inverters
            stream.write(f"\nchain {chain}\n")
            stream.write(f"scan_in scan_in[{chain}]\n")
            stream.write(f"scan_out scan_out[{chain}]\n")
            stream.write(f"length {len(members)}\n")
            stream.write(f"output_inverted {'yes' if total % 2 else 'no'}\n")
            stream.write("# position load_inverted unload_inverted flop\n")
            for position, (flop, passed) in enumerate(zip(members, before), start=1):
                load = (position - 1 + passed) % 2
                unload = (total - load) % 2
                stream.write(f"{position} {load} {unload} {plain_name(flop)}\n")
            stream.write(f"end_chain {chain}\n")

    for chain, (members, _, inverters) in enumerate(chains):
        inverted = (len(members) + inverters) % 2 == 1
        agreed = ", as shifted" if options.shift_log else ""
        print(f"ok    chain {chain}: {len(members)} flops, {inverters} inverters, "
              f"output {'inverted' if inverted else 'not inverted'}{agreed}")
    print(f"wrote {options.out}")
    if options.bench:
        write_bench(options.bench, options.design, options.out)
        print(f"wrote {options.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
