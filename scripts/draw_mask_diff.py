# Picture of the shapes in which two GDS files differ, over the die outline and the macros
# klayout -b -r scripts/draw_mask_diff.py -rd base_gds=A.gds -rd patched_gds=B.gds -rd tech=T.lyt
#   -rd design_def=PATCHED.def -rd lefs="MACRO.lef ..." -rd out=PICTURE.png [-rd width=900] [-rd grow=0.6]
# Shapes of the top cell that only the patched side has are drawn in one colour a layer group,
# those that only the base has in grey, each grown by GROW um so that a wire of a few tens of
# nanometres shows at the picture's scale. Vias are instances and are not drawn. The macros,
# which the GDS holds as empty cells, are drawn from their places in the DEF and their LEF sizes. Exits 1 where no shape differs or a file can't be read.

import re
import sys

import klayout.db as db
import klayout.lay as lay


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


class ShapeDiff(db.LayoutDiff):
    """Collects the top cell's shapes that one side has and the other has not."""

    def __init__(self, top):
        super().__init__()
        self.top = top
        self.cell = None
        self.layer = None
        self.shapes = {"base": {}, "patched": {}}
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        for kind in ("polygon", "path", "box"):
            setattr(self, f"on_{kind}_in_a_only", lambda shape, prop, side="base": self.add(side, shape))
            setattr(self, f"on_{kind}_in_b_only", lambda shape, prop, side="patched": self.add(side, shape))

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def add(self, side, shape):
        if self.cell != self.top:
            return
        region = self.shapes[side].setdefault(self.layer, db.Region())
        region.insert(shape)


base = db.Layout()
patched = db.Layout()
try:
    base.read(base_gds)
    patched.read(patched_gds)
    target = out
    with open(design_def) as handle:
        def_text = handle.read()
    sizes = {}
    for lef in lefs.split():
        with open(lef) as handle:
            for name, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (float(w), float(h))
except (NameError, KeyError):
    fail("draw_mask_diff: give -rd base_gds=GDS -rd patched_gds=GDS -rd tech=LYT -rd design_def=DEF -rd lefs=LEFS -rd out=PNG")
except OSError as error:
    fail(f"draw_mask_diff: {error}")
except RuntimeError as error:
    fail(f"draw_mask_diff: {error}")

names = layer_names(tech)
top = patched.top_cell()
diff = ShapeDiff(top.name)
diff.compare(base, patched, db.LayoutDiff.Verbose)
if not diff.shapes["patched"] and not diff.shapes["base"]:
    fail("draw_mask_diff: no shape differs")

grow = float(globals().get("grow") or 0.6)
dbu = patched.dbu
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
die = top.bbox()
outline = picture.layer(1000, 0)
cell.shapes(outline).insert(db.Box(die))
macros = picture.layer(1001, 0)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", def_text, re.M)
count = 0
for inst, master, x, y, orient in placed:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = int(x) / units, int(y) / units
    cell.shapes(macros).insert(db.DBox(x0, y0, x0 + w, y0 + h).to_itype(dbu))
    count += 1
if count == 0:
    fail("draw_mask_diff: no macro of the LEFs is placed in the DEF")

grown = int(round(grow / dbu))
drawn = []
for side, datatype in (("base", 1), ("patched", 0)):
    for layer, region in sorted(diff.shapes[side].items()):
        index = picture.layer(layer[0], datatype)
        cell.shapes(index).insert(region.sized(grown))
        drawn.append((layer, datatype, names.get(layer, "?"), side, region.count()))

file = target + ".gds"
picture.write(file)

view = lay.LayoutView()
view.load_layout(file, False)
view.clear_layers()
colours = {"M1": 0x1F77B4, "M2": 0x2CA02C, "M3": 0xD62728, "M4": 0xFF7F0E, "M5": 0x9467BD,
           "M6": 0x8C564B, "M7": 0xE377C2}


def add_layer(layer, datatype, colour, dither, name):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.name = name
    view.insert_layer(view.end_layers(), props)


add_layer(1000, 0, 0x606060, 1, "die")
add_layer(1001, 0, 0xA0A0A0, 2, "macros")
for layer, datatype, name, side, count in drawn:
    if side == "base":
        add_layer(layer[0], datatype, 0x808080, 0, f"{name} removed")
    else:
        metal = "M" + name[1:] if name.startswith("V") else name
        colour = colours.get(metal, 0x000000)
        add_layer(layer[0], datatype, colour, 0, f"{name} added")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(die.to_dtype(dbu)).enlarged(2.0, 2.0))
width = int(globals().get("width") or 900)
height = int(width * (die.height() + 4 / dbu) / (die.width() + 4 / dbu))
view.save_image(target, width, height)
for layer, datatype, name, side, count in drawn:
    print(f"{name:4s} {side:8s} {count:6d} shapes")
print(f"draw_mask_diff: wrote {target}")
