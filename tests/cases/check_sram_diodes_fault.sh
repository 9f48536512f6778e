#!/bin/sh
# usage: check_sram_diodes_fault.sh FINAL.odb OUT
# The SRAM diode check must fail on a copy of the partition whose first far-driven SRAM input has
# lost its diode, and name that pin.
set -u
odb=$1
out=$2
mkdir -p "$out"

FAULT_ODB=$out/removed_diode.odb FAULT_PIN=$out/removed_diode.pin \
  openroad -no_init -exit -db "$odb" tests/cases/sram_diodes_fault_removed_diode.tcl \
  > "$out/removed_diode.make.log" 2>&1 || { echo "FAIL  removed_diode: the faulty copy was not written"; exit 1; }
openroad -no_init -exit -db "$out/removed_diode.odb" scripts/check_sram_diodes.tcl > "$out/removed_diode.check.log" 2>&1
checked=$?
pin=$(cat "$out/removed_diode.pin")
if [ $checked -ne 0 ] && grep -q "^FAIL  sram diodes" "$out/removed_diode.check.log" \
    && grep -F "      $pin net " "$out/removed_diode.check.log" >/dev/null; then
  echo "PASS  removed_diode: the check fails on $pin"
  grep -F "      $pin net " "$out/removed_diode.check.log"
  exit 0
fi
echo "FAIL  removed_diode: the check did not fail on $pin"
exit 1
