# usage: antenna_lef.py RAW_LEF FACTS OUT_LEF SUMMARY [--lef MACRO_LEF ...] [--stand-in MASTER ...] [--placed]
# FACTS is written by scripts/antenna_lef.tcl from the database that RAW_LEF was written for.
import argparse
import os
import re
import sys

import klayout.db as db

SUPPLY = ("POWER", "GROUND")


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def read_masters(path):
    """{master: {"class": CLASS, "pins": {pin: {"gate": um2 or None, "diff": um2 or None}}}}"""
    masters = {}
    text = open(path).read()
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([^;]*);", macro.group(2), re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
            # OpenROAD takes the largest entry of the default model (OXIDE1) as the pin's gate area,
            # and the largest ANTENNADIFFAREA as its diffusion
            model = "OXIDE1"
            gates, diffs, other = [], [], False
            for line in re.split(r"^\s*PORT\b", pin.group(2), flags=re.M)[0].splitlines():
                words = line.split()
                if words[:1] == ["ANTENNAMODEL"]:
                    model = words[1]
                elif words[:1] == ["ANTENNAGATEAREA"] and model == "OXIDE1":
                    gates.append(float(words[1]))
                elif words[:1] == ["ANTENNADIFFAREA"]:
                    diffs.append(float(words[1]))
                other |= words[:1] != [] and words[0].startswith("ANTENNA")
            pins[pin.group(1)] = {"gate": max(gates) if gates else None, "diff": max(diffs) if diffs else None,
                                  "annotated": other}
        masters[macro.group(1)] = {"class": kind.group(1).split() if kind else [], "pins": pins}
    return masters


def same_values(first, second):
    """odb writes six significant digits, so the database's values are compared within that"""
    def close(a, b):
        return a is None and b is None or a is not None and b is not None and abs(a - b) <= 1e-5 * max(1.0, abs(a))
    return first.keys() == second.keys() and all(
        close(first[pin]["gate"], second[pin]["gate"]) and close(first[pin]["diff"], second[pin]["diff"]) for pin in first)


def names(items, limit=8):
    items = list(items)
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


parser = argparse.ArgumentParser()
parser.add_argument("raw_lef")
parser.add_argument("facts")
parser.add_argument("out_lef")
parser.add_argument("summary")
parser.add_argument("--lef", nargs="+", default=[], help="LEF whose masters' values stand for the database's")
parser.add_argument("--stand-in", nargs="+", default=[], dest="stand_in", help="masters whose values are stand-ins")
parser.add_argument("--placed", action="store_true", help="take a database without routes")
arguments = parser.parse_args()
failures = []
notes = []

# facts of the database
block = units = None
layers = {}
lib_paths = []
ports = {}
for line in open(arguments.facts):
    words = line.split()
    if not words:
        continue
    key = words[0]
    if key == "block":
        block = words[1]
    elif key == "units":
        units = int(words[1])
    elif key == "layer":
        layers[words[1]] = words[2]
    elif key == "lib":
        lib_paths.append(words[1])
    elif key == "pin":
        ports[words[1]] = {"direction": words[2], "net": words[3], "terms": [], "shapes": {}, "joined": [],
                           "special": False, "wired": False}
    elif key == "term":
        ports[words[1]]["terms"].append(words[2:6])
    elif key == "shape":
        ports[words[1]]["shapes"].setdefault(words[2], db.Region()).insert(db.Box(*map(int, words[3:7])))
    elif key == "port":
        ports[words[1]]["joined"].append(words[2])
    elif key == "special":
        ports[words[1]]["special"] = True
    elif key == "wire":
        ports[words[1]]["wired"] = words[2] == "1"
if block is None or units is None or not layers or not lib_paths:
    sys.exit(f"FAIL  antenna values: {arguments.facts} is incomplete")

# masters as the database holds them, and those given by LEF
masters = {}
for path in lib_paths:
    masters.update(read_masters(path))
for path in arguments.lef:
    for name, given in read_masters(path).items():
        held = masters.get(name)
        if held is None:
            continue
        held_values = {pin: values for pin, values in held["pins"].items() if values["gate"] or values["diff"]}
        given_values = {pin: values for pin, values in given["pins"].items() if values["gate"] or values["diff"]}
        if held_values and not same_values(held_values, given_values):
            failures.append(f"the database's {name} has other antenna values than {path}")
        elif not held_values:
            notes.append(f"the database's {name} has no antenna values; they are taken from {path}")
        masters[name] = given
