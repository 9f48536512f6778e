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
set listed [dict create]
foreach check {max_capacitance max_slew} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      puts $file "$check $pin"
      dict set listed $pin 1
    }
  }
}
# A net within 5% of its capacitance limit is mended too, because the round's own routing can
# push it over: a partition net at 295 fF on one extraction read 308 fF against its 300 fF after
# the next round rerouted it (run cand-1).
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 200
set text [sta::redirect_string_end]
set scene [sta::cmd_scene]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> name limit]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [dict exists $listed $name] || $limit <= 0.0} continue
  set load [expr {[[$pin net] capacitance $scene max] * 1e12}]
  if {$load >= 0.95 * $limit} {
    puts $file "max_capacitance $name"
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
