#!/usr/bin/env bash
# usage: build_bench.sh OUT_DIR [RTL_COPIES_DIR]
# Builds the top's bench into OUT_DIR/obj/bench from the files of design.json, taking each RTL file
# that RTL_COPIES_DIR holds from there instead.
set -uo pipefail

out=${1:?usage: build_bench.sh OUT_DIR [RTL_COPIES_DIR]}
copies=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "$copies" ] && [ -f "$copies/$(basename "$file")" ]; then
    sources+=("$copies/$(basename "$file")")
  else
    sources+=("$file")
  fi
done
inputs=("$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  scripts/sim/clock_gate_cells.v scripts/sim/wrap_cells.v views/clock_pll_model.sv
  "${sources[@]}" model/event_builder_model_pkg.sv tb/event_builder_tb_pkg.sv tb/event_builder_tb.sv)
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "FAIL  missing $file"; exit 1; }
done

# the model is split and built without optimization, because the unsplit root file took over half
# an hour at -O1 and the runs are short
mkdir -p "$out"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module event_builder_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -Itb -Imodel -Irtl "${inputs[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 > "$out/make.log" 2>&1; then
  tail -n 5 "$out/build.log" "$out/make.log" 2>/dev/null
  echo "FAIL  the bench did not build"
  exit 1
fi
