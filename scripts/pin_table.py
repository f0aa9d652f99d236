#!/usr/bin/env python3
"""Write the signal pins and supply straps of a layout's DEF as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("desc_", "Descriptor input"),
    ("disp_", "Disparity output"),
    ("prior_", "Prior input"),
    ("cmap_", "Coarse-map output"),
    ("clk", "Clock"),
    ("rst_n", "Reset"),
    ("scan_", "Scan"),
]
EDGES = ["West", "North", "East", "South"]
EDGE_TOLERANCE = 1.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def read_sections(path, wanted):
    """Return the header values and the statements of the wanted sections, as lists of text."""
    header = {}
    statements = {name: [] for name in wanted}
    declared = {}
    section = None
    pending = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) < 2:
                        raise DefError(f"line {number}: DIEAREA without two points")
                    header["die"] = points
                elif words[0] in wanted:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if pending:
                    raise DefError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            pending.append(line.strip())
            if line.rstrip().endswith(";"):
                statements[section].append(" ".join(pending))
                pending = []
    if section is not None:
        raise DefError(f"the file ends inside {section}")
    for name in wanted:
        if name not in declared:
            raise DefError(f"no {name} section")
        if len(statements[name]) != declared[name]:
            raise DefError(f"{name} declares {declared[name]} items and holds {len(statements[name])}")
    for key in ("dbu", "die"):
        if key not in header:
            raise DefError(f"no {'UNITS DISTANCE MICRONS' if key == 'dbu' else 'DIEAREA'} line")
    return header, statements


def interface_of(name):
    for prefix, title in INTERFACES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return prefix, title
    return None, None


def read_pins(statements, dbu):
    signals = []
    supply_shapes = defaultdict(list)
    for statement in statements:
        fields = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not fields:
            raise DefError(f"unreadable pin statement: {statement[:80]}")
        name = fields.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        if not placed or not layers:
            raise DefError(f"pin {name} has no placement or no shape")
        if placed.group(4) != "N":
            raise DefError(f"pin {name} is placed in orientation {placed.group(4)}, which is not read here")
        x0, y0 = int(placed.group(2)), int(placed.group(3))
        if use and use.group(1) in ("POWER", "GROUND"):
            for layer, left, bottom, right, top in layers:
                supply_shapes[fields.group(2), layer].append(
                    ((x0 + int(left) + x0 + int(right)) / 2 / dbu, (y0 + int(bottom) + y0 + int(top)) / 2 / dbu))
            continue
        if len({layer for layer, *_ in layers}) > 1:
            raise DefError(f"pin {name} has shapes on several layers")
        left, bottom, right, top = (int(value) for value in layers[0][1:])
        centre = ((x0 + (left + right) / 2) / dbu, (y0 + (bottom + top) / 2) / dbu)
        signals.append((name, layers[0][0], centre))
    return signals, supply_shapes


def edge_of(name, centre, die):
    x, y = centre
    distances = {"West": x - die[0], "East": die[2] - x, "South": y - die[1], "North": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE:
        raise DefError(f"pin {name} stands {distances[edge]:.3f} um inside the {edge.lower()} edge")
    return edge


def bus_names(names):
    """Join bus bits into name[high:low] and list the rest by name."""
    buses = defaultdict(list)
    single = []
    for name in names:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        else:
            single.append(name)
    parts = []
    for base, bits in buses.items():
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"``{base}[{bits[-1]}:{bits[0]}]``")
        else:
            parts.append(f"``{base}`` ({len(bits)} bits)")
    parts.extend(f"``{name}``" for name in single)
    return sorted(parts)


def pin_rows(signals, die):
    groups = defaultdict(list)
    for name, layer, centre in signals:
        prefix, title = interface_of(name)
        if prefix is None:
            raise DefError(f"pin {name} belongs to no interface")
        edge = edge_of(name, centre, die)
        along = centre[0] - die[0] if edge in ("North", "South") else centre[1] - die[1]
        groups[edge, title, layer].append((along, name))
    rows = []
    for (edge, title, layer), pins in groups.items():
        pins.sort()
        positions = [along for along, _ in pins]
        spacing = min((b - a for a, b in zip(positions, positions[1:])), default=None)
        rows.append((EDGES.index(edge), positions[0], [
            edge, title, ", ".join(bus_names(name for _, name in pins)), layer, str(len(pins)),
            f"{positions[0]:.2f}", f"{positions[-1]:.2f}", "" if spacing is None else f"{spacing:.3f}"]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows]


def read_straps(statements, layer, dbu):
    """Return the straps of each power and ground net on one layer, as (centre, width, start, end, vertical)."""
    straps = defaultdict(list)
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not name:
            raise DefError(f"unreadable special net statement: {statement[:80]}")
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for wire in re.finditer(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\w+)\s+(\d+)(.*?)(?=\bNEW\b|;|$)", statement):
            if wire.group(1) != layer:
                continue
            points = []
            for x, y in POINT.findall(wire.group(3)):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            width = int(wire.group(2)) / dbu
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    straps[name.group(1)].append((x1 / dbu, width, min(y1, y2) / dbu, max(y1, y2) / dbu, True))
                elif y1 == y2:
                    straps[name.group(1)].append((y1 / dbu, width, min(x1, x2) / dbu, max(x1, x2) / dbu, False))
                else:
                    raise DefError(f"{name.group(1)} has a diagonal wire on {layer}")
    return straps


def supply_rows(straps, shapes, layer, die):
    if not straps:
        raise DefError(f"no power or ground strap on {layer}")
    rows = []
    for net in sorted(straps):
        found = sorted(set(straps[net]))
        if len({(width, vertical) for _, width, _, _, vertical in found}) != 1:
            raise DefError(f"{net} straps on {layer} differ in width or direction")
        width, vertical = found[0][1], found[0][4]
        origin = die[0] if vertical else die[1]
        centres = [centre - origin for centre, *_ in found]
        gaps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(gaps) > 1:
            raise DefError(f"{net} straps on {layer} are not evenly spaced: {sorted(gaps)}")
        pin_centres = {round((x if vertical else y) - origin, 3) for x, y in shapes.get((net, layer), [])}
        missing = [centre for centre in centres if round(centre, 3) not in pin_centres]
        if missing:
            raise DefError(f"{net} strap at {missing[0]:.3f} um on {layer} is not a pin shape")
        rows.append([net, layer, "north-south" if vertical else "east-west", str(len(found)),
                     f"{width:.3f}", f"{gaps.pop():.3f}" if gaps else "", f"{centres[0]:.3f}",
                     f"{min(start for _, _, start, _, _ in found):.3f} to "
                     f"{max(end for _, _, _, end, _ in found):.3f}"])
    return rows


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--supply-layer", default="M9")
    arguments = parser.parse_args()

    try:
        header, statements = read_sections(arguments.def_file, ["PINS", "SPECIALNETS"])
        dbu = header["dbu"]
        xs = [x for x, _ in header["die"]]
        ys = [y for _, y in header["die"]]
        die = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
        signals, shapes = read_pins(statements["PINS"], dbu)
        pins = pin_rows(signals, die)
        straps = read_straps(statements["SPECIALNETS"], arguments.supply_layer, dbu)
        supply = supply_rows(straps, shapes, arguments.supply_layer, die)
    except (DefError, OSError, ValueError) as error:
        print(f"pin_table: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    print(rst_table(["Edge", "Interface", "Ports", "Layer", "Pins", "From (um)", "To (um)", "Least pitch (um)"],
                    pins))
    print()
    print(rst_table(["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First centre (um)",
                     "Span (um)"], supply))
    return 0


if __name__ == "__main__":
    sys.exit(main())
