#!/usr/bin/env bash
# usage: wrap.sh OUT_DIR
# The wrap run starts the block and crossing counters just short of their wrap by a deposit into
# the RTL, which sign-off's bench check does not allow, so it is built here with WRAP_DEPOSIT set
# and run once as it stands and once with +wrap_fault, which must fail.
set -euo pipefail

out=${1:?usage: wrap.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$out"

sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
inputs=("$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  scripts/sim/clock_gate_cells.v scripts/sim/wrap_cells.v views/clock_pll_model.sv
  "${sources[@]}" model/event_builder_model_pkg.sv tb/event_builder_tb_pkg.sv tb/event_builder_tb.sv)
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "wrap: missing $file"; echo "WRAP FAIL"; exit 1; }
done

# build, split and without optimization as in scripts/sim/build_bench.sh, since the unsplit root
# file takes hours to compile at -O1
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DWRAP_DEPOSIT \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module event_builder_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -Itb -Imodel -Irtl "${inputs[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 > "$out/make.log" 2>&1; then
  tail -n 5 "$out/build.log" "$out/make.log" 2>/dev/null
  echo "WRAP FAIL: the bench did not build"
  exit 1
fi

# runs
status=0
"$out/obj/bench" +test=wrap > "$out/wrap.log" 2>&1 || true
if grep -q "BENCH PASS" "$out/wrap.log" && ! grep -q "BENCH FAIL" "$out/wrap.log"; then
  echo "PASS  wrap: $(grep -c '^CASE wrap' "$out/wrap.log") wrap cases"
  grep '^CASE wrap' "$out/wrap.log" | sed 's/^/      /'
else
  echo "FAIL  wrap: see $out/wrap.log"
  status=1
fi
"$out/obj/bench" +test=wrap +wrap_fault > "$out/wrap_fault.log" 2>&1 || true
if grep -q "BENCH FAIL" "$out/wrap_fault.log"; then
  echo "PASS  wrap_fault: the run fails on block numbers one bit short"
else
  echo "FAIL  wrap_fault: the planted fault was not seen, see $out/wrap_fault.log"
  status=1
fi
[ $status -eq 0 ] && echo "WRAP PASS" || echo "WRAP FAIL"
exit $status
