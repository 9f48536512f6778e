#!/bin/sh
# usage: check_floorplan_stub_finder_fault.sh PLACED.odb [OUT_DIR]
# The floorplan check must fail on each faulty copy of the placed database, on the item that the fault breaks.
set -u
placed=$1
out=${2:-build/stub_finder/fault}
mkdir -p $out

status=0
for case in rotated_sram:orientation moved_pin:pins; do
  fault=${case%%:*}
  item=${case##*:}
  FAULT_ODB=$out/$fault.odb openroad -no_init -exit -db "$placed" tests/cases/floorplan_fault_$fault.tcl > $out/$fault.make.log 2>&1 \
    || { echo "FAIL  $fault: the faulty copy was not written"; status=1; continue; }
  openroad -no_init -exit -db $out/$fault.odb scripts/check_floorplan_stub_finder.tcl > $out/$fault.check.log 2>&1
  checked=$?
  if [ $checked -ne 0 ] && grep -q "^FAIL  $item " $out/$fault.check.log; then
    echo "PASS  $fault: the check fails on $item"
    grep "^FAIL  $item " $out/$fault.check.log | sed 's/^/      /'
  else
    echo "FAIL  $fault: the check did not fail on $item"
    status=1
  fi
done
exit $status
