# usage: abstract_lef.py RAW_LEF FACTS TECH_LEF OUT_LEF SUMMARY --supplies VDD VSS ...
import argparse
import re
import sys

import klayout.db as db


def tech_spacing(tech_lef):
    spacing = {}
    layer = kind = None
    table = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and not line[0].isspace():
            layer, kind, table = words[1], None, False
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and kind == "ROUTING" and layer not in spacing:
            if words[0] == "SPACINGTABLE":
                table = True
            elif words[0] == "SPACING" and not table:
                spacing[layer] = float(words[1])
            elif table and words[0] == "WIDTH":
                spacing[layer] = max(float(value) for value in words[2:] if value != ";")
    return spacing


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    units = int(float(re.search(r"DATABASE\s+MICRONS\s+(\S+)", text).group(1)))
    size = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()]
    pins = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = found.group(2)
        # the antenna lines keep their indent under ANTENNAMODEL
        head = [line.rstrip() for line in body.split("PORT")[0].splitlines() if line.strip()]
        margin = min((len(line) - len(line.lstrip()) for line in head), default=0)
        attributes = [line[margin:] for line in head]
        shapes = []
        for port in re.finditer(r"PORT\n(.*?)\n\s*END\n", body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                elif words:
                    sys.exit(f"FAIL  pin {found.group(1)}: unexpected '{line.strip()}' in {path}")
        use = next((line.split()[1] for line in attributes if line.startswith("USE ")), "SIGNAL")
        direction = next((line.split()[1] for line in attributes if line.startswith("DIRECTION ")), "")
        antenna = {line.split()[0] for line in attributes if line.lstrip().startswith("ANTENNA")}
        pins.append({"name": found.group(1), "attributes": attributes, "use": use, "direction": direction,
                     "antenna": antenna, "shapes": shapes})
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    return macro, units, size, pins, layers


def box(rect, units):
    return db.Box(*(round(value * units) for value in rect))


def rect_text(shape, units):
    return " ".join(f"{value / units:g}" for value in (shape.left, shape.bottom, shape.right, shape.top))


def bus_ranges(names):
    buses = {}
    single = []
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            single.append(name)
    words = [f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
             for bus, bits in sorted(buses.items())]
    return ", ".join(words + sorted(single))


parser = argparse.ArgumentParser()
parser.add_argument("raw_lef")
parser.add_argument("facts")
parser.add_argument("tech_lef")
parser.add_argument("out_lef")
parser.add_argument("summary")
parser.add_argument("--supplies", nargs="+", required=True)
arguments = parser.parse_args()

facts = {}
keepouts = []
for line in open(arguments.facts):
    words = line.split()
    if words[0] == "keepout":
        keepouts.append((words[1], [float(value) for value in words[2:6]], [float(value) for value in words[6:10]]))
    else:
        facts.setdefault(words[0], []).append(words[1:])
macro, units, size, pins, obstruction_layers = read_lef(arguments.raw_lef)
spacing = tech_spacing(arguments.tech_lef)
die = [float(value) for value in facts["die"][0]]
width, height = die[2] - die[0], die[3] - die[1]
failures = []

# checks of what the database and the raw abstract must agree on
if macro != facts["block"][0][0]:
    failures.append(f"macro {macro} is not the block {facts['block'][0][0]}")
if abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
    failures.append(f"SIZE {size[0]} BY {size[1]} differs from the die {width} x {height}")
if len(pins) != int(facts["ports"][0][0]):
    failures.append(f"{len(pins)} pins for {facts['ports'][0][0]} ports")
supplies = {entry[0]: entry[1] for entry in facts.get("supply", [])}
for name in arguments.supplies:
    pin = next((pin for pin in pins if pin["name"] == name), None)
    if name not in supplies or pin is None or pin["use"] != supplies[name] or not pin["shapes"]:
        failures.append(f"supply {name} missing or without shapes")
if not obstruction_layers:
    failures.append("no obstructions")

# pins leave the keep-out, and every obstruction layer is cut back around the pins by its spacing
keepout_region = db.Region()
for _, _, ring in keepouts:
    keepout_region.insert(box(ring, units))
for pin in pins:
    clipped = []
    for layer, rect in pin["shapes"]:
        grow = round(spacing.get(layer, 0.0) * units)
        pieces = db.Region(box(rect, units)) - keepout_region.sized(grow)
        clipped += [(layer, piece) for piece in pieces.each()]
    if pin["shapes"] and not clipped:
        failures.append(f"pin {pin['name']} lies wholly in a keep-out")
    pin["boxes"] = [(layer, piece.bbox()) for layer, piece in clipped]
obstructions = {}
die_box = box(die, units)
for layer in obstruction_layers:
    grow = round(spacing.get(layer, 0.0) * units)
    openings = db.Region([shape.enlarged(grow, grow) for pin in pins for named, shape in pin["boxes"] if named == layer])
    region = (db.Region(die_box) - openings + keepout_region) & db.Region(die_box)
    rectangles = []
    for polygon in region.merged().each():
        rectangles += [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple)]
    for piece in rectangles:
        if not db.Polygon(piece).is_box():
            failures.append(f"obstruction on {layer} is not a rectangle")
    obstructions[layer] = rectangles
    if keepouts and not (keepout_region - region).is_empty():
        failures.append(f"keep-out not obstructed on {layer}")

