# Plants a deliberate fault for check-floorplan-final: desc_valid moved from the west edge to the east
import os
import re

path = "build/dre/final/dre.def"
east = None
pin = None
with open(path) as inputs, open(path + ".part", "w") as outputs:
    for line in inputs:
        die = re.match(r"DIEAREA \( \S+ \S+ \) \( (\d+) \d+ \)", line)
        if die:
            east = int(die.group(1))
        if line.startswith("    - "):
            pin = line.split()[1]
        placed = re.match(r"(\s+\+ PLACED \( )(\d+)( \d+ \) )N ;", line)
        if pin == "desc_valid" and placed:
            line = f"{placed.group(1)}{east - int(placed.group(2))}{placed.group(3)}N ;\n"
            pin = None
        outputs.write(line)
os.replace(path + ".part", path)
