# usage: compare.py MODEL.lib FLAT.tsv SDC OUT
import re
import sys

import liberty

model_path, flat_path, sdc_path, out_path = sys.argv[1:5]

# outputs are compared at the load that the constraints put on them, which the model leaves out
found = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", open(sdc_path).read(), re.M)
if not found:
    sys.exit(f"FAIL  no set_load on all_outputs in {sdc_path}")
load = float(found.group(1))

library = liberty.parse(model_path)
cell = library.find("cell")[0]
pins = liberty.pins(cell)
rows = [line.rstrip("\n").split("\t") for line in open(flat_path)]
header, rows = rows[0], rows[1:]
if not rows:
    sys.exit(f"FAIL  no flat figures in {flat_path}")
column = {name: index for index, name in enumerate(header)}

wanted = {
    "setup": ("setup_rising", "setup_falling"),
    "hold": ("hold_rising", "hold_falling"),
    "clock_to_output_max": ("rising_edge", "falling_edge"),
    "clock_to_output_min": ("rising_edge", "falling_edge"),
    "insertion_min": ("min_clock_tree_path",),
    "insertion_max": ("max_clock_tree_path",),
}

table = ["port\tcheck\tclock\tmodel_ns\tflat_ns\tmodel_minus_flat_ns\tflat_derated_ns\tbasis\tnote"]
missing = 0
for row in rows:
    port, check, clock = row[column["port"]], row[column["check"]], row[column["clock"]]
    flat, derated = float(row[column["flat_ns"]]), row[column["flat_derated_ns"]]
    basis = "estimate" if row[column["estimate"]] == "1" else "flat"
    clock_name, origin = clock.split(" at ", 1)
    note = ""
    model = None
    if port not in pins:
        note = "port missing from the model"
    elif origin not in pins:
        note = f"no arc: {clock_name} starts at {origin}, inside the block"
    else:
        for related, kind, timing in liberty.arcs(pins[port]):
            if kind not in wanted.get(check, ()) or (related and related != origin):
                continue
            if check.startswith("insertion"):
                value = liberty.table_value(timing.find("cell_rise")[0], load)
            else:
                value = liberty.arc_value(timing, load)
            model = value if model is None else max(model, value)
        if model is None:
            note = f"no {check} arc from {origin} in the model"
        elif check == "clock_to_output_min":
            note = "the model has the latest output change only"
    if model is None:
        missing += 1
    model_text = "none" if model is None else f"{model:.3f}"
    difference = "-" if model is None else f"{round(model - flat, 3) + 0.0:+.3f}"
    table.append(f"{port}\t{check}\t{clock}\t{model_text}\t{flat:.3f}\t{difference}\t{derated}\t{basis}\t{note}")

lines = [
    f"Model {model_path.rsplit('/', 1)[-1]} of {cell.arguments[0]} against flat timing of the routed block with its SPEF "
    f"at the same corner.",
    f"Both are taken without the constraints' derates, which the model leaves out (flat_derated_ns has them), "
    f"with clock source latency 0 and outputs at {load:g} pF.",
    "Setup and hold are counted from the clock edge at the named pin, clock to output from the launching edge there.",
    "Rows marked estimate rest on the stub_finder abstract, whose own Liberty view gives the check at its pins.",
    "",
] + table + ["", f"{len(rows)} figures, {missing} without a model arc"]
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
