#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck (scripts/check_antenna_strict.sh).

usage: antenna_strict.py REPORT.lyrdb KLAYOUT.log [--tolerance 220] [--points GATES.txt]

The deck writes one item for each gate over a rule, with the net's ratios as values. An item of
rule Ant.b (cumulative metal over gate area, no diode, limit 200) stands when its ratio is at most
the tolerance: 'signoff help closing' (section ihp-sg13g2) lets a ratio up to 220 stand on this
deck. Every other item fails: Ant.b above the tolerance, and any item of Ant.a, Ant.c to Ant.i.

The report is judged only if the deck ran to its last rule (Ant.i in the log), the report names
its top cell and holds the deck's categories. An item that cannot be read (no category, no gate
polygon, no ratio for its rule) fails the check.

Exit status: 0 pass, 1 fail.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_RATIO = {
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def ratio_name(rule):
    """The value that an item of this rule is judged on, or None for rules without a ratio."""
    m = re.fullmatch(r"Ant\.([bedf])_(\w+)", rule)
    if not m:
        return None
    table = METAL_RATIO if m.group(1) in "be" else VIA_RATIO
    if m.group(2) not in table:
        raise ValueError(f"unknown layer in rule {rule}")
    return table[m.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--tolerance", type=float, default=220.0)
    parser.add_argument("--points", help="write the gates over the bar here, one 'cell x y' a line")
    args = parser.parse_args()

    problems = []
    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        print(f"FAIL  antenna: no deck log ({error})")
        return 1
    if "Executing rule Ant.i" not in log:
        problems.append("the deck's log does not reach its last rule (Ant.i)")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL  antenna: no readable report ({error})")
        return 1
    top = root.findtext("top-cell")
    names = {c.findtext("name") for c in root.iter("category")}
    if not top:
        problems.append("the report names no top cell")
    if not {"Ant.a", "Ant.b_Metal2", "Ant.i"} <= names:
        problems.append("the report lacks the deck's categories")

    tolerated = []
    failed = []
    for number, item in enumerate(root.iter("item")):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            m = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if m:
                values[m.group(1)] = float(m.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        if not rule or polygon is None:
            problems.append(f"item {number} has no rule or no gate polygon")
            continue
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
        if not points:
            problems.append(f"item {number} has a polygon that cannot be read: {polygon}")
            continue
        x = sum(float(p[0]) for p in points) / len(points)
        y = sum(float(p[1]) for p in points) / len(points)
        try:
            name = ratio_name(rule)
        except ValueError as error:
            problems.append(f"item {number}: {error}")
            continue
        if name is not None and name not in values:
            problems.append(f"item {number} ({rule}) carries no {name}")
            continue
        ratio = values.get(name) if name else None
        row = (rule, cell, x, y, ratio)
        if rule.startswith("Ant.b_") and ratio <= args.tolerance:
            tolerated.append(row)
        else:
            failed.append(row)

    # one line a gate: its worst ratio and the rules that it breaks
    gates = {}
    for verdict, rows in (("over ", failed), ("stand", tolerated)):
        for rule, cell, x, y, ratio in rows:
            gate = gates.setdefault((cell, round(x, 2), round(y, 2)), {"verdict": "stand", "ratio": None, "rules": []})
            if verdict == "over ":
                gate["verdict"] = "over "
            if ratio is not None and (gate["ratio"] is None or ratio > gate["ratio"]):
                gate["ratio"] = ratio
            gate["rules"].append(rule)
    over = sum(1 for gate in gates.values() if gate["verdict"] == "over ")
    print(f"antenna (stricter deck) on {top}: {len(failed) + len(tolerated)} items on {len(gates)} gates, "
          f"{over} gates over the bar, {len(gates) - over} of rule Ant.b at most {args.tolerance:g}")
    for (cell, x, y), gate in sorted(gates.items(), key=lambda kv: (kv[1]["verdict"] != "over ", kv[0][0],
                                                                 -(kv[1]["ratio"] or 0), kv[0][1], kv[0][2])):
        figure = f"ratio {gate['ratio']:.1f}" if gate["ratio"] is not None else "no ratio"
        rules = gate["rules"]
        span = rules[0] if len(rules) == 1 else f"{rules[0]} and {len(rules) - 1} more"
        print(f"  {gate['verdict']}  {figure:13s} gate at ({x:.2f}, {y:.2f}) in cell {cell}: {span}")
    if args.points:
        with open(args.points, "w", encoding="utf-8") as out:
            for (cell, x, y), gate in sorted(gates.items()):
                if gate["verdict"] == "over ":
                    out.write(f"{cell} {x:.2f} {y:.2f}\n")
    for problem in problems:
        print(f"  error {problem}")
    if problems or failed:
        print(f"FAIL  antenna {top}: {over} gates over the bar, {len(problems)} errors")
        return 1
    print(f"PASS  antenna {top}: no item over the bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
