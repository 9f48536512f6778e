#!/usr/bin/env bash
# usage: four_state.sh OUT_DIR [RTL_DIR]
set -euo pipefail

out=${1:?usage: four_state.sh OUT_DIR [RTL_DIR]}
rtl=${2:-rtl}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$out"

# sources in the order of design.json, from RTL_DIR
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$rtl/$(basename "$file")")
done
inputs=("${sources[@]}" views/clock_pll_model.sv scripts/sim/four_state_tb.sv
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v"
  "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib")
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "four-state: missing $file"; echo "FOUR-STATE FAIL"; exit 1; }
done

# Icarus 13 takes one variable index per packed array and the RTL uses two in places, so
# the RTL is elaborated by Yosys without optimisation and that netlist is simulated.
cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang ${sources[*]} --top event_builder
hierarchy -top event_builder
proc
write_verilog -noattr $out/event_builder_elaborated.v
EOF
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null; then
  echo "four-state: elaboration failed, see $out/elaborate.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi

# the model's config check uses a property form that Icarus cannot parse
awk '/^ *config_stable:/ { skip = 1 } skip && /;/ { skip = 0; next } !skip' views/clock_pll_model.sv > "$out/clock_pll_model.sv"

# the bench comes first, so that its timescale also holds for the netlist and the pll model
if ! iverilog -g2012 -gsupported-assertions -o "$out/four_state.vvp" -s four_state_tb \
    scripts/sim/four_state_tb.sv "$out/event_builder_elaborated.v" "$out/clock_pll_model.sv" \
    "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" \
    "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "four-state: compile failed, see $out/compile.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi

# the start-up of func, then that of bypass
status=0
for mode in func bypass; do
  vvp -n "$out/four_state.vvp" +$mode > "$out/$mode.log" 2>&1 || true
  grep -E "^(UNKNOWN|ERROR|four-state)" "$out/$mode.log" || true
  if ! grep -q "^FOUR-STATE PASS" "$out/$mode.log" || grep -qE "^(ERROR|UNKNOWN)" "$out/$mode.log"; then
    status=1
  fi
done
if [[ $status -eq 0 ]]; then
  echo "FOUR-STATE PASS"
  exit 0
fi
echo "FOUR-STATE FAIL"
exit 1
