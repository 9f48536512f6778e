#!/usr/bin/env python3
"""Least margin to the partition port budgets, per mode, corner and placement.

usage: budget_margins.py OUT.rst RUN_NAME MODE_CORNER/boundary.tsv...

Reads the boundary.tsv that scripts/check_flat_timing.tcl writes in each flat timing session
(build/checks/flat/MODE_CORNER/) and writes the RST list-table of the integration notes, Partition
budgets: for each session and each partition instance the least margin and the port that sets it.
An input's margin is its budget less its arrival from the mean clock arrival at the partition's
registers; an output's is the time left outside less its budget.

It fails (exit 1) on a missing or empty file, a header other than the one the check writes, a line
it cannot parse, a row whose result disagrees with its own figures, a port over budget, and an
instance without a clocked port in a session. Unclocked ports are counted and printed.
"""
import math
import os
import sys

HEADER = ["instance", "port", "direction", "arrival_from_clock_pin_ns", "arrival_from_mean_ns",
          "left_outside_ns", "budget_ns", "setup_slack_ns", "hold_slack_ns", "result"]
INSTANCES = ["u_finder0", "u_finder1", "u_finder2", "u_finder3"]
LABELS = {"u_finder0": "``u_finder0`` (west)", "u_finder1": "``u_finder1``",
          "u_finder2": "``u_finder2``", "u_finder3": "``u_finder3`` (east)"}
MODES = ["func", "bypass", "scan"]
CORNERS = ["slow", "fast"]
# figures are printed to 1 ps and budgets to 0.1 ns; a result at the edge may round either way
ROUNDING = 0.0005


def fail(text):
    print(f"FAIL  budget margins: {text}")
    sys.exit(1)


def session_of(path):
    name = os.path.basename(os.path.dirname(os.path.abspath(path)))
    parts = name.split("_")
    if len(parts) != 2 or parts[0] not in MODES or parts[1] not in CORNERS:
        fail(f"{path}: folder {name} is not MODE_CORNER")
    return parts[0], parts[1]


def read(path):
    """least margin per instance: {instance: (margin, port)}, and the count of unclocked ports"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    if lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not the flat timing check's")
    least = {}
    unclocked = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        instance, port, direction = fields[0], fields[1], fields[2]
        result = fields[9]
        if instance not in INSTANCES or direction not in ("input", "output") or not port:
            fail(f"{path}:{number}: unparsed line: {line}")
        if result == "unclocked":
            if any(field != "-" for field in fields[3:9]):
                fail(f"{path}:{number}: an unclocked port with figures: {line}")
            unclocked += 1
            continue
        if result not in ("met", "over budget"):
            fail(f"{path}:{number}: unknown result {result!r}")
        try:
            figures = [float(fields[index]) for index in (3, 4, 6, 7, 8)]
            left = None if fields[5] == "-" else float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unparsed figure: {line}")
        if not all(math.isfinite(figure) for figure in figures + ([] if left is None else [left])):
            fail(f"{path}:{number}: a figure that is not finite: {line}")
        from_mean, budget = figures[1], figures[2]
        if direction == "input":
            if left is not None:
                fail(f"{path}:{number}: an input with time left outside: {line}")
            margin = budget - from_mean
        else:
            if left is None:
                fail(f"{path}:{number}: an output without time left outside: {line}")
            margin = left - budget
        if (result == "met" and margin < -ROUNDING) or (result == "over budget" and margin > ROUNDING):
            fail(f"{path}:{number}: result {result!r} against a margin of {margin:+.3f} ns")
        if result == "over budget":
            fail(f"{path}:{number}: {instance} {port} over budget by {-margin:.3f} ns")
        if instance not in least or margin < least[instance][0]:
            least[instance] = (margin, port)
    for instance in INSTANCES:
        if instance not in least:
            fail(f"{path}: no clocked port of {instance}")
    return least, unclocked


def main():
    if len(sys.argv) < 4:
        fail("usage: budget_margins.py OUT.rst RUN_NAME MODE_CORNER/boundary.tsv...")
    out, run = sys.argv[1], sys.argv[2]
    tables = {}
    for path in sys.argv[3:]:
        session = session_of(path)
        if session in tables:
            fail(f"{path}: session {session[0]}_{session[1]} given twice")
        tables[session] = read(path)
    missing = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in tables]
    if missing:
        fail(f"no boundary.tsv for {', '.join(missing)}")

    rows = [f".. table written by scripts/budget_margins.py from the flat timing sessions of {run}",
            "", ".. list-table::", "   :header-rows: 1", "",
            "   * - mode, corner"]
    rows += [f"     - {LABELS[instance]}" for instance in INSTANCES]
    overall = None
    for mode in MODES:
        for corner in CORNERS:
            least, _ = tables[(mode, corner)]
            rows.append(f"   * - {mode}, {corner}")
            for instance in INSTANCES:
                margin, port = least[instance]
                rows.append(f"     - {margin:+.3f} (``{port}``)")
                if overall is None or margin < overall[0]:
                    overall = (margin, mode, corner, instance, port)
    with open(out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for mode in MODES:
        for corner in CORNERS:
            least, unclocked = tables[(mode, corner)]
            text = ", ".join(f"{instance} {least[instance][0]:+.3f} ({least[instance][1]})" for instance in INSTANCES)
            print(f"      {mode}_{corner}: {text}; {unclocked} unclocked ports")
    margin, mode, corner, instance, port = overall
    print(f"PASS  budget margins: 6 sessions, least {margin:+.3f} ns ({mode}, {corner}, {instance} {port}); table in {out}")


if __name__ == "__main__":
    main()
