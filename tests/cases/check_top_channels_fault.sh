#!/bin/sh
# usage: check_top_channels_fault.sh FINAL.odb OUT
# The channel check must fail on a copy of the top with u_finder2 moved 12 um east, on both of
# its channels.
set -u
odb=$1
out=$2
mkdir -p "$out"

FAULT_ODB=$out/moved_partition.odb openroad -no_init -exit -db "$odb" tests/cases/channels_fault_moved_partition.tcl \
  > "$out/moved_partition.make.log" 2>&1 || { echo "FAIL  moved_partition: the faulty copy was not written"; exit 1; }
openroad -no_init -exit -db "$out/moved_partition.odb" scripts/check_top_channels.tcl > "$out/moved_partition.check.log" 2>&1
checked=$?
if [ $checked -ne 0 ] && grep -q "^FAIL  channel 1-2 " "$out/moved_partition.check.log" \
    && grep -q "^FAIL  channel 2-3 " "$out/moved_partition.check.log"; then
  echo "PASS  moved_partition: the check fails on channels 1-2 and 2-3"
  grep "^FAIL  channel" "$out/moved_partition.check.log" | sed 's/^/      /'
  exit 0
fi
echo "FAIL  moved_partition: the check did not fail on both channels"
exit 1
