#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL with eqcheck, against a reference written by gatesyn ref."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Findings of the reference that hold an unknown value; any of them stops the proof
UNKNOWN_KINDS = {"x", "z", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: {message}")
    sys.exit(1)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def drop_output_ports(text, top, ports):
    """Turns output ports of the top module into inner wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\(([^;]*)\)\s*;", text)
    if not header:
        fail(f"no header of module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{port} is not a port of {top} in the netlist")
        names.remove(port)
        pattern = r"(\n\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        text, count = re.subn(pattern, r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    start, end = header.span(1)
    return text[:start] + ", ".join(names) + text[end:]


def physical_instances(text):
    """Instances without any connection: taps, fill and decap cells."""
    return len(re.findall(r"^\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\)\s*;", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True, help="design.json: top, RTL files and clocks")
    parser.add_argument("--stages", required=True, help="the synthesis stages folder")
    parser.add_argument("--libraries", required=True, help="list of the Liberty files that synthesis read")
    parser.add_argument("--band", default="")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the proof")
    parser.add_argument("--drop-port", action="append", default=[], help="output left out of both sides")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall budget of the proof in seconds")
    args = parser.parse_args()

    # Inputs
    for path in (args.netlist, args.design, args.libraries, os.path.join(args.stages, "hints.lec")):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    design = json.loads(read_text(args.design))
    top = design["top"]
    rtl_files = design["files"]
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    libraries = read_text(args.libraries).split()
    for path in rtl_files + libraries:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not clocks or not libraries:
        fail(f"no clock in {args.design} or no library in {args.libraries}")
    constants = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {hold} is not PORT=0 or PORT=1")
        constants[port] = int(value)

    # The checker refuses paths through a link and inputs in its own folder, so
    # it runs in the real folder with its inputs one level below
    work = os.path.realpath(args.work)
    run = os.path.join(work, "run")
    inputs = os.path.join(run, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    started = time.monotonic()

    # Reference
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads), "-o", reference,
               "--findings", findings]
    if args.band:
        command += ["-G", f"BAND={args.band}"]
    for library in libraries:
        command += ["--lib", library]
    for port in args.drop_port:
        command += ["--remove-port", port]
    with open(os.path.join(work, "reference.log"), "w") as log:
        status = subprocess.run(command + rtl_files, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(reference) or not os.path.isfile(findings):
        fail(f"no reference was written (status {status}), see {work}/reference.log")

    # Unknowns of the reference
    # The job leaves an x of the reference free, and the RTL is held to have
    # none, so every finding that holds one stops the proof.
    unknown = sorted({line.strip() for line in read_text(findings).splitlines()
                      if line.split(" ", 1)[0] in UNKNOWN_KINDS})
    if unknown:
        fail("the reference holds unknowns: " + "; ".join(unknown))

    # Netlist without the scan outputs
    netlist = read_text(args.netlist)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output_ports(netlist, top, args.drop_port))
    physical = physical_instances(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Job
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Proof
    # The wall budget ends the search with no answer; the time-out here only
    # guards against a checker that hangs.
    output = os.path.join(run, "eqcheck.out")
    proof_started = time.monotonic()
    try:
        with open(output, "w") as log:
            status = subprocess.run(["eqcheck", "--config", "../job.yaml"], cwd=run, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 600).returncode
    except subprocess.TimeoutExpired:
        fail(f"{args.netlist} is not proved equal to the RTL: the checker did not end, see {output}")
    proof_seconds = time.monotonic() - proof_started
    verdict = [line for line in read_text(output).splitlines() if "Verdict:" in line]
    for line in verdict:
        print(line.split("[eqcheck] ", 1)[-1])

    report_path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(report_path))
        dropped = report["counted"]["instances_dropped"]
        compared = report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.netlist} is not proved equal to the RTL: no usable report ({error!r}), see {output}")

    if status != 0 or report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT" or not verdict:
        for line in read_text(output).splitlines():
            if "diagnosis:" in line:
                print(line.split("[eqcheck] ", 1)[-1][:300])
        fail(f"{args.netlist} is not proved equal to the RTL (verdict {report.get('verdict')}, "
             f"exit {status}, {proof_seconds:.0f} s), see {output}")

    # Only cells without connections may be left out of the netlist
    if dropped != [0, physical]:
        fail(f"the proof left out {dropped[1]} instances of the netlist and {dropped[0]} of the reference, "
             f"but the netlist has {physical} without connections")

    print(f"equiv: {args.netlist} is proved equal to the RTL: {compared} compare points, "
          f"{physical} tap, fill and decap cells left out, proof {proof_seconds:.0f} s, "
          f"in all {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