for name in arguments.stand_in:
    if name not in masters:
        failures.append(f"stand-in {name} is no master of the database")

# the raw abstract's pins
text = open(arguments.raw_lef).read()
macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
if not macro or macro.group(1) != block:
    sys.exit(f"FAIL  antenna values: {arguments.raw_lef} is not an abstract of {block}")
lef_pins = {}
for found in re.finditer(r"^(\s*)PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
    body = found.group(3)
    direction = re.search(r"^\s*DIRECTION\s+(\S+)", body, re.M)
    use = re.search(r"^\s*USE\s+(\S+)", body, re.M)
    port = re.search(r"^([ \t]*)PORT\b", body, re.M)
    lef_pins[found.group(2)] = {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "port": found.start(3) + port.start() if port else None,
        "indent": port.group(1) if port else "    ",
        "annotated": "ANTENNA" in body,
        "layers": re.findall(r"^\s*LAYER\s+(\S+)\s*;", body[port.start():] if port else "", re.M),
    }
signal_pins = [name for name, pin in lef_pins.items() if pin["use"] not in SUPPLY]
for name in signal_pins:
    if name not in ports:
        failures.append(f"PIN {name} has no port in the database")
for name in ports:
    if name not in lef_pins:
        failures.append(f"port {name} has no PIN in {arguments.raw_lef}")


# values of each pin
def load_values(pin, terms):
    gate = diode = driver = 0.0
    gates, stand_ins = 0, []
    for instance, master, mterm, direction in terms:
        values = masters.get(master, {}).get("pins", {}).get(mterm)
        if values is None:
            failures.append(f"{pin}: {instance}/{mterm} of {master} is in no LEF of the database")
            continue
        antenna_cell = "ANTENNACELL" in masters[master]["class"]
        if master in arguments.stand_in:
            stand_ins.append(f"{instance}/{mterm}")
        if direction == "OUTPUT":
            if not values["diff"]:
                failures.append(f"{pin}: driver {instance}/{mterm} of {master} has no ANTENNADIFFAREA")
                continue
            driver += values["diff"]
        elif antenna_cell:
            if not values["diff"]:
                failures.append(f"{pin}: diode {instance}/{mterm} of {master} has no ANTENNADIFFAREA")
                continue
            diode += values["diff"]
        else:
            # an abstract's input that reaches no gate carries partial areas alone
            if not values["gate"] and values["annotated"] and "BLOCK" in masters[master]["class"]:
                gateless.append(f"{instance}/{mterm}")
                continue
            if not values["gate"]:
                failures.append(f"{pin}: load {instance}/{mterm} of {master} has no ANTENNAGATEAREA")
                continue
            gate += values["gate"]
            gates += 1
            diode += values["diff"] or 0.0
    return gate, gates, diode, driver, stand_ins


routing = [layer for layer, kind in layers.items() if kind == "ROUTING"]
cuts = [layer for layer, kind in layers.items() if kind == "CUT"]
rows = {}
unloaded, stand_in_pins, gateless = [], [], []
for name in signal_pins:
    port = ports.get(name)
    pin = lef_pins[name]
    if port is None:
        continue
    if port["net"] == "-":
        failures.append(f"{name}: the port has no net")
        continue
    if pin["port"] is None:
        failures.append(f"PIN {name} has no PORT")
        continue
    if pin["annotated"]:
        failures.append(f"PIN {name} already carries antenna values in {arguments.raw_lef}")
        continue
    if port["joined"]:
        failures.append(f"{name}: its net joins port {names(port['joined'])} inside the block")
    if port["special"]:
        failures.append(f"{name}: its net {port['net']} has special wiring, which is not read")
    if port["terms"] and not port["wired"] and not arguments.placed:
        failures.append(f"{name}: its net {port['net']} is not routed")
    gate, gates, diode, driver, stand_ins = load_values(name, port["terms"])
    if stand_ins:
        stand_in_pins.append(f"{name} ({names(stand_ins, 2)})")
    direction = pin["direction"]
    if direction != port["direction"]:
        failures.append(f"PIN {name} is {direction} in the LEF and {port['direction']} in the database")
    if direction == "OUTPUT" and not driver:
        failures.append(f"{name}: the output has no driver with a diffusion area inside")
    if direction == "INPUT" and not gates:
        unloaded.append(name)
    metal = {layer: port["shapes"][layer].merged().area() / units**2 for layer in routing if layer in port["shapes"]}
    cut = {layer: port["shapes"][layer].merged().area() / units**2 for layer in cuts if layer in port["shapes"]}
    own = pin["layers"][0] if pin["layers"] else None
    if not metal.get(own):
        failures.append(f"{name}: no metal on its own layer {own}")
        continue

    # in the order of the kit's SRAM abstracts
    indent = pin["indent"]
    lines = [f"{indent}ANTENNAPARTIALMETALAREA {number(area)} LAYER {layer} ;" for layer, area in metal.items()]
    lines += [f"{indent}ANTENNAPARTIALCUTAREA {number(area)} LAYER {layer} ;" for layer, area in cut.items()]
    if diode + driver:
        lines.append(f"{indent}ANTENNADIFFAREA {number(diode + driver)} LAYER {own} ;")
    if gate:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines.append(f"{indent}  ANTENNAGATEAREA {number(gate)} LAYER {own} ;")
    rows[name] = {"direction": direction, "layer": own, "gate": gate, "gates": gates, "diode": diode,
                  "driver": driver, "metal": metal, "cut": cut, "lines": lines}

# the annotated abstract
pieces, at = [], 0
for name in sorted(rows, key=lambda name: lef_pins[name]["port"]):
    start = lef_pins[name]["port"]
    pieces += [text[at:start], "\n".join(rows[name]["lines"]) + "\n"]
    at = start
pieces.append(text[at:])
if failures:
    if os.path.exists(arguments.out_lef):
        os.remove(arguments.out_lef)
else:
    with open(arguments.out_lef, "w") as out:
        out.write("".join(pieces))

# summary
inputs = [row for row in rows.values() if row["direction"] == "INPUT"]
outputs = [row for row in rows.values() if row["direction"] == "OUTPUT"]
head = [
    f"antenna values of {block}, from {arguments.facts}",
    f"signal pins annotated: {len(inputs)} inputs and {len(outputs)} outputs of {len(signal_pins)}",
    f"inputs with ANTENNAGATEAREA: {sum(1 for row in inputs if row['gate'])}, "
    f"{sum(row['gates'] for row in inputs)} gates in all",
    f"inputs with diodes (ANTENNADIFFAREA): {sum(1 for row in inputs if row['diode'])}",
    f"inputs that reach no gate, with metal alone: {len(unloaded)}" + (f" ({names(unloaded)})" if unloaded else ""),
    f"outputs with ANTENNADIFFAREA: {sum(1 for row in outputs if row['driver'])}",
]
if gateless:
    head.append(f"block inputs on these nets that reach no gate inside their block: {names(gateless)}")
if stand_in_pins:
    head.append(f"pins whose gate area holds stand-in values of {', '.join(arguments.stand_in)}: {names(stand_in_pins)}")
if arguments.placed:
    head.append("the database was taken without routes, so the partial areas may hold only the pin shapes")
head += [f"note  {note}" for note in notes]
table = ["pin\tdirection\tlayer\tgate_um2\tgates\tdiode_um2\tdriver_um2\tmetal_um2"]
for name, row in rows.items():
    metal = " ".join(f"{layer}={number(area)}" for layer, area in row["metal"].items())
    table.append(f"{name}\t{row['direction']}\t{row['layer']}\t{number(row['gate'])}\t{row['gates']}\t"
                 f"{number(row['diode'])}\t{number(row['driver'])}\t{metal}")
tail = [f"  error {failure}" for failure in failures[:40]]
if len(failures) > 40:
    tail.append(f"  and {len(failures) - 40} more errors")
tail.append(f"FAIL  antenna values of {block}: {len(failures)} errors, no LEF written" if failures
            else f"PASS  antenna values of {block}: {len(rows)} pins annotated in {arguments.out_lef}")
with open(arguments.summary, "w") as out:
    out.write("\n".join(head + [""] + table + [""] + tail) + "\n")
print("\n".join(head + [f"pin table in {arguments.summary}"] + tail))
sys.exit(1 if failures else 0)
