source [file join [file dirname [info script]] .. common eco_start.tcl]

# repair on the routed database
if {![info exists ::env(ECO_MEND)]} {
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
