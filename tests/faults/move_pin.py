# Plants a deliberate fault for check-floorplan-final: the west-most signal pin moved to the east edge
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/dre/final/dre.def"
lines = open(path).readlines()

# Signal pins of the PINS section, each with its placements
die = None
pins = []
section = False
for index, line in enumerate(lines):
    outline = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if outline:
        die = [int(value) for value in outline.groups()]
    if line.startswith("PINS "):
        section = True
    elif line.startswith("END PINS"):
        break
    elif section and line.lstrip().startswith("- "):
        signal = "+ SPECIAL" not in line and not re.search(r"\+ USE (POWER|GROUND)", line)
        pins.append({"name": line.split()[1], "signal": signal, "placements": []})
    elif section and pins:
        placed = re.match(r"(\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)", line, re.DOTALL)
        if placed:
            pins[-1]["placements"].append((index, placed.group(1), int(placed.group(2)), int(placed.group(3)),
                                           placed.group(4)))
if die is None or not pins:
    sys.exit(f"move_pin: no DIEAREA or no PINS in {path}")

# Pins nearer the west edge than any other, the west-most and then the first in the file
west = []
for pin in pins:
    if not pin["signal"] or len(pin["placements"]) != 1:
        continue
    _, _, x, y, _ = pin["placements"][0]
    if x - die[0] < min(die[2] - x, y - die[1], die[3] - y):
        west.append((x, pin))
if not west:
    sys.exit(f"move_pin: no signal pin of {path} lies on the west edge")
x, pin = min(west, key=lambda entry: entry[0])

# Mirrored about the die's vertical centre line
index, before, _, y, after = pin["placements"][0]
moved = die[0] + die[2] - x
lines[index] = f"{before}{moved} {y}{after}"
open(path, "w").writelines(lines)
print(f"move_pin: {pin['name']} moved from the west edge (x {x}) to the east edge (x {moved}) in {path}")
