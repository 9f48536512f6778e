# usage: CHECK_CORNER=slow CHECK_SDC=constraints/event_builder_func.sdc CHECK_TOP_NETLIST=... CHECK_TOP_SPEF=...
#   CHECK_FINDER_NETLIST=... CHECK_FINDER_SPEF=... CHECK_REPORTS=DIR sta -no_init -exit scripts/check_insertion.tcl

set insertion_limit 5.1
set source_pin u_pll/clk_out
set reports $::env(CHECK_REPORTS)
file mkdir $reports

if {[catch {source [file join [file dirname [info script]] check_flat_load.tcl]} message]} {
  puts "FAIL  insertion $::env(CHECK_CORNER): $message"
  exit 1
}
set corner $::env(CHECK_CORNER)

# latest rising clock at every register and sram clock pin, from the pll output
# the axi registers count too, because their clock is divided from the core clock
set clock [lmap entry [get_property [get_pins $source_pin] clocks] {get_name $entry}]
set origin [get_property [get_pins $source_pin] arrival_max_rise]
if {[llength $clock] != 1 || $origin > 1e20 || $origin < -1e20} {
  puts "FAIL  insertion $corner: $source_pin carries no single clock ($clock)"
  exit 1
}
set groups {}
set unclocked {}
set reference {}
set spares 0
set table [open $reports/insertion.tsv w]
puts $table "pin\tgroup\tlatest_ns\tearliest_ns"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */*_BIST_CLK $name]} {
    continue
  }
  set clocks [lmap entry [get_property $pin clocks] {get_name $entry}]

  # a spare flop's clock pin stays tied until a change connects it to the tree
  if {![llength $clocks] && [regexp {(^|/)spare_\d+_[^/]*/CLK$} $name]} {
    incr spares
    continue
  }
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {$clocks eq {clk_ref}} {
    lappend reference $name
    continue
  }
  set latest [expr {[get_property $pin arrival_max_rise] - $origin}]
  set earliest [expr {[get_property $pin arrival_min_rise] - $origin}]
  if {[string match *u_macro/* $name]} {
    set group sram
  } elseif {[string match u_finder*/* $name]} {
    set group partition
  } elseif {"clk_core" ni $clocks} {
    set group axi
  } else {
    set group top
  }
  dict lappend groups $group [list $latest $earliest $name]
  puts $table [format "%s\t%s\t%.3f\t%.3f" $name $group $latest $earliest]
}
close $table

set worst {0.0 {}}
foreach group {top axi partition sram} {
  if {![dict exists $groups $group]} {
    puts "FAIL  insertion $corner: no $group clock pin on $clock"
    exit 1
  }
  set entries [dict get $groups $group]
  set latest [lsort -real -index 0 $entries]
  set late [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  dict set means $group $mean
  puts [format "      %-9s %5d pins  latest %.3f ns (%s)  earliest %.3f ns  mean %.3f ns" $group [llength $entries] \
    [lindex $latest end 0] [lindex $latest end 2] [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] $mean]
  if {[lindex $latest end 0] > [lindex $worst 0]} {
    set worst [list [lindex $latest end 0] [lindex $latest end 2]]
  }
}
set top_late [lmap entry [dict get $groups top] {lindex $entry 0}]
set partition_late [lmap entry [dict get $groups partition] {lindex $entry 0}]
puts [format "      skew, partition against top registers: mean %.3f ns, from %.3f to %.3f ns" \
  [expr {[dict get $means partition] - [dict get $means top]}] \
  [expr {[tcl::mathfunc::min {*}$partition_late] - [tcl::mathfunc::max {*}$top_late]}] \
  [expr {[tcl::mathfunc::max {*}$partition_late] - [tcl::mathfunc::min {*}$top_late]}]]
puts "      [llength $reference] register clock pins on clk_ref alone: [lrange $reference 0 2]"
puts "      $spares spare flop clock pins tied, left out"
if {[llength $unclocked]} {
  puts "FAIL  insertion $corner: [llength $unclocked] register clock pins without a clock: [lrange $unclocked 0 2]"
  exit 1
}

if {[lindex $worst 0] <= $insertion_limit} {
  puts [format "PASS  insertion %s: %.3f ns at most, limit %.1f ns" $corner [lindex $worst 0] $insertion_limit]
  exit 0
}
puts [format "FAIL  insertion %s: %.3f ns at %s, limit %.1f ns" $corner {*}$worst $insertion_limit]
exit 1