# the abstract
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {units} ;",
    "END UNITS",
    "",
    f"MACRO {macro}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {macro} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {size[0]:g} BY {size[1]:g} ;",
]
for pin in pins:
    lines.append(f"  PIN {pin['name']}")
    lines += [f"    {line}" for line in pin["attributes"]]
    lines.append("    PORT")
    for layer in dict.fromkeys(layer for layer, _ in pin["boxes"]):
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        RECT {rect_text(shape, units)} ;" for named, shape in pin["boxes"] if named == layer]
    lines.append("    END")
    lines.append(f"  END {pin['name']}")
lines.append("  OBS")
for instance, outline, ring in keepouts:
    lines.append(f"    # keep-out of {instance}: ({ring[0]:g}, {ring[1]:g}) to ({ring[2]:g}, {ring[3]:g}), obstructed on every layer")
for layer, rectangles in obstructions.items():
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      RECT {rect_text(shape, units)} ;" for shape in rectangles]
lines += ["  END", f"END {macro}", "", "END LIBRARY"]
with open(arguments.out_lef, "w") as out:
    out.write("\n".join(lines) + "\n")


# summary
def edge_of(pin):
    edges = set()
    for _, shape in pin["boxes"]:
        if shape.left <= die_box.left:
            edges.add("west")
        if shape.right >= die_box.right:
            edges.add("east")
        if shape.bottom <= die_box.bottom:
            edges.add("south")
        if shape.top >= die_box.top:
            edges.add("north")
    return "+".join(sorted(edges)) or "inside"


report = [f"LEF abstract {arguments.out_lef}", f"macro {macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins", ""]
report.append("signal pins\nedge\tlayer\tpins\tnames")
groups = {}
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    layers = "+".join(sorted({layer for layer, _ in pin["boxes"]}))
    edge = edge_of(pin)
    if edge == "inside":
        failures.append(f"pin {pin['name']} is on no edge")
    groups.setdefault((edge, layers), []).append(pin["name"])
for (edge, layers), names in sorted(groups.items()):
    report.append(f"{edge}\t{layers}\t{len(names)}\t{bus_ranges(names)}")
report.append("")

# antenna values, written by scripts/antenna_lef.py
signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
for pin in signals:
    if "ANTENNAPARTIALMETALAREA" not in pin["antenna"]:
        failures.append(f"pin {pin['name']} has no antenna values")
    elif pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in pin["antenna"]:
        failures.append(f"output {pin['name']} has no ANTENNADIFFAREA")
gated = [pin for pin in signals if "ANTENNAGATEAREA" in pin["antenna"]]
report.append(f"antenna values: {len(gated)} pins with ANTENNAGATEAREA, "
              f"{sum(1 for pin in signals if 'ANTENNADIFFAREA' in pin['antenna'])} with ANTENNADIFFAREA, "
              f"{sum(1 for pin in signals if pin['direction'] == 'INPUT' and pin not in gated)} inputs without a gate")
report.append("")
report.append("supply pins\nname\tuse\tlayer\tshapes\tedges")
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        layers = "+".join(sorted({layer for layer, _ in pin["boxes"]}))
        report.append(f"{pin['name']}\t{pin['use']}\t{layers}\t{len(pin['boxes'])}\t{edge_of(pin)}")
report.append("")
report.append("obstructions\nlayer\trectangles\tcovered_pct\topening_um")
for layer, rectangles in obstructions.items():
    area = sum(shape.area() for shape in rectangles) / die_box.area() * 100
    report.append(f"{layer}\t{len(rectangles)}\t{area:.2f}\t{spacing.get(layer, 0.0):g}")
for instance, outline, ring in keepouts:
    report.append("")
    report.append(f"keep-out of {instance}, outline ({outline[0]:g}, {outline[1]:g}) to ({outline[2]:g}, {outline[3]:g}), "
                  f"ring ({ring[0]:g}, {ring[1]:g}) to ({ring[2]:g}, {ring[3]:g}): obstructed on "
                  f"{', '.join(obstructions)}, and no pin shape in it")
report.append("")
report.append("FAIL  " + "; ".join(failures) if failures else "PASS  lef abstract")
with open(arguments.summary, "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if failures else 0)
