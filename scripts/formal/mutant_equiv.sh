#!/usr/bin/env bash
# usage: mutant_equiv.sh PROOF_FILE MUTANTS_DIR OUT_DIR
set -euo pipefail

proof=$(realpath "$1")
mutants=$(realpath "$2")
out=$3
formal=$(dirname "$(realpath "$0")")
root=$(realpath "$formal/../..")

for tool in yosys sby yosys-abc python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
for file in "$mutants/mutants.csv" "$mutants/mutated.v"; do
  [ -f "$file" ] || { echo "missing file: $file"; exit 1; }
done

MUTANT= CHANGE= LEVEL= PARTITION= SITE= MUTATION= CUT= OUTPUTS=ports PROBES= PROPERTIES=
TIMEOUT= ENGINE="abc scorr; pdr" DEPTH=20 LEMMA_TIMEOUT=
LEMMA_ENGINES=()
source "$proof"
name=${LEVEL}_mutant_$MUTANT
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/$name" "$out/$name".* "$out/${name}"_lemma*

# sign-off's mutated.v is the whole flat top with every mutant behind a selector, far too large to
# prove, so the same one-bit change is made again with mutate on the cell and pin that sign-off names,
# in the partition as read_slang reads it; the checks below tie it to the draw of this run, and a
# mutant number is only meaningful in the draw of its own level
grep -q "^module $LEVEL(" "$mutants/mutated.v" || {
  echo "$name: $mutants is not a draw of $LEVEL"
  exit 1
}

drawn=$(python3 -c 'import csv, sys
rows = [r for r in csv.DictReader(open(sys.argv[1])) if r["number"] == sys.argv[2]]
print(rows[0]["change"] if rows else "")' "$mutants/mutants.csv" "$MUTANT")
if [ "$drawn" != "$CHANGE" ]; then
  echo "$name: sign-off's mutants.csv gives '$drawn', the proof file '$CHANGE'"
  exit 1
fi

# sign-off's mutated.v switches the same bit with its selector, OR for stuck at 1 and XOR for inverted
case "$MUTATION" in
  *const1*) operator='|' ;;
  *inv*)    operator='^' ;;
  *)        echo "$name: unknown mutation '$MUTATION'"; exit 1 ;;
esac
grep -qE "= _[0-9]+_(\[[0-9]+\])? \\$operator _[0-9]+_\[$MUTANT\];" "$mutants/mutated.v" || {
  echo "$name: no '$operator' on selector bit $MUTANT in $mutants/mutated.v"
  exit 1
}

# neighbour inputs of the end partitions are tied to empty at the top, and all are free in the
# partition's own draw
case "$LEVEL/$PARTITION" in
  event_builder/u_finder0) tie="-set TIE_WEST 1" ;;
  event_builder/u_finder3) tie="-set TIE_EAST 1" ;;
  event_builder/u_finder1|event_builder/u_finder2|stub_finder/stub_finder) tie="" ;;
  *) echo "$name: unknown partition $PARTITION of $LEVEL"; exit 1 ;;
esac

# outputs compared: every port in every cycle, the ports as the top reads them, or the stub entries
# only where valid; the two last compare no cut point
case "$OUTPUTS" in
  ports)   compare=0 ;;
  top)     compare=1 ;;
  entries) compare=2 ;;
  *)       echo "$name: unknown outputs '$OUTPUTS'"; exit 1 ;;
esac
if [ $compare != 0 ] && [ -n "$CUT" ]; then
  echo "$name: cut points are compared only with OUTPUTS=ports"
  exit 1
fi
if [ $compare = 0 ] && [ -n "$PROBES" ]; then
  echo "$name: probes would be compared as outputs with OUTPUTS=ports"
  exit 1
fi

rtl=""
for file in clock_gate sram_2p_256x32 secded_encoder secded_decoder finder_control frame_decoder \
            cluster_ring correlator stub_sorter stub_finder; do
  rtl="$rtl $root/rtl/$file.sv"
done
read_design="read_verilog $formal/sram_macro_cut.v $formal/clock_gate_cell.v
read_slang --top stub_finder $rtl
hierarchy -top stub_finder
proc
flatten"

# the mutated cell, found from the signal that sign-off names
cd "$out"
cat > $name.site.ys <<YS
$read_design
cd stub_finder
select -assert-count 1 $SITE
select -write $name.site.txt $SITE
YS
yosys -q -l $name.site.log -s $name.site.ys >/dev/null 2>&1 || {
  echo "$name: mutated cell not found ($out/$name.site.log)"
  exit 1
}
cell=$(sed -n 's|^stub_finder/||p' $name.site.txt)

# the SRAMs are cut out, and both copies read the same free data at the same input ports, which is
# sound only because the mutation reaches no SRAM pin; a cut point of the proof file becomes an output
# that the miter compares and an input that both copies share, which is sound because it is compared
cut_points=""
[ -z "$CUT" ] || cut_points="expose -dff -cut $CUT w:*.u_cell.enable %d"

