# Layers on which two GDS files differ, for a metal-only change
# klayout -b -r scripts/compare_masks.py -rd base_gds=A.gds -rd patched_gds=B.gds -rd tech=T.lyt
#   [-rd keep="M8 M9"] [-rd out=FILE]
# The layouts are compared cell by cell. A shape of the top cell that only one side has counts
# on its own layer, and an instance that only one side has counts on every layer of its cell.
# Any other cell that differs is reported as such. Exits 1 where a kept layer differs, where a
# cell other than the top differs, or where a file can't be read.

import re
import sys

import klayout.db as db


def fail(message):
    """Stop with status 1; under KLayout, sys.exit with a message would exit with 0."""
    print(message, file=sys.stderr)
    sys.exit(1)


def layer_names(tech):
    names = {}
    with open(tech) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
            names[(int(layer), int(datatype))] = name
    return names


def cell_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


class MaskDiff(db.LayoutDiff):
    def __init__(self, base, patched):
        super().__init__()
        self.base = base
        self.patched = patched
        self.top = base.top_cell().name
        self.cell = None
        self.layer = None
        self.counts = {}
        self.other_cells = set()
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        self.on_cell_in_a_only = lambda cell: self.other_cells.add(cell.name)
        self.on_cell_in_b_only = lambda cell: self.other_cells.add(cell.name)
        for kind in ("polygon", "path", "box", "edge", "text"):
            setattr(self, f"on_{kind}_in_a_only", lambda shape, prop, side="base": self.shape(side))
            setattr(self, f"on_{kind}_in_b_only", lambda shape, prop, side="patched": self.shape(side))
        self.on_instance_in_a_only = lambda inst, prop: self.instance(self.base, inst, "base")
        self.on_instance_in_b_only = lambda inst, prop: self.instance(self.patched, inst, "patched")

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def add(self, layer, side):
        self.counts.setdefault(layer, {"base": 0, "patched": 0})[side] += 1

    def shape(self, side):
        if self.cell != self.top:
            self.other_cells.add(self.cell)
            return
        self.add(self.layer, side)

    def instance(self, layout, inst, side):
        if self.cell != self.top:
            self.other_cells.add(self.cell)
            return
        for layer in cell_layers(layout, layout.cell(inst.cell_index)):
            self.add(layer, side)


base = db.Layout()
patched = db.Layout()
try:
    base.read(base_gds)
    patched.read(patched_gds)
except NameError:
    fail("compare_masks: give -rd base_gds=GDS -rd patched_gds=GDS -rd tech=LYT")
except RuntimeError as error:
    fail(f"compare_masks: {error}")

names = layer_names(tech)
diff = MaskDiff(base, patched)
# Verbose has the comparison report every difference instead of stopping at the first
diff.compare(base, patched, db.LayoutDiff.Verbose)

kept = set((globals().get("keep") or "").split())
lines = [f"{'layer':10s} {'gds':>7s} {'base only':>10s} {'patched only':>13s}"]
failed = False
for layer in sorted(diff.counts):
    name = names.get(layer, "?")
    count = diff.counts[layer]
    lines.append(f"{name:10s} {layer[0]:>3d}/{layer[1]:<3d} {count['base']:>10d} {count['patched']:>13d}")
    if name in kept:
        failed = True
        lines.append(f"  kept layer {name} differs")
if diff.other_cells:
    failed = True
    lines.append("cells other than the top differ: " + " ".join(sorted(diff.other_cells)))
changed = sorted({names.get(layer, "?") for layer in diff.counts})
lines.append("layers that differ: " + (" ".join(changed) if changed else "none"))
lines.append("compare_masks: " + ("FAIL" if failed else "PASS") + f", kept layers: {' '.join(sorted(kept)) or 'none'}")

text = "\n".join(lines)
print(text)
if globals().get("out"):
    with open(out, "w") as handle:
        handle.write(text + "\n")
sys.exit(1 if failed else 0)
