source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# placement before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Detailed placement runs once first, because buffer insertion legalizes through it and crashes
# (SIGFPE) when it has not been set up.
remove_fillers
detailed_placement
global_route -start_incremental

# the mended nets have no guides yet, and they are short enough to be timed without parasitics
if {[info exists ::env(TOP_ECO_MEND)]} {
  source [file join [file dirname [info script]] .. common eco_mend.tcl]
} else {
  estimate_parasitics -global_routing
}

# sign-off parasitics of the one corner that this round loads
# With several corners in one session the axi clock takes the slow corner's latency up to its
# divider at the fast corner too, so each round of repair sees one corner, as sign-off does.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  if {$corner in $::env(CORNERS)} {
    read_spef -corner $corner [file join $::env(TOP_ECO_SPEF) $name.spef]
  }
}

# state before repair
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# repair on the routed database
# repair_design leaves nets under case analysis alone, and the test enables are held at 0 in
# this mode, so their case is lifted while it runs.
if {![info exists ::env(TOP_ECO_MEND)] && "slow" in $::env(CORNERS)} {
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
