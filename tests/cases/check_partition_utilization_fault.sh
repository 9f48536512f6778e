#!/bin/sh
# usage: check_partition_utilization_fault.sh PLACED.odb OUT
# The utilization check must fail on a copy of the partition with 1,500 flip-flops more.
set -u
odb=$1
out=$2
mkdir -p "$out"

FAULT_ODB=$out/extra_cells.odb openroad -no_init -exit -db "$odb" tests/cases/utilization_fault_extra_cells.tcl \
  > "$out/extra_cells.make.log" 2>&1 || { echo "FAIL  extra_cells: the faulty copy was not written"; exit 1; }
openroad -no_init -exit -db "$out/extra_cells.odb" scripts/check_partition_utilization.tcl > "$out/extra_cells.check.log" 2>&1
checked=$?
if [ $checked -ne 0 ] && tail -n 1 "$out/extra_cells.check.log" | grep -q "^FAIL  partition utilization"; then
  echo "PASS  extra_cells: the check fails on utilization"
  tail -n 1 "$out/extra_cells.check.log" | sed 's/^/      /'
  exit 0
fi
echo "FAIL  extra_cells: the check did not fail on utilization"
exit 1
