# Plants a deliberate fault for check-model: the setup arc of largest constraint dropped from the slow view
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/dre/handoff/dre_slow.lib"
lines = open(path).readlines()

# Groups of the Liberty file, each with its lines and its parent
groups = []
stack = []
for index, line in enumerate(lines):
    header = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
    if header:
        group = {"kind": header.group(1), "name": header.group(2).strip('" '), "first": index,
                 "parent": stack[-1] if stack else None, "text": line[header.end():]}
        stack.append(group)
        groups.append(group)
    elif stack:
        stack[-1]["text"] += line
    for _ in range(line.count("}")):
        if not stack:
            sys.exit(f"drop_arc: unbalanced braces in {path} at line {index + 1}")
        stack.pop()["last"] = index
if stack:
    sys.exit(f"drop_arc: {path} ends inside a group")

# Largest constraint value of each setup arc of an input pin
arcs = {}
for table in groups:
    arc = table["parent"]
    if table["kind"] not in ("rise_constraint", "fall_constraint") or arc is None or arc["kind"] != "timing":
        continue
    pin = arc["parent"]
    if pin is None or pin["kind"] != "pin" or not re.search(r"direction\s*:\s*input\s*;", pin["text"]):
        continue
    if not re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", arc["text"]):
        continue
    values = re.search(r"values\s*\(([^;]*)\)", table["text"])
    numbers = re.findall(r"-?\d*\.?\d+(?:[eE][-+]?\d+)?", values.group(1)) if values else []
    if numbers:
        largest = max(float(number) for number in numbers)
        if id(arc) not in arcs or largest > arcs[id(arc)][0]:
            arcs[id(arc)] = (largest, pin["name"], arc)
if not arcs:
    sys.exit(f"drop_arc: no input pin of {path} has a setup arc")

# Every setup arc of the chosen pin goes, so that no other arc times it
constraint, name, _ = max(arcs.values(), key=lambda entry: entry[0])
dropped = sorted((arc for _, pin_name, arc in arcs.values() if pin_name == name), key=lambda arc: -arc["first"])
for arc in dropped:
    del lines[arc["first"]:arc["last"] + 1]
open(path, "w").writelines(lines)
print(f"drop_arc: {name}, largest setup constraint {constraint:g} of {len(arcs)} setup arcs")
print(f"drop_arc: dropped its setup arcs ({len(dropped)}) from {path}")
