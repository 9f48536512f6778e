# usage: CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=... CHECK_TOP_NETLIST=... CHECK_TOP_SPEF=...
#   CHECK_FINDER_NETLIST=... CHECK_FINDER_SPEF=... CHECK_REPORTS=DIR sta -no_init -exit scripts/check_flat_timing.tcl

set mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_BUDGETS)]} {
  source $::env(CHECK_BUDGETS)
} else {
  source [file join [file dirname [info script]] .. constraints stub_finder_budgets.tcl]
}
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# OpenSTA has no query for a clock's uncertainty, so the setup value is kept as the SDC sets it
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  if {[lindex $args 0] eq "-setup"} {
    set ::setup_uncertainty [lindex $args 1]
  }
  uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
}

if {[catch {source [file join [file dirname [info script]] check_flat_load.tcl]} message]} {
  puts "FAIL  flat timing $mode $::env(CHECK_CORNER): $message"
  exit 1
}
set corner $::env(CHECK_CORNER)
set failures 0
proc verdict {ok item text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}
proc ns {value} {
  return [format %.3f [sta::time_sta_ui $value]]
}

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  verdict [expr {$count == 0 && $worst >= 0.0}] $check "wns [ns $worst] ns, tns [ns $total] ns, $count failing endpoints"
}
report_checks -path_delay max -group_path_count 5 -format end > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/setup_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $reports/hold_path.rpt

# parasitics
# drivers without loads (unread inputs, the srams' unused port A outputs, tree dummy loads) carry no net to annotate
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
set partial {}
set unparsed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section missing
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    if {$loads} {
      lappend $section $name
    }
  } elseif {[string trim $line] ne "" && !([regexp {^  \S} $line] && $section eq "partial")} {
    lappend unparsed $line
  }
}
set listing [open $reports/unannotated.txt w]
puts $listing [join [concat [lmap name $missing {list unannotated $name}] [lmap name $partial {list partial $name}]] \n]
close $listing
verdict [expr {![llength $missing] && ![llength $partial] && ![llength $unparsed]}] parasitics \
  "[llength $missing] loaded drivers unannotated [lrange $missing 0 2], [llength $partial] partially [lrange $partial 0 2], [llength $unparsed] lines unread [lrange $unparsed 0 1]"

# endpoints inside the partitions without a constraint from the top's sdc
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained [lmap line [split $setup_text \n] {expr {[regexp {^  (\S+)$} $line -> name] ? $name : [continue]}}]
set inner [lsearch -all -inline $unconstrained u_finder*]
verdict [expr {![llength $inner]}] constrained \
  "[llength $inner] unconstrained endpoints in the partitions [lrange $inner 0 2], [expr {[llength $unconstrained] - [llength $inner]}] at the top [lrange [lsearch -all -inline -not $unconstrained u_finder*] 0 2]"

