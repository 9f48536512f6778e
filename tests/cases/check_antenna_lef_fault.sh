#!/bin/sh
# usage: check_antenna_lef_fault.sh OUT
# The antenna values of an abstract (scripts/antenna_lef.tcl and antenna_lef.py) on a small block
# built here from a DEF. The clean block must pass and read back; the script must fail on a load
# whose master has no ANTENNAGATEAREA, on a driver without ANTENNADIFFAREA, on a PIN without a
# port in the database and on a net that is not routed.
set -u
out=$1
mkdir -p "$out"
out=$(cd "$out" && pwd)
python=${PYTHON_EXE:-python3}
lefs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lef

# a cell without antenna values
cat > "$out/planted.lef" <<'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO planted_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN planted_cell 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.285 1.93 0.68 2.26 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 1.3 2.02 1.6 3.18 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 1.92 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 1.92 0.22 ;
    END
  END VSS
END planted_cell
END LIBRARY
EOF

# block
# NAME ROUTING EXTRA_PINS EXTRA_NETS
block() {
  pins=$(printf '%s\n' "- in_good + NET in_good + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 0 ) ( 100 800 ) + PLACED ( 10000 0 ) N ;" \
    "- in_free + NET in_free + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 0 ) ( 100 800 ) + PLACED ( 20000 0 ) N ;" \
    "- out_good + NET out_good + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -800 ) ( 100 0 ) + PLACED ( 10000 40000 ) N ;" "$3")
  count=$(printf '%s\n' "$pins" | grep -c '^-')
  cat > "$out/$1.def" <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN planted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
- load sg13g2_buf_1 + PLACED ( 9600 7560 ) N ;
- diode sg13g2_antennanp + PLACED ( 12000 7560 ) N ;
- driver sg13g2_buf_1 + PLACED ( 9600 30240 ) N ;
- odd planted_cell + PLACED ( 19200 15120 ) N ;
END COMPONENTS
PINS $count ;
$pins
END PINS
NETS 3 ;
- in_good ( PIN in_good ) ( load A ) ( diode A ) $2 ;
- in_free ( PIN in_free ) ;
- out_good ( PIN out_good ) ( driver X ) + ROUTED Metal4 ( 10000 32000 ) ( 10000 39600 ) ;
$4
END NETS
END DESIGN
EOF
  sed -i "s/^NETS 3 ;/NETS $(sed -n '/^NETS/,/^END NETS/p' "$out/$1.def" | grep -c '^-') ;/" "$out/$1.def"
  cat > "$out/$1.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_lef $out/planted.lef
read_def $out/$1.def
write_db $out/$1.odb
write_abstract_lef $out/$1_raw.lef
EOF
  openroad -no_init -no_splash -threads 1 -exit "$out/$1.tcl" > "$out/$1_build.log" 2>&1 && test -s "$out/$1_raw.lef" || {
    echo "FAIL  $1: the block was not built"
    tail -n 5 "$out/$1_build.log" | sed 's/^/      /'
    exit 1
  }
}

annotate() {
  ANTENNA_DB=$out/$1.odb ANTENNA_FACTS=$out/$1_antenna.txt openroad -no_init -no_splash -threads 1 -exit \
    scripts/antenna_lef.tcl > "$out/$1_facts.log" 2>&1 || return 2
  "$python" scripts/antenna_lef.py "$out/$1_raw.lef" "$out/$1_antenna.txt" "$out/$1.lef" "$out/$1_antenna_summary.txt" \
    > "$out/$1.txt" 2>&1
}

status=0
expect() {
  # expect NAME WANTED MESSAGE
  annotate "$1"
  got=$?
  if [ "$2" = fail ] && [ $got -eq 1 ] && grep -q '^FAIL  antenna values' "$out/$1.txt" && grep -q -- "$3" "$out/$1.txt"; then
    echo "PASS  $1: the script fails it"
    grep -m1 -- "$3" "$out/$1.txt" | sed 's/^ */      /'
  elif [ "$2" = pass ] && [ $got -eq 0 ] && grep -q '^PASS  antenna values' "$out/$1.txt"; then
    echo "PASS  $1: the script passes it"
  else
    echo "FAIL  $1: wanted $2 with '$3', the script exited with $got"
    sed 's/^/      /' "$out/$1.txt"
    status=1
  fi
}

routed="+ ROUTED Metal4 ( 10000 400 ) ( 10000 8000 ) Via3_XY NEW Metal3 ( 10000 8000 ) ( 12500 8000 )"
block clean "$routed" "" ""
block no_gate_data "$routed" \
  "- in_odd + NET in_odd + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 0 ) ( 100 800 ) + PLACED ( 19600 0 ) N ;" \
  "- in_odd ( PIN in_odd ) ( odd A ) + ROUTED Metal4 ( 19600 400 ) ( 19600 16000 ) ;"
block no_diff_data "$routed" \
  "- out_odd + NET out_odd + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -800 ) ( 100 0 ) + PLACED ( 19600 40000 ) N ;" \
  "- out_odd ( PIN out_odd ) ( odd Y ) + ROUTED Metal4 ( 19600 17000 ) ( 19600 39600 ) ;"
block unrouted "" "" ""
block no_port "$routed" "" ""
awk '/^ *PIN in_free$/ { copy = 1 } copy { block = block $0 "\n" } { print }
  /^ *END in_free$/ { copy = 0; gsub(/in_free/, "in_ghost", block); printf "%s", block }' "$out/no_port_raw.lef" > "$out/no_port_ghost.lef"
mv "$out/no_port_ghost.lef" "$out/no_port_raw.lef"

expect clean pass ""
expect no_gate_data fail "odd/A of planted_cell has no ANTENNAGATEAREA"
expect no_diff_data fail "odd/Y of planted_cell has no ANTENNADIFFAREA"
expect no_port fail "PIN in_ghost has no port in the database"
expect unrouted fail "its net in_good is not routed"

# the clean abstract as odb reads it
openroad -python -no_init -no_splash -threads 1 -exit scripts/antenna_lef_check.py "$out/clean.lef" "$out" \
  --read "$lefs/sg13g2_tech.lef" --show in_good out_good > "$out/clean_readback.txt" 2>&1
if [ $? -eq 0 ] && ! grep -qi 'warning\|error' "$out/clean_readback.txt" && grep -q '^in_good.*0.1807@Metal4.*2.0154@Metal4' "$out/clean_readback.txt"; then
  echo "PASS  clean_readback: odb holds the values written"
else
  echo "FAIL  clean_readback: odb does not hold the values written"
  sed 's/^/      /' "$out/clean_readback.txt"
  status=1
fi
exit $status
