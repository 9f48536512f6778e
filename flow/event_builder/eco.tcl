source [file join [file dirname [info script]] .. common eco_start.tcl]

# repair on the routed database
# repair_design leaves nets under case analysis alone, and the test enables are held at 0 in
# this mode, so their case is lifted while it runs.
if {![info exists ::env(ECO_MEND)] && "slow" in $::env(CORNERS)} {
  set test_enables [get_ports {test_mode scan_en}]
  unset_case_analysis $test_enables
  repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
  set_case_analysis 0 $test_enables
}
if {"slow" in $::env(CORNERS)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
source [file join [file dirname [info script]] .. common eco_place.tcl]

report_worst_slack -max
report_tns
report_worst_slack -min

source [file join [file dirname [info script]] .. common eco_route.tcl]
