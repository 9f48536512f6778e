# usage: gds_contents.py GDS TOP LAYER_MAP OUT [--cell NAME=COUNT ...] [--pll NAME LEF]
import argparse
import re
import sys

import klayout.db as db


def layer_names(map_file):
    names = {}
    with open(map_file) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
                continue
            name, kinds, number, datatype = fields
            kind = kinds.split(",")
            label = name if kind == ["ALL"] else f"{name}.{'drawing' if 'NET' in kind else kind[0].lower()}"
            names.setdefault((int(number), int(datatype)), label)
    return names


def lef_size(lef, macro):
    text = open(lef).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"FAIL  no SIZE of {macro} in {lef}")
    return float(found.group(1)), float(found.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("layer_map")
parser.add_argument("out")
parser.add_argument("--cell", action="append", default=[], help="NAME=COUNT, placements expected in the hierarchy")
parser.add_argument("--pll", nargs=2, metavar=("NAME", "LEF"))
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
names = layer_names(arguments.layer_map)
um = layout.dbu
lines = []
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    failures.append(f"top cells {tops}, expected {arguments.top} alone")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"FAIL  {arguments.gds} holds no cell {arguments.top}")
box = top.dbbox()
lines.append(f"GDS {arguments.gds}")
lines.append(f"top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
             f"lower left ({box.left:.3f}, {box.bottom:.3f}), {layout.cells()} cells in the library")

# placements over the whole hierarchy, counted top down
counts = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    above = counts.get(index, 0)
    if above:
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + above * instance.size()

# expected cells
lines.append("")
lines.append("cell\tplacements\texpected\tsize_um\tshapes\tresult")
for spec in arguments.cell:
    name, expected = spec.split("=")
    cell = layout.cell(name)
    count = counts.get(cell.cell_index(), 0) if cell else 0
    if cell is None:
        lines.append(f"{name}\t0\t{expected}\t-\t-\tmissing")
        failures.append(f"no cell {name}")
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    size = "empty" if cell.bbox().empty() else f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f}"
    ok = count == int(expected)
    if not ok:
        failures.append(f"{name} placed {count} times, expected {expected}")
    if shapes == 0 and cell.child_cells() == 0 and (arguments.pll is None or name != arguments.pll[0]):
        ok = False
        failures.append(f"{name} holds no layout")
    lines.append(f"{name}\t{count}\t{expected}\t{size}\t{shapes}\t{'ok' if ok else 'wrong'}")

# the pll stand-in
if arguments.pll:
    name, lef = arguments.pll
    width, height = lef_size(lef, name)
    cell = layout.cell(name)
    placements = [instance.trans for instance in top.each_inst() if instance.cell.name == name]
    lines.append("")
    lines.append(f"PLL {name}")
    if cell is None or not placements:
        failures.append(f"no placement of {name} in {arguments.top}")
    else:
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        lines.append(f"The cell {name} is present with {shapes} shapes and {cell.child_cells()} subcells. "
                     f"It stands in for the PLL's own layout, which must be merged at integration.")
        for trans in placements:
            outline = db.Box(0, 0, round(width / um), round(height / um)).transformed(trans)
            lines.append(f"placement {trans.to_s()} (dbu), outline from {lef}: {width:.3f} x {height:.3f} um, "
                         f"({outline.left * um:.3f}, {outline.bottom * um:.3f}) to "
                         f"({outline.right * um:.3f}, {outline.top * um:.3f})")
            # what the block draws over the outline, and what only reaches its edge
            inside = {}
            edge = {}
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                key = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
                for counter, start in ((inside, top.begin_shapes_rec_overlapping), (edge, top.begin_shapes_rec_touching)):
                    shapes = start(index, outline)
                    while not shapes.at_end():
                        counter[key] = counter.get(key, 0) + 1
                        shapes.next()
            for key in inside:
                edge[key] -= inside[key]
            for label, counter in (("over the outline", inside), ("ending on its edge", edge)):
                found = ", ".join(f"{key} {count}" for key, count in sorted(counter.items()) if count)
                lines.append(f"shapes of {arguments.top} {label}: {found or 'none'}")

lines.append("")
if failures:
    lines.append("FAIL  " + "; ".join(failures))
else:
    lines.append("PASS  gds contents")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
