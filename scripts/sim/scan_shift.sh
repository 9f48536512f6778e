#!/usr/bin/env bash
# usage: scan_shift.sh OUT_DIR TOP CHAINS NETLIST [NETLIST...]
set -euo pipefail

out=${1:?usage: scan_shift.sh OUT_DIR TOP CHAINS NETLIST [NETLIST...]}
top=${2:?top module}
chains=${3:?number of chains}
shift 3
netlists=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

fail() {
  echo "scan: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
pll=views/clock_pll_typ.lib
[[ ${#netlists[@]} -gt 0 ]] || fail "no netlist given"
for file in "${netlists[@]}" "$cells" "$sram" "$pll" scripts/sim/clock_gate_cells.v; do
  [[ -f $file ]] || fail "missing $file"
done

# pins held during shift
case $top in
  stub_finder) clock=clk; hold=(--hold scan_en=1 --hold rst_n=1) ;;
  event_builder) clock=scan_clk; hold=(--hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold axi_aresetn=1) ;;
  *) fail "no shift settings for $top" ;;
esac

rm -rf "$out"
mkdir -p "$out"

# cell models from the Liberty, macros as empty boxes
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $cells; write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "cell models failed, see $out/models.log"
yosys -q -l "$out/macros.log" -p "read_liberty -lib $sram; read_liberty -lib $pll; write_verilog -blackboxes $out/macros.v" > /dev/null \
  || fail "macro boxes failed, see $out/macros.log"

# Run-time copies of the netlists for Verilator. OpenROAD writes the pll's pin config, a Verilog
# keyword, without escaping it, and may name an instance after its own output net.
copies=()
for index in "${!netlists[@]}"; do
  copies+=("$out/netlist_$index.v")
  python3 - "${netlists[$index]}" "$out/netlist_$index.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read().replace(".config(", ".\\config (")
nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
text = re.sub(r"^(\s*\w+\s+)(\w+)(\s*\()",
              lambda match: match.group(1) + match.group(2) + "_cell" + match.group(3)
              if match.group(2) in nets else match.group(0), text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
done

liberty=(--liberty "$cells" --liberty "$sram" --liberty "$pll")
for netlist in "${copies[@]}"; do
  liberty+=(--netlist "$netlist")
done
python3 scripts/sim/scan_chains.py "${liberty[@]}" --top "$top" --chains "$chains" --clock "$clock" "${hold[@]}" \
  --report "$out/chains.txt" --bench "$out/scan_tb.sv" || fail "chains not traced, see $out/chains.txt"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -Mdir "$out/obj" \
  "$out/scan_tb.sv" "$out/cells.v" scripts/sim/clock_gate_cells.v "$out/macros.v" "${copies[@]}" \
  > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

"$out/obj/Vscan_tb" > "$out/shift.log" 2>&1 || true
grep -E "^chain " "$out/shift.log" || true
if grep -q "^SCAN SHIFT PASS" "$out/shift.log"; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
