source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc

set ::clock_tree_built 1
source $::env(FINDER_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# placement before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The router's guides are kept in the database, so global routing picks up where the flow left
# it and estimates each net that repair changes. Detailed placement runs once first, because
# insert_buffer legalizes through it and crashes (SIGFPE) when it has not been set up.
remove_fillers
detailed_placement
global_route -start_incremental
# the mended nets have no guides yet, and they are short enough to be timed without parasitics
if {[info exists ::env(FINDER_ECO_MEND)]} {
  source [file join [file dirname [info script]] .. common eco_mend.tcl]
} else {
  estimate_parasitics -global_routing
}

# sign-off parasitics, one file a corner
set spefs $::env(FINDER_ECO_SPEF)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  if {$corner in $::env(CORNERS)} {
    read_spef -corner $corner [file join $spefs $name.spef]
  }
}

# state before repair
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# repair on the routed database
if {![info exists ::env(FINDER_ECO_MEND)]} {
  # Sign-off holds clock pins to 150 ps of slew at the typical corner. The few registers that the
  # tree left at the far end of a long trunk net get a buffer of their own beside them, which
  # adds about 0.1 ns to their latency.
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(FINDER_CLOCK_SLEW)} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
      incr count
    }
  }
  utl::info FLW 962 "$count clock pins over $::env(FINDER_CLOCK_SLEW) ns of slew given their own buffer"

  # The margins allow for the detours through the side margins, which estimates from global routing
  # miss, so nets from band A to band C came back 7% over their capacitance limit with 20%.
  repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
}
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] .. common eco_place.tcl]

set touched [dict create]
source [file join [file dirname [info script]] .. common eco_route.tcl]
