#!/bin/sh
# usage: check_flow_logs_stub_finder.sh LOG_DIR
set -u
logs=$1
cd "$logs" || exit 1

stages="1_synth.log 2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log
  3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log"
for stage in $stages; do
  [ -s "$stage" ] || { echo "FAIL  missing log $logs/$stage"; exit 1; }
done

failed=0
check() {
  found=$(grep -E -H "$2" $stages)
  if [ -n "$found" ]; then
    echo "FAIL  $1"
    echo "$found" | head -10 | sed 's/^/      /'
    failed=1
  else
    echo "PASS  $1"
  fi
}

check "errors" '\[ERROR '
check "unconstrained endpoints" '^Warning: There (is|are) [0-9]+ (unconstrained endpoint|input ports? missing|output ports? missing|unclocked|register/latch pins? with no clock|combinational loop)'
check "constraints that match nothing" 'STA-03(5[0-9]|6[0-9])\].* not found|STA-0471\]|no valid objects'
check "illegal macros" '\[(WARNING|ERROR) (MPL|FLW-090)|Found macro that does not fit|overlap.*macro|macro.*overlap'
check "unconnected supplies" '\[(WARNING|ERROR) (PSM|PDN)-|FLW-0921|not connected to any net'

exit $failed