# probes are internal wires brought out of both copies for the properties of the proof file
probe_ports=""
probe_wires=""
probe_connections=""
probe_check=""
for probe in $PROBES; do
  IFS=: read -r probe_name probe_width probe_wire <<< "$probe"
  probe_ports="$probe_ports
expose w:$(tr '[]' '??' <<< "$probe_wire")
rename $probe_wire probe_$probe_name"
  probe_wires="$probe_wires wire [$((probe_width - 1)):0] gold_probe_$probe_name, gate_probe_$probe_name;"
  probe_connections="$probe_connections .gold_probe_$probe_name (gold_probe_$probe_name), .gate_probe_$probe_name (gate_probe_$probe_name),"
  probe_check="$probe_check, .gold_$probe_name (gold_probe_$probe_name), .gate_$probe_name (gate_probe_$probe_name)"
done
[ -z "$PROPERTIES" ] || [ -n "$PROBES" ] || { echo "$name: properties without probes"; exit 1; }
mkdir -p $name.include
{
  echo "\`define PROBE_WIRES $probe_wires"
  echo "\`define PROBE_PORTS $probe_connections"
  if [ -n "$PROPERTIES" ]; then
    echo "\`define PROBE_CHECK mutant_properties #(.LEMMA(LEMMA)) u_properties (.clk (clk), .started (started)$probe_check);"
  else
    echo "\`define PROBE_CHECK"
  fi
} > $name.include/probes.vh
properties=""
[ -z "$PROPERTIES" ] || properties=$(realpath "$formal/$PROPERTIES")

cut_design="delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
expose -input w:g_chip*.u_ring.g_bank*.u_bank.macro_data
$cut_points
$probe_ports"

# build_miter LEMMA IL_FILE: the mutant is read first, so that yosys numbers its cells as in the
# search above
build_miter() {
  cat > $name.ys <<YS
$read_design
cd stub_finder
select -read $name.site.txt
select -assert-count 1 % $SITE %i
cd
mutate $MUTATION -module stub_finder -cell $cell
cd stub_finder
select -read $name.site.txt
select -assert-none % %co* t:RM_IHPSG13_2P_256x32_c2_bm_bist %i
$cut_design
cd
rename stub_finder gate
design -stash gate

$read_design
cd stub_finder
$cut_design
cd
rename stub_finder gold
design -stash gold

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -make_outputs -flatten gold gate miter
read_verilog -formal -DPROBES -I$out/$name.include $formal/partition_equiv.sv $properties
chparam $tie -set OUTPUTS $compare -set LEMMA $1 partition_equiv
hierarchy -top partition_equiv
proc
flatten
setundef -undriven -anyseq
setundef -init -zero
opt -full
stat
write_rtlil $2
YS
  yosys -q -l $name.miter.log -s $name.ys >/dev/null 2>&1 || {
    echo "$name: miter not built ($out/$name.miter.log)"
    exit 1
  }
}

# run_proof TASK ENGINE TIMEOUT: sets status to the SymbiYosys result of TASK.sby
run_proof() {
  cat > $1.sby <<SBY
[options]
mode prove
multiclock on
depth $DEPTH
timeout $3

[engines]
$2

[script]
read_rtlil $1.il
prep -top partition_equiv

[files]
$1.il
SBY
  set +e
  sby -f $1.sby > $1.sby.log 2>&1
  set -e
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $1.sby.log | tail -1)
}

# the properties are proved step by step on the two copies, each assuming those of the earlier steps
# and with no output compared, and then assumed in the equivalence proof, which is sound because they
# hold in every state that the inputs can reach
[ -z "$PROPERTIES" ] || [ ${#LEMMA_ENGINES[@]} -gt 0 ] || LEMMA_ENGINES=("$ENGINE")
[ -n "$PROPERTIES" ] || LEMMA_ENGINES=()
for step in "${!LEMMA_ENGINES[@]}"; do
  task=${name}_lemma$((step + 1))
  build_miter $((step + 1)) $task.il
  run_proof $task "${LEMMA_ENGINES[$step]}" "${LEMMA_TIMEOUT:-$TIMEOUT}"
  if [ "$status" != PASS ]; then
    echo "$name: undecided, properties of step $((step + 1)) not proved (${status:-no result}) ($out/$task.sby.log)"
    exit 1
  fi
  echo "$name: properties of step $((step + 1)) proved ($out/$task.sby.log)"
done

build_miter 0 $name.il
run_proof $name "$ENGINE" "$TIMEOUT"

# a difference only at a cut point leaves the question open, since the cut is stricter than the ports
result="undecided (${status:-no result})"
if [ "$status" = PASS ]; then
  result=proved
elif [ "$status" = FAIL ] && [ -f $name/engine_0/trace.vcd ]; then
  python3 "$formal/trace_table.py" $name/engine_0/trace.vcd > $name.trace.txt
  if grep -q '^  partition port' $name.trace.txt; then
    result="counterexample ($out/$name.trace.txt)"
  else
    result="undecided, cut points differ ($out/$name.trace.txt)"
  fi
fi
echo "$name: $result ($out/$name.sby.log)"
[ "$result" = proved ]
