#!/usr/bin/env bash
# usage: mutant_equiv_fault.sh OUT_DIR MUTANTS_DIR
set -uo pipefail

out=$1
mutants=$2
cases=$(dirname "$(realpath "$0")")
check=$cases/../../scripts/formal/mutant_equiv.sh
mkdir -p "$out"
failed=0

# a mutant that the bench catches must give a counterexample at the partition ports
if "$check" "$cases/mutant_equiv_caught.cfg" "$mutants" "$out" > "$out/caught.log" 2>&1; then
  echo "mutant_equiv_fault: the caught mutant was proved"; failed=1
elif ! grep -q '^mutant_5: counterexample' "$out/caught.log"; then
  echo "mutant_equiv_fault: the caught mutant failed without a counterexample"; failed=1
fi
cat "$out/caught.log"

# a proof cut short by its time limit is undecided, and undecided fails
if "$check" "$cases/mutant_equiv_timeout.cfg" "$mutants" "$out" > "$out/timeout.log" 2>&1; then
  echo "mutant_equiv_fault: the timed-out proof passed"; failed=1
elif ! grep -q '^mutant_101: undecided' "$out/timeout.log"; then
  echo "mutant_equiv_fault: the timed-out proof failed for another reason"; failed=1
fi
cat "$out/timeout.log"

[ $failed = 0 ] && echo "mutant_equiv_fault: both planted faults fail the check"
exit $failed
