#!/usr/bin/env bash
# usage: merger_wait.sh OUT_DIR
# The merger's queue-full wait cannot be reached from the top, so stub_merger_tb drives the merger
# through its own ports.
set -uo pipefail

out=${1:?usage: merger_wait.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp
mkdir -p "$out"

merger=rtl/stub_merger.sv
inputs=(scripts/sim/clock_gate_cells.v rtl/clock_gate.sv "$merger" model/event_builder_model_pkg.sv tb/stub_merger_tb.sv)
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "merger_wait: missing $file"; echo "MERGER WAIT FAIL"; exit 1; }
done

# One copy of the merger carries three mutations of the wait, each switched on by its plusarg, so
# that the mutants need a single build.
mutant=$out/stub_merger_mutant.sv
sed -e 's/assign arrival_base = in_waiting ?/assign arrival_base = in_waiting \&\& !$test$plusargs("mutant_base") ?/' \
    -e 's/assign arrival_kept = in_waiting ?/assign arrival_kept = in_waiting \&\& !$test$plusargs("mutant_kept") ?/' \
    -e "/end else if (write_late) begin/{n;s/in_waiting <= 1'b0;/in_waiting <= \$test\$plusargs(\"mutant_clear\") \&\& in_waiting;/}" \
    "$merger" > "$mutant"
changed=$(diff "$merger" "$mutant" | grep -c '^>')
if [ "$changed" -ne 3 ]; then
  echo "FAIL  mutants: the sed changed $changed lines of $merger, not 3"
  echo "MERGER WAIT FAIL"
  exit 1
fi

build() {
  local name=$1 source=$2
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-ZERODLY --Mdir "$out/$name/obj" --cc --main --exe --prefix Vbench --top-module stub_merger_tb -o bench \
      --x-initial unique --x-assign unique -Imodel scripts/sim/clock_gate_cells.v rtl/clock_gate.sv "$source" \
      model/event_builder_model_pkg.sv tb/stub_merger_tb.sv > "$out/$name/build.log" 2>&1 || return 1
  # The Verilator runtime does not depend on the design, so a mutant takes the objects of the RTL
  # build. They are copied after Verilator has rewritten Vbench.mk, on which make makes them depend.
  if [ "$name" != rtl ]; then
    cp "$out"/rtl/obj/verilated*.o "$out/$name/obj/" || return 1
  fi
  make -s -C "$out/$name/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/$name/make.log" 2>&1
}

# bench on the RTL
status=0
start=$SECONDS
if ! build rtl "$merger"; then
  tail -n 5 "$out/rtl/build.log" "$out/rtl/make.log" 2>/dev/null
  echo "FAIL  rtl: the bench did not build"
  echo "MERGER WAIT FAIL"
  exit 1
fi
if grep -qs "waiting stub set overwritten" "$out"/rtl/obj/*.cpp; then
  echo "PASS  input_room is compiled into the bench"
else
  echo "FAIL  input_room is not in the built model"
  status=1
fi

# assertions stop the RTL run at their first failure
log=$out/rtl/bench.log
timeout 60 "$out/rtl/obj/bench" +seed=1 > "$log" 2>&1
code=$?
if [ $code -eq 124 ]; then
  echo "FAIL  rtl: timed out, see $log"
  status=1
elif grep -q "%Error" "$log"; then
  echo "FAIL  rtl: $(grep -m 1 '%Error' "$log")"
  status=1
elif grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
  echo "PASS  rtl: $(grep -c '^CASE' "$log") cases"
  grep -E '^(CASE|      set|COVERAGE)' "$log" | sed 's/^/      /'
elif grep -q "BENCH FAIL" "$log"; then
  echo "FAIL  rtl: see $log"
  grep -E '^(CASE|ERROR|COVERAGE)' "$log" | head -n 30 | sed 's/^/      /'
  status=1
else
  echo "FAIL  rtl: no BENCH line (exit $code), see $log"
  status=1
fi

# mutants, run past assertion failures so that the bench reaches its verdict
if ! build mutant "$mutant"; then
  tail -n 5 "$out/mutant/build.log" "$out/mutant/make.log" 2>/dev/null
  echo "FAIL  mutants: the bench did not build"
  echo "MERGER WAIT FAIL"
  exit 1
fi
log=$out/mutant/off.log
timeout 60 "$out/mutant/obj/bench" +seed=1 > "$log" 2>&1
if grep -q "^BENCH PASS" "$log"; then
  echo "PASS  mutant copy with every mutation off: the bench passes"
else
  echo "FAIL  mutant copy with every mutation off: the bench does not pass, see $log"
  status=1
fi
for name in base kept clear; do
  log=$out/mutant/$name.log
  timeout 60 "$out/mutant/obj/bench" +seed=1 +mutant_$name +verilator+error+limit+1000 > "$log" 2>&1
  code=$?
  if [ $code -eq 124 ]; then
    echo "FAIL  mutant $name: timed out, see $log"
    status=1
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "PASS  mutant $name: the bench fails"
    grep -E '^CASE' "$log" | grep MISMATCH | sed 's/^/      /'
    grep -m 2 '^ERROR' "$log" | sed 's/^/      /'
  else
    echo "FAIL  mutant $name: the bench did not fail, see $log"
    status=1
  fi
done

echo "run time $((SECONDS - start)) s"
[ $status -eq 0 ] && echo "MERGER WAIT PASS" || echo "MERGER WAIT FAIL"
exit $status
