#!/bin/sh
# usage: check_pll_fault.sh FINAL.odb OUT PLL_TSV...
# The pll check must fail on a copy of the top with a buffer in the keep-out ring that takes its
# supply from VDD_PLL and a VDD strap across the ring, on the keep-out, the routing and the
# supply nets.
set -u
odb=$1
out=$2
shift 2
mkdir -p "$out"

FAULT_ODB=$out/intruders.odb openroad -no_init -exit -db "$odb" tests/cases/pll_fault_intruders.tcl \
  > "$out/intruders.make.log" 2>&1 || { echo "FAIL  intruders: the faulty copy was not written"; exit 1; }
sh scripts/check_pll.sh "$out/intruders.odb" "$@" > "$out/intruders.check.log" 2>&1
checked=$?
status=$checked
for item in keepout routing supply_nets; do
  grep -q "^FAIL  $item " "$out/intruders.check.log" || status=0
done
if [ $status -ne 0 ]; then
  echo "PASS  intruders: the check fails on the keep-out, the routing and the supply nets"
  grep "^FAIL  \(keepout\|routing\|supply_nets\) " "$out/intruders.check.log" | sed 's/^/      /'
  exit 0
fi
echo "FAIL  intruders: the check did not fail on each of the keep-out, the routing and the supply nets"
exit 1
