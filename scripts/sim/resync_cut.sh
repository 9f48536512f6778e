#!/usr/bin/env bash
# usage: resync_cut.sh OUT_DIR
# The bench's run resync_cut on the RTL, which sign-off's bench leaves out (see test_resync_cut).
set -uo pipefail

out=${1:?usage: resync_cut.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rm -rf "$out"
mkdir -p "$out"

if ! scripts/sim/build_bench.sh "$out"; then
  echo "RESYNC CUT FAIL"
  exit 1
fi
log=$out/resync_cut.log
timeout 120 "$out/obj/bench" +verilator+seed+1 +test=resync_cut +period_ns=24.95 > "$log" 2>&1
if grep -q "BENCH FAIL" "$log"; then
  echo "FAIL  resync_cut: see $log"
  grep -m 3 "^ERROR" "$log" | sed 's/^/      /'
  echo "RESYNC CUT FAIL"
  exit 1
elif grep -q "^BENCH PASS" "$log"; then
  grep "^CASE resync" "$log" | sed 's/^/      /'
  echo "RESYNC CUT PASS"
else
  echo "FAIL  resync_cut: no verdict, see $log"
  echo "RESYNC CUT FAIL"
  exit 1
fi
