#!/usr/bin/env bash
# usage: scan_shift_fault.sh OUT_DIR PARTITION_NETLIST
set -euo pipefail

out=${1:?usage: scan_shift_fault.sh OUT_DIR PARTITION_NETLIST}
netlist=${2:?partition netlist}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[[ -f $netlist ]] || { echo "scan fault: missing $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# chain order of the intact netlist
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
python3 scripts/sim/scan_chains.py --netlist "$netlist" --liberty "$cells" --liberty "$sram" --top stub_finder \
  --chains 2 --clock clk --report "$out/intact.txt" --bench "$out/intact_tb.sv" > /dev/null

# one netlist copy for each fault, with one pin of a flop in the middle of chain 0 tied low
python3 - "$netlist" "$out" <<'EOF'
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
order = []
with open(f"{out}/intact.txt") as handle:
    inside = False
    for line in handle:
        if line.startswith("chain 0 order"):
            inside = True
        elif line.startswith("chain "):
            inside = False
        elif inside and line.strip():
            order.append(line.strip())
flop = order[len(order) // 2]
match = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text)
end = text.index(";", match.end())
for pin, name in (("SCE", "scan_enable"), ("SCD", "chain_cut")):
    statement = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", text[match.start():end], count=1)
    with open(f"{out}/{name}.v", "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
with open(f"{out}/flop.txt", "w") as handle:
    handle.write(f"{flop} at position {len(order) // 2 + 1} of {len(order)}\n")
EOF
echo "scan fault: flop $(cat "$out/flop.txt")"

# the cut scan enable must show in shift, the cut chain in tracing
status=0
if scripts/sim/scan_shift.sh "$out/scan_enable" stub_finder 2 "$out/scan_enable.v" > "$out/scan_enable.out" 2>&1; then
  echo "scan fault: shift passed with the scan enable of one flop tied low"
  status=1
elif ! grep -q "^chain 0 .*FAIL" "$out/scan_enable.out" || ! grep -q "^chain 1 .*PASS" "$out/scan_enable.out"; then
  echo "scan fault: scan enable tied low did not fail chain 0 alone in shift"
  status=1
fi
grep -E "^(scan|chain|SCAN)" "$out/scan_enable.out" | sed 's/^/  scan enable cut: /'

if scripts/sim/scan_shift.sh "$out/chain_cut" stub_finder 2 "$out/chain_cut.v" > "$out/chain_cut.out" 2>&1; then
  echo "scan fault: shift passed with chain 0 cut"
  status=1
elif ! grep -q "ERROR chain 0 from scan_in\[0\]" "$out/chain_cut.out"; then
  echo "scan fault: the cut chain was not reported"
  status=1
fi
grep -E "^(scan|chain|SCAN)" "$out/chain_cut.out" | sed 's/^/  chain cut: /'

if [[ $status -eq 0 ]]; then
  echo "scan fault: both faults found, as expected"
fi
exit $status
