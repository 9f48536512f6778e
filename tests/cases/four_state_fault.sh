#!/usr/bin/env bash
# usage: four_state_fault.sh OUT_DIR
set -euo pipefail

out=${1:?usage: four_state_fault.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# copy of the RTL with the reset of axi_bvalid removed
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i '0,/axi_bvalid <= 1.b0;/{//d}' "$out/rtl/axi_registers.sv"
if diff -q rtl/axi_registers.sv "$out/rtl/axi_registers.sv" > /dev/null; then
  echo "four-state fault: the reset of axi_bvalid was not found"
  exit 1
fi

if scripts/sim/four_state.sh "$out/run" "$out/rtl" > "$out/four_state.out" 2>&1; then
  cat "$out/four_state.out"
  echo "four-state fault: the check passed on RTL without the reset of axi_bvalid"
  exit 1
fi
cat "$out/four_state.out"
if ! grep -q "^UNKNOWN.*axi_bvalid" "$out/four_state.out"; then
  echo "four-state fault: the check failed without naming axi_bvalid"
  exit 1
fi
echo "four-state fault: unknown axi_bvalid found, as expected"
