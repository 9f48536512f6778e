#!/bin/sh
# usage: check_flow_logs_stub_finder_fault.sh LOG_DIR [OUT_DIR]
# The log check must fail on each copy of the flow's logs with one planted line, on the item that
# the line belongs to.
set -u
logs=$1
out=${2:-build/stub_finder/fault}
mkdir -p $out

status=0
while IFS='|' read -r fault item line; do
  copy=$out/logs_$fault
  rm -rf "$copy"
  cp -r "$logs" "$copy"
  echo "$line" >> "$copy/3_3_place_gp.log"
  sh scripts/check_flow_logs_stub_finder.sh "$copy" > $out/logs_$fault.check.log 2>&1
  checked=$?
  if [ $checked -ne 0 ] && grep -q "^FAIL  $item\$" $out/logs_$fault.check.log; then
    echo "PASS  $fault: the check fails on $item"
  else
    echo "FAIL  $fault: the check did not fail on $item"
    status=1
  fi
done <<'CASES'
error|errors|[ERROR GPL-0301] Utilization exceeds 100%.
unconstrained|unconstrained endpoints|Warning: There are 12 unconstrained endpoints.
unmatched|constraints that match nothing|[WARNING STA-0366] port 'fe_data' not found.
macro|illegal macros|[WARNING MPL-0021] macro u_macro overlaps another macro
supply|unconnected supplies|[WARNING PSM-0039] VDD is not connected to any net
CASES
exit $status