# clock reference of each partition
# each partition port is held to the budget table that the partition was signed off against,
# in every mode; the budgets count from the mean clock arrival at the partition's registers,
# midway between early and late, with the srams left out as in the partition's own constraints
set register_pins [all_registers -clock_pins]
set boundary [open $reports/boundary.tsv w]
puts $boundary "instance\tport\tdirection\tarrival_from_clock_pin_ns\tarrival_from_mean_ns\tleft_outside_ns\tbudget_ns\tsetup_slack_ns\thold_slack_ns\tresult"
foreach index {0 1 2 3} {
  set instance u_finder$index
  set latencies {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {[string match $instance/* $name] && ![string match *u_macro* $name]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$late > -1e20 && $early < 1e20} {
        lappend latencies [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {![llength $latencies]} {
    verdict 0 "budgets $instance" "no clocked register found"
    continue
  }
  set reference [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set clock_pin [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction==input"] {
    get_property $pin arrival_min_rise}]]
  set clock [get_property [lindex [get_pins -of_objects [get_nets $instance/clk] -filter "direction==input"] 0] clocks]
  set period [get_property $clock period]

  # inputs: arrival at the first cells inside, which includes the short wire from the pin
  # outputs: what is left of the period after the partition's own output, before uncertainty
  set worst_input {-1e9 {}}
  set least_left {1e9 {}}
  set setup_slack {1e9 {}}
  set hold_slack {1e9 {}}
  set over 0
  foreach port [get_pins $instance/*] {
    set port_name [string range [get_full_name $port] [string length $instance/] end]
    if {$port_name in {clk}} {
      continue
    }
    set direction [get_property $port direction]
    set inner [get_pins -quiet -of_objects [get_nets -quiet $instance/$port_name] -filter "direction==[expr {$direction eq "input" ? "input" : "output"}]"]
    set arrival -1e30
    set setup 1e30
    set hold 1e30
    foreach pin $inner {
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {$arrival < -1e20} {
      puts $boundary "$instance\t$port_name\t$direction\t-\t-\t-\t-\t-\t-\tunclocked"
      continue
    }
    if {$setup < [lindex $setup_slack 0]} {
      set setup_slack [list $setup $port_name]
    }
    if {$hold < [lindex $hold_slack 0]} {
      set hold_slack [list $hold $port_name]
    }
    set from_pin [expr {$arrival - $clock_pin}]
    set from_mean [expr {$arrival - $reference}]
    set port_budget [finder_budget::outside_of $mode $port_name]
    if {$direction eq "input"} {
      set ok [expr {$from_mean <= $port_budget}]
      if {$from_mean > [lindex $worst_input 0]} {
        set worst_input [list $from_mean $port_name]
      }
      set left -
    } else {
      set left [expr {$period - $::setup_uncertainty - $from_mean}]
      set ok [expr {$left >= $port_budget}]
      if {$left < [lindex $least_left 0]} {
        set least_left [list $left $port_name]
      }
      set left [format %.3f $left]
    }
    if {!$ok} {
      incr over
    }
    puts $boundary [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.1f\t%.3f\t%.3f\t%s" $instance $port_name $direction $from_pin $from_mean \
      $left $port_budget $setup $hold [expr {$ok ? "met" : "over budget"}]]
  }
  puts [format "      %-22s setup slack %.3f ns (%s), hold slack %.3f ns (%s) on paths through the ports" \
    "crossing $instance" {*}$setup_slack {*}$hold_slack]
  set text [format \
    "latest input %.3f ns after the mean clock (%s), least left outside %.3f ns (%s), clock pin %.3f ns before the mean, %d ports over budget" \
    [lindex $worst_input 0] [lindex $worst_input 1] [lindex $least_left 0] [lindex $least_left 1] \
    [expr {$reference - $clock_pin}] $over]
  verdict [expr {$over == 0}] "budgets $instance" $text
}
close $boundary

# pll interface
# slack through each pin, and the setup and hold that the pll's library asks at its own pins
set pll [open $reports/pll.tsv w]
puts $pll "pin\tsetup_slack_ns\thold_slack_ns\tmargin_setup_ns\tmargin_hold_ns"
foreach pin [concat [get_ports {pll_enable pll_config[*] pll_lock}] [get_pins {u_pll/enable u_pll/config[*]}]] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set margins {- -}
  if {[string match u_pll/* [get_full_name $pin]]} {
    set margins {}
    foreach side {max min} {
      set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
      lappend margins [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] margin]]] : "none"}]
    }
  }
  puts $pll [format "%s\t%s\t%s\t%s\t%s" [get_full_name $pin] \
    [expr {abs($setup) > 1e20 ? "unconstrained" : [format %.3f $setup]}] [expr {abs($hold) > 1e20 ? "unconstrained" : [format %.3f $hold]}] {*}$margins]
}
close $pll

if {$failures} {
  puts "FAIL  flat timing $mode $corner: $failures items failed"
  exit 1
}
puts "PASS  flat timing $mode $corner"
