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

MUTANT= CHANGE= PARTITION= SITE= MUTATION= CUT= TIMEOUT= ENGINE="abc scorr; pdr"
source "$proof"
name=mutant_$MUTANT
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/$name" "$out/$name".*

# sign-off's mutated.v is the whole flat top with every mutant behind a selector, far too large to
# prove, so the same one-bit change is made again with mutate on the cell and pin that sign-off names,
# in the partition as read_slang reads it; the two checks below tie it to the draw of this run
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
grep -qE "= _[0-9]+_ \\$operator _[0-9]+_\[$MUTANT\];" "$mutants/mutated.v" || {
  echo "$name: no '$operator' on selector bit $MUTANT in $mutants/mutated.v"
  exit 1
}

# neighbour inputs of the end partitions are tied to empty at the top
case "$PARTITION" in
  u_finder0) tie="-set TIE_WEST 1" ;;
  u_finder3) tie="-set TIE_EAST 1" ;;
  u_finder1|u_finder2) tie="" ;;
  *) echo "$name: unknown partition $PARTITION"; exit 1 ;;
esac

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
cut_design="delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
expose -input w:g_chip*.u_ring.g_bank*.u_bank.macro_data
$cut_points"

# the mutant is read first, so that yosys numbers its cells as in the search above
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
miter -equiv -flatten gold gate miter
read_verilog -formal $formal/partition_equiv.sv
chparam $tie partition_equiv
hierarchy -top partition_equiv
proc
flatten
setundef -undriven -anyseq
setundef -init -zero
opt -full
stat
write_rtlil $name.il
YS
yosys -q -l $name.miter.log -s $name.ys >/dev/null 2>&1 || {
  echo "$name: miter not built ($out/$name.miter.log)"
  exit 1
}

cat > $name.sby <<SBY
[options]
mode prove
multiclock on
timeout $TIMEOUT

[engines]
$ENGINE

[script]
read_rtlil $name.il
prep -top partition_equiv

[files]
$name.il
SBY
set +e
sby -f $name.sby > $name.sby.log 2>&1
set -e
status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $name.sby.log | tail -1)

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
