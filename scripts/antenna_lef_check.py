# usage: openroad -python -no_init -threads 1 -exit scripts/antenna_lef_check.py LEF SCRATCH \
#   --read TECH_LEF [CELL_LEF ...] [--show PIN ...]
# Reads the LEFs into a fresh database and compares the antenna values that odb stored for each
# signal pin of LEF's macro with the values written in that file. OpenROAD's Tcl has no binding
# for these lists, so this runs in its Python.
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("scratch")
parser.add_argument("--read", nargs="+", required=True)
parser.add_argument("--show", nargs="+", default=[])
arguments = parser.parse_args()
lef, shown = arguments.lef, arguments.show
failures = []


def written(text):
    """{pin: {keyword: [(value, layer), ...]}} for the antenna lines of each signal pin"""
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        head = re.split(r"^\s*PORT\b", found.group(2), flags=re.M)[0]
        if re.search(r"^\s*USE\s+(POWER|GROUND)", head, re.M):
            continue
        values = {}
        for keyword, value, layer in re.findall(r"^\s*(ANTENNA\w+)\s+(\S+)\s+LAYER\s+(\S+)\s*;", head, re.M):
            values.setdefault(keyword, []).append((float(value), layer))
        pins[found.group(1)] = values
    return pins


def same(first, second, tolerance=1e-6):
    return len(first) == len(second) and all(abs(a - b) <= tolerance * max(1.0, abs(a)) and layer_a == layer_b
                                             for (a, layer_a), (b, layer_b) in zip(first, second))


text = open(lef).read()
macro_name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
expected = written(text)

database = odb.dbDatabase.create()
for path in arguments.read + [lef]:
    odb.read_lef(database, path)
master = database.findMaster(macro_name)
if master is None:
    print(f"FAIL  antenna read-back: no macro {macro_name} read from {lef}")
    sys.exit(1)

# Partial areas have no getter, so the macro is written out again by odb and read back as text.
# odb writes six significant digits, hence the wider tolerance there.
library = master.getLib()
copy = f"{arguments.scratch}/{macro_name}_readback.lef"
odb.write_macro_lef(library, copy)
stored = written(open(copy).read())

rows = []
for name, values in expected.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        failures.append(f"{name}: no pin in odb")
        continue
    gate = []
    if mterm.hasDefaultAntennaModel():
        gate = [(area, layer.getName()) for area, layer in mterm.getDefaultAntennaModel().getGateArea()]
    diff = [(area, layer.getName()) for area, layer in mterm.getDiffArea()]
    if not values:
        failures.append(f"{name}: no antenna value in {lef}")
    if not same(gate, values.get("ANTENNAGATEAREA", [])):
        failures.append(f"{name}: odb holds gate area {gate}, the LEF {values.get('ANTENNAGATEAREA', [])}")
    if not same(diff, values.get("ANTENNADIFFAREA", [])):
        failures.append(f"{name}: odb holds diffusion {diff}, the LEF {values.get('ANTENNADIFFAREA', [])}")
    for keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
        if not same(stored.get(name, {}).get(keyword, []), values.get(keyword, []), 1e-5):
            failures.append(f"{name}: odb writes {keyword} {stored.get(name, {}).get(keyword, [])}")
    if name in shown:
        metal = stored.get(name, {}).get("ANTENNAPARTIALMETALAREA", [])
        rows.append(f"{name}\t{mterm.getIoType()}\t{mterm.hasDefaultAntennaModel()}\t"
                    f"{' '.join(f'{area:g}@{layer}' for area, layer in gate) or '-'}\t"
                    f"{' '.join(f'{area:g}@{layer}' for area, layer in diff) or '-'}\t"
                    f"{' '.join(f'{area:g}@{layer}' for area, layer in metal) or '-'}")
for name in shown:
    if name not in expected:
        failures.append(f"{name}: no signal pin of {macro_name}")

if rows:
    print("pin\tdirection\tdefault model\tgate area (um2@layer)\tdiffusion (um2@layer)\tpartial metal (um2@layer)")
    print("\n".join(rows))
for failure in failures[:20]:
    print(f"  error {failure}")
if failures:
    print(f"FAIL  antenna read-back of {macro_name}: {len(failures)} errors")
    sys.exit(1)
print(f"PASS  antenna read-back of {macro_name}: {len(expected)} signal pins hold in odb what {lef} gives")
