#!/usr/bin/env bash
# usage: mutant_equiv_fault.sh OUT_DIR TOP_MUTANTS_DIR FINDER_MUTANTS_DIR
set -uo pipefail

out=$1
top_mutants=$2
finder_mutants=$3
cases=$(dirname "$(realpath "$0")")
formal=$cases/../../scripts/formal
check=$formal/mutant_equiv.sh
mkdir -p "$out"
failed=0

# run_case NAME PROOF_FILE MUTANTS_DIR EXPECTED: the check must fail with the expected line
run_case() {
  if "$check" "$2" "$3" "$out/$1" > "$out/$1.log" 2>&1; then
    echo "mutant_equiv_fault: $1 passed the check"; failed=1
  elif ! grep -q "$4" "$out/$1.log"; then
    echo "mutant_equiv_fault: $1 failed without '$4'"; failed=1
  fi
  cat "$out/$1.log"
}

# a mutant that the bench catches gives a counterexample at the partition ports
run_case caught "$cases/mutant_equiv_caught.cfg" "$top_mutants" '^event_builder_mutant_5: counterexample'

# a proof cut short by its time limit is undecided, and undecided fails
run_case timeout "$cases/mutant_equiv_timeout.cfg" "$top_mutants" '^event_builder_mutant_100: undecided'

# a proof file run against the draw of the other level
run_case level "$formal/proofs/stub_finder_11.cfg" "$top_mutants" 'is not a draw of stub_finder'

# every field compared, also of the invalid stub entry that the partition proof leaves out
run_case fields "$cases/mutant_equiv_fields.cfg" "$finder_mutants" '^stub_finder_mutant_11: counterexample'

# a property of the proof file that does not hold
run_case property "$cases/mutant_equiv_property.cfg" "$finder_mutants" '^stub_finder_mutant_11: undecided, properties of step 1 not proved (FAIL)'

[ $failed = 0 ] && echo "mutant_equiv_fault: all planted faults fail the check"
exit $failed
