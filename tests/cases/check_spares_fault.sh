#!/bin/sh
# usage: check_spares_fault.sh FINAL.odb OUT
# The spare check must pass on the intact database and fail each fault with its own item.
set -u
odb=$1
out=$2
mkdir -p "$out"

openroad -no_init -exit -db "$odb" scripts/check_spares.tcl > "$out/intact.check.log" 2>&1 || {
  echo "FAIL  intact: the check does not pass on $odb"
  grep '^FAIL' "$out/intact.check.log" | sed 's/^/      /'
  exit 1
}

status=0
for entry in missing_cluster:reach scattered:together untied_input:tied loaded_output:open free_gate:dont_touch; do
  fault=${entry%%:*}
  item=${entry#*:}
  FAULT=$fault FAULT_ODB=$out/$fault.odb openroad -no_init -exit -db "$odb" tests/cases/spares_fault.tcl \
    > "$out/$fault.make.log" 2>&1 || { echo "FAIL  $fault: the faulty copy was not written"; status=1; continue; }
  openroad -no_init -exit -db "$out/$fault.odb" scripts/check_spares.tcl > "$out/$fault.check.log" 2>&1
  checked=$?
  if [ $checked -ne 0 ] && grep -q "^FAIL  $item:" "$out/$fault.check.log"; then
    echo "PASS  $fault: the check fails on $item"
    grep "^FAIL  $item:" "$out/$fault.check.log" | sed 's/^/      /'
  else
    echo "FAIL  $fault: the check did not fail on $item"
    status=1
  fi
  rm -f "$out/$fault.odb"
done
exit $status
