#!/usr/bin/env python3
"""Power of a sign-off run by class and unit, with the SRAM and clock-gate access rates."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("Window alignment", "u_pipeline.u_window_align."),
    ("Correlator", "u_pipeline.u_correlator."),
    ("Argmin", "u_pipeline.u_argmin."),
    ("Subpixel fitter", "u_pipeline.u_subpixel."),
    ("Row store control", "u_pipeline.u_row_store."),
    ("Median", "u_median."),
    ("Warper", "u_prior.u_warper."),
    ("Prior port and band", "u_prior."),
    ("Sequencer", "u_sequencer."),
    ("Base source", "u_base."),
    ("Input buffer", "u_input."),
    ("East output buffer", "u_east."),
    ("Coarse-map output buffer", "u_cmap."),
    ("Reset", "u_reset."),
]
PORT_UNITS = {"desc_": "Input buffer", "disp_": "East output buffer",
              "cmap_": "Coarse-map output buffer", "prior_": "Prior port and band"}
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
REPAIR = [("Timing-repair buffers", r"rebuffer\d+"), ("Hold buffers", r"hold(_mend_)?\d+"),
          ("Port buffers", r"(input|output)\d+"), ("Slew-repair buffers", r"load_slew\d+")]
THRESHOLDS = [("_R", "RVT cells"), ("_L", "LVT cells"), ("_SL", "SLVT cells")]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-15:
            fail(f"{path}:{number}: the parts do not add up to the total in {line!r}")
        power[fields[0]] = (fields[1], internal + switching, leakage)
    return power


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # The file ends in the Tcl loop that applies the figures
        if line.startswith("foreach ") and activity:
            break
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not found:
            fail(f"{path}:{number}: cannot parse {line!r}")
        activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_macro_lib(path):
    """Pin directions and the energy per edge of each clock pin, in joules."""
    text = path.read_text()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", text)
    if not cell or not unit or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: no cell, capacitance unit or 1 V voltage unit")
    joules = float(unit[1]) * {"pf": 1e-12, "ff": 1e-15}[unit[2]]
    headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)", text))
    outputs, clocks = set(), {}
    for index, header in enumerate(headers):
        attributes = header[3]
        if re.search(r"direction\s*:\s*output", attributes):
            outputs.add(header[2])
        if not re.search(r"clock\s*:\s*true", attributes):
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        block = text[header.start():end]
        energy = []
        for edge in ("rise_power", "fall_power"):
            values = re.search(edge + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', block)
            numbers = {float(value) for value in values[1].split(",")} if values else set()
            if len(numbers) != 1:
                fail(f"{path}: {edge} of clock pin {header[2]} is missing or depends on slew")
            energy.append(numbers.pop() * joules)
        clocks[header[2]] = energy
    if not clocks:
        fail(f"{path}: no clock pin")
    return cell[1], outputs, clocks


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\([^;]*\)\s*;(.*)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    ports, instances = {}, {}
    for statement in module[1].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            ports.update((bit, direction) for bit in bits)
            continue
        instance = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"{path}: cannot parse {statement[:80]!r}")
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3])
        if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", instance[3]):
            fail(f"{path}: cannot parse the connections of {instance[2]}")
        pins = []
        for pin, expression in connections:
            for net in expression.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net and not re.fullmatch(r"[\w$.\[\]:]+", net):
                    fail(f"{path}: cannot parse net {net!r} of {instance[2]}")
                if net:
                    pins.append((pin, net))
        instances[instance[2].lstrip("\\")] = (instance[1], pins)
    return ports, instances


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of the sign-off run")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    run = arguments.run
    files = [run / "report.json", run / "power/instances.tsv", run / "activity/activity.tcl",
             arguments.netlist, arguments.limits]
    libs = sorted((run / "power").glob("macro*.lib"))
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    if not libs:
        fail(f"no macro Liberty views in {run / 'power'}")

    # Inputs
    try:
        power_mw = float(json.loads(files[0].read_text())["figures"]["power_mw"])
        allowance_mw = tomllib.loads(arguments.limits.read_text())["power"]["macro_mw"]
    except (KeyError, ValueError, TypeError) as error:
        fail(f"power_mw or power.macro_mw not found: {error}")
    power = read_instances(files[1])
    activity = read_activity(files[2])
    macro_libs = {cell: (outputs, clocks) for cell, outputs, clocks in map(read_macro_lib, libs)}
    ports, instances = read_netlist(arguments.netlist)
    if set(power) != set(instances):
        fail(f"instances.tsv and the netlist differ in {len(set(power) ^ set(instances))} instances")

    def toggles(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin]

    # Connectivity
    outputs = defaultdict(list)
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        macro_outputs = macro_libs.get(cell, (OUTPUT_PINS, None))[0]
        for pin, net in pins:
            if pin in macro_outputs:
                outputs[name].append(net)
            else:
                sinks[net].append((name, pin))
    pins_of = {name: dict(pins) for name, (cell, pins) in instances.items()}
    gates = {name for name, pins in pins_of.items() if "GCLK" in pins}
    registers = {name for name, pins in pins_of.items() if "CLK" in pins and name not in gates}
    macros = {name for name, (cell, _) in instances.items() if cell in macro_libs}
    physical = {name for name, (cell, _) in instances.items() if re.match(r"(FILLER|DECAP|TAPCELL)", cell)}
    logic = set(instances) - gates - registers - macros - physical

    # Clock tree and the sinks behind each gate
    def clock_fanout(net, through_gates):
        reached, buffers, found = set(), set(), defaultdict(set)
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in sinks[net]:
                cell = instances[name][0]
                if name in logic and is_buffer(cell):
                    buffers.add(name)
                    frontier += outputs[name]
                elif name in gates and pin == "CLK" and through_gates:
                    frontier += outputs[name]
                elif name in registers and pin == "CLK":
                    found["registers"].add(name)
                elif name in macros and pin in macro_libs[cell][1]:
                    found["macro clock pins"].add((name, pin))
                elif name in gates and pin == "CLK":
                    found["gates"].add(name)
        return buffers, found

    if arguments.clock not in ports:
        fail(f"no clock port {arguments.clock}")
    clock_tree, _ = clock_fanout(arguments.clock, True)

    # Fan-out cones
    # Each register, clock gate, macro input pin and output port bit with a unit is one bit of
    # a mask, and a net's mask is found once from the masks of the logic it drives.
    unit_masks = defaultdict(int)
    net_ends = defaultdict(int)
    bits = {}

    def add_end(net, end, unit):
        bit = bits.setdefault(end, 1 << len(bits))
        unit_masks[unit] |= bit
        net_ends[net] |= bit

    def add_cell_ends(units):
        for net, loads in sinks.items():
            for name, pin in loads:
                clock_pins = macro_libs[instances[name][0]][1] if name in macros else {"CLK"}
                if name in logic or name in physical or pin in clock_pins or not units.get(name):
                    continue
                add_end(net, (name, pin, net) if name in macros else name, units[name])

    add_cell_ends({name: unit_of(name) for name in instances})
    for port, direction in ports.items():
        unit = next((unit for prefix, unit in PORT_UNITS.items() if port.startswith(prefix)), None)
        if direction == "output" and unit:
            add_end(port, port, unit)

    masks = {}

    def net_mask(root):
        stack, opened = [root], set()
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            driven = [out for name, _ in sinks[net] if name in logic for out in outputs[name]]
            waiting = [out for out in driven if out not in masks]
            if not waiting:
                mask = net_ends[net]
                for out in driven:
                    mask |= masks[out]
                masks[net] = mask
                stack.pop()
            elif net in opened:
                fail(f"combinational loop through net {net}")
            else:
                opened.add(net)
                stack += waiting
        return masks[root]

    def cone_unit(name):
        mask = 0
        for net in outputs[name]:
            mask |= net_mask(net)
        counts = [((mask & unit_masks[unit]).bit_count(), unit) for unit, _ in UNITS]
        # A tie goes to the unit listed first
        best = max(counts, key=lambda count: count[0])
        return best[1] if best[0] else None

    # Registers outside every unit take the unit of their own cone, and then count as ends
    # for the logic that feeds them.
    loose = {name: cone_unit(name) for name in registers if not unit_of(name) and not name.startswith("spare_")}
    add_cell_ends(loose)
    masks.clear()

    # Classes
    def class_of(name):
        if name.startswith("spare_"):
            return ("Other", "Spare cells")
        if name in physical:
            return ("Other", "Fill, tap and decap cells")
        if name in gates:
            return ("Clock tree", "Clock gates")
        if name in clock_tree:
            return ("Clock tree", "Buffers and inverters")
        if name in registers:
            unit = unit_of(name) or loose[name]
            return ("Registers", unit) if unit else None
        for label, pattern in REPAIR:
            if re.fullmatch(pattern, name):
                return ("Repair and ports", label)
        if unit_of(name) or re.fullmatch(r"_\d+_|remap\d+", name):
            unit = unit_of(name) or cone_unit(name)
            if unit:
                return ("Logic", unit)
            if drives_only_ports(name):
                return ("Repair and ports", "Port buffers")
        return None

    # A cell whose outputs reach output ports alone, through other logic such as hold buffers
    def drives_only_ports(name):
        if not outputs[name]:
            return False
        for net in outputs[name]:
            if ports.get(net) == "output":
                continue
            if not sinks[net] or not all(load in logic and drives_only_ports(load) for load, _ in sinks[net]):
                return False
        return True

    dynamic = defaultdict(float)
    counts = defaultdict(int)
    leakage = defaultdict(float)
    leakage_counts = defaultdict(int)
    sram_rows = []
    core_rate = toggles(arguments.clock)[0]
    for name in sorted(instances):
        cell = instances[name][0]
        switched, leaked = power[name][1], power[name][2]
        if name in macros:
            label = name.removesuffix(".u_macro")
            clock_w = 0.0
            for pin, (rise, fall) in sorted(macro_libs[cell][1].items()):
                # Half the toggles are rising edges and half falling, each at its own energy
                clock_w += toggles(f"{name}.{pin}")[0] * (rise + fall) / 2
            if clock_w > switched + 1e-9:
                fail(f"{name}: clock-pin power {clock_w * 1e3:.3f} mW exceeds the instance's {switched * 1e3:.3f} mW")
            plural = "s" if len(macro_libs[cell][1]) > 1 else ""
            sram_rows.append((f"``{label}`` clock pin{plural}", clock_w, ""))
            sram_rows.append((f"``{label}`` other pins", switched - clock_w, ""))
            leakage["Macros"] += leaked
            leakage_counts["Macros"] += 1
            continue
        key = class_of(name)
        if key is None:
            fail(f"instance {name} ({cell}) falls in no class")
        dynamic[key] += switched
        counts[key] += 1
        threshold = next((label for suffix, label in THRESHOLDS if cell.endswith("_ASAP7_75t" + suffix)), None)
        if threshold is None:
            fail(f"instance {name}: no threshold voltage in cell name {cell}")
        leakage[threshold] += leaked
        leakage_counts[threshold] += 1

    # Power table
    rows = [("SRAMs", label, count, watts * 1e3) for label, watts, count in sram_rows]
    for cell, milliwatts in allowance_mw.items():
        number = sum(1 for name in macros if instances[name][0] == cell)
        rows.append(("Allowances", f"``{cell}``, {number} x {milliwatts:g} mW", number, number * milliwatts))
    order = [("Clock tree", "Buffers and inverters"), ("Clock tree", "Clock gates")]
    order += [("Registers", unit) for unit, _ in UNITS] + [("Logic", unit) for unit, _ in UNITS]
    order += [("Repair and ports", label) for label, _ in REPAIR]
    order += [("Other", "Spare cells"), ("Other", "Fill, tap and decap cells")]
    rows += [(group, label, counts[(group, label)], dynamic[(group, label)] * 1e3) for group, label in order]
    for label in [label for _, label in THRESHOLDS] + ["Macros"]:
        rows.append(("Leakage", label, leakage_counts[label], leakage[label] * 1e3))
    total_mw = sum(row[3] for row in rows)
    if abs(total_mw - power_mw) > 0.1:
        fail(f"the rows add up to {total_mw:.3f} mW, the run's power_mw is {power_mw:.3f} mW")

    table = []
    previous = None
    for group, label, count, milliwatts in rows:
        table.append(("" if group == previous else group, label, count or "", f"{milliwatts:.2f}",
                      f"{100 * milliwatts / power_mw:.1f}%"))
        previous = group
    table.append(("Total", "", "", f"{total_mw:.2f}", f"{100 * total_mw / power_mw:.1f}%"))
    energies = sorted({f"{energy * 1e12:.3f}" for _, clocks in macro_libs.values()
                       for pair in clocks.values() for energy in pair})
    text = rst_table(("Group", "Class", "Cells", "mW", "Share"), table)
    text += (
        f"\nThe sign-off total is {power_mw:.2f} mW. Except for the allowances, each row is internal "
        "and switching power, and all leakage is in the last rows. An SRAM's clock pin row is the "
        f"pin's energy per edge in the macro's Liberty view ({', '.join(energies)} pJ) times the pin's "
        "toggle rate in the workload. The toggle rate counts rising and falling edges alike, and each "
        "edge is charged the energy of its own direction. The rest of the macro's internal and "
        "switching power is under its other pins.\n\n"
        "Registers belong to the unit in their hierarchical names. The flat combinational cells have "
        "no such names, so each is given the unit that most of the registers, clock gates, macro input "
        "pins and output ports in its fan-out cone belong to, traced in the netlist up to the first "
        "registers. Registers outside every unit are given a unit in the same way, and the buffers "
        "that drive only the scan outputs are counted as port buffers.\n")

    # Access rates
    macro_table = []
    for name in sorted(macros):
        cell = instances[name][0]
        pins = pins_of[name]
        if "ce_in" in pins:
            accesses, writes = toggles(f"{name}.ce_in")[1], toggles(f"{name}.we_in")[1]
            reads = accesses - writes
        elif "ren_in" in pins:
            reads, writes = toggles(f"{name}.ren_in")[1], toggles(f"{name}.wen_in")[1]
        else:
            fail(f"{name}: no ce_in or ren_in pin")
        rates = [f"{100 * toggles(f'{name}.{pin}')[0] / core_rate:.1f}% ({pin})"
                 for pin in sorted(macro_libs[cell][1])]
        macro_table.append((f"``{name.removesuffix('.u_macro')}``", f"{100 * reads:.1f}%",
                            f"{100 * writes:.1f}%", ", ".join(rates)))
    text += "\n" + rst_table(("SRAM", "Reads", "Writes", "Clock pin toggle rate"), macro_table)
    text += (
        f"\nRead and write shares are the duties of the enables, and the clock pin's toggle rate is "
        f"given against that of ``{arguments.clock}`` ({core_rate / 1e9:.3f} G toggles/s). "
        "A single-port macro writes in the cycles with ``we_in`` high and reads in the other cycles "
        "with ``ce_in`` high, since its controls assert ``we_in`` only together with ``ce_in``.\n")

    gate_table = []
    nested = 0
    for name in sorted(gates):
        _, found = clock_fanout(pins_of[name]["GCLK"], False)
        nested += len(found["gates"])
        gate_table.append((f"``{name.removesuffix('.u_icg')}``", f"{100 * toggles(f'{name}.ENA')[1]:.1f}%",
                           len(found["registers"]), len(found["macro clock pins"])))
    _, ungated = clock_fanout(arguments.clock, False)
    text += "\n" + rst_table(("Clock gate", "ENA duty", "Registers", "Macro clock pins"), gate_table)
    text += (
        f"\nThe ungated clock reaches {len(ungated['registers'])} registers, "
        f"{len(ungated['macro clock pins'])} macro clock pins and {len(ungated['gates'])} clock gates "
        f"through buffers and inverters, and {f'{nested} gates are' if nested else 'no gate is'} behind "
        "another gate. A duty is a share of time, which equals the share of cycles for an enable that "
        "changes only after clock edges.\n")

    arguments.out.write_text(text)
    print(f"power_table: {arguments.out}, {total_mw:.2f} mW in the rows, {power_mw:.2f} mW in the run")


if __name__ == "__main__":
    main()
