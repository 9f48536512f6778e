source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc

# pins over their limits on sign-off's extraction
# The list is written in a session of its own, because the repair session must make its edits
# before it reads any parasitics (EST-0104).
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  if {$corner in $::env(CORNERS)} {
    read_spef -corner $corner [file join $::env(ECO_SPEF) $name.spef]
  }
}

# A last round also lists the nets that only another mode times, with the given ports' case
# lifted, and register clock pins over ECO_CLOCK_SLEW, a slow-corner figure that stands for
# sign-off's clock slew limit at the typical corner.
if {[info exists ::env(ECO_FREE_CASE)]} {
  unset_case_analysis [get_ports $::env(ECO_FREE_CASE)]
}

set file [open $::env(ECO_VIOLATORS) w]
foreach check {max_capacitance max_slew} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      puts $file "$check $pin"
    }
  }
}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      puts $file "max_slew [get_full_name $pin]"
    }
  }
}
close $file
puts "violators written to $::env(ECO_VIOLATORS)"
