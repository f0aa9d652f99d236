# Plants a deliberate fault for eq-final: the first two-input AND gate of the netlist turned into an OR gate
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/dre/final/dre.v"
text = open(path).read()

# Same pins, other function; spare cells drive nothing and are passed over
gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_R(\s+)(?!spare_)(\S+)(\s*\()", text, re.MULTILINE)
if gate is None:
    sys.exit(f"change_gate: no AND2x2_ASAP7_75t_R outside the spare cells in {path}")

text = text[:gate.start()] + f"{gate.group(1)}OR2x2_ASAP7_75t_R{gate.group(2)}{gate.group(3)}{gate.group(4)}" \
    + text[gate.end():]
open(path, "w").write(text)
print(f"change_gate: {gate.group(3)} is now OR2x2_ASAP7_75t_R in {path}")
