# usage: HANDOFF_DB=X.odb HANDOFF_LIBS="A.lib ..." HANDOFF_SPEF=X.spef HANDOFF_SDC="A.sdc ..." HANDOFF_PORTS="p ..."
#   HANDOFF_ABSTRACTS="stub_finder" HANDOFF_OUT=flat.tsv openroad -no_init -threads 1 -exit scripts/handoff/compare_flat.tcl
source [file join [file dirname [info script]] load.tcl]
# the same origin as the model, which is written without source latency
set_clock_latency -source 0 [all_clocks]

# path end methods and clock edges are in seconds, properties in the user's unit (ns)
proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# a figure rests on an abstract where its path or its capturing clock pin is on one
proc on_abstract {pe} {
  foreach point [get_property $pe points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::env(HANDOFF_ABSTRACTS)} {
      return 1
    }
  }
  return 0
}

proc clock_origin {clock} {
  return "[get_name $clock] at [join [lmap pin [$clock sources] {get_full_name $pin}] { }]"
}

# launch clock and edge time from the path's tag, such as "396 default ^max clk_ref ^ clk_src ..."
proc launch_time {pe} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$pe path] tag] -> clock mark]} {
    error "unread path tag [[$pe path] tag]"
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# the worst figure over every endpoint, as write_timing_model takes it
#   setup: data delay - capture clock latency + setup time
#   hold: capture clock latency - data delay + hold time
#   clock to output: arrival at the port - launch edge, latest (max) or earliest (min)
proc figures {port} {
  set found {}
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    }
    foreach pe $ends {
      if {[$pe is_unconstrained]} {
        continue
      }
      set points [get_property $pe points]
      set clock [get_property $pe endpoint_clock]
      if {$direction eq "input"} {
        if {[$pe is_output_delay] || ![$pe is_check]} {
          continue
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [ns [$pe target_clk_delay]]
        set margin [ns [$pe margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        set reference [clock_origin $clock]
      } else {
        set check [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
        set value [expr {[ns [$pe data_arrival_time]] - [ns [launch_time $pe]]}]
        regexp {^\S+ \S+ \S+ (\S+) } [[$pe path] tag] -> launch
        set reference [clock_origin [sta::find_clock $launch]]
      }
      set key [list $check $reference]
      if {![dict exists $found $key] || [expr {$side eq "max" || $direction eq "input" ? $value > [lindex [dict get $found $key] 0] \
          : $value < [lindex [dict get $found $key] 0]}]} {
        dict set found $key [list $value [on_abstract $pe] [get_full_name [get_property $pe endpoint]]]
      }
    }
  }
  return $found
}

proc clocks_at {port} {
  set found {}
  foreach clock [all_clocks] {
    if {$port in [lmap pin [$clock sources] {get_full_name $pin}]} {
      lappend found $clock
    }
  }
  return $found
}

# latency of one clock's rising edge at a pin, early or late, from the helper that the constraints source
proc latency {pin clock side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [lsearch -inline -index 0 [dict keys $found] $clock]
  return [expr {$key eq "" ? "" : [ns [dict get $found $key]]}]
}

# a clock input: its insertion delay at the registers, the model's min and max_clock_tree_path
proc insertion {port clock} {
  sta::worst_slack_cmd max
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    lappend early {*}[latency $pin $name min]
    lappend late {*}[latency $pin $name max]
  }
  if {![llength $early]} {
    error "no register is clocked by $name"
  }
  return [list [list insertion_min "$name at $port"] [list [tcl::mathfunc::min {*}$early] 0 registers] \
    [list insertion_max "$name at $port"] [list [tcl::mathfunc::max {*}$late] 0 registers]]
}

# once with the constraints' derates, which the model leaves out, and once without
set results {}
foreach pass {derated plain} {
  if {$pass eq "plain"} {
    foreach side {-early -late} {
      set_timing_derate $side -cell_delay 1.0
      set_timing_derate $side -net_delay 1.0
    }
  }
  foreach port $::env(HANDOFF_PORTS) {
    set clocks [clocks_at $port]
    if {[llength $clocks] && [get_property [get_ports $port] direction] ne "input"} {
      error "$port is the forwarded clock [get_name [lindex $clocks 0]], which is not compared"
    } elseif {[llength $clocks]} {
      set found [insertion $port [lindex $clocks 0]]
    } else {
      set found [figures $port]
    }
    if {![dict size $found]} {
      error "no constrained path through $port"
    }
    dict for {key figure} $found {
      dict set results [list $port {*}$key] $pass $figure
    }
  }
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "port\tcheck\tclock\tflat_ns\tflat_derated_ns\testimate\tendpoint"
dict for {key passes} $results {
  lassign [dict get $passes plain] plain estimate endpoint
  lassign [dict get $passes derated] derated
  puts $out [join [list {*}$key [format %.3f $plain] [format %.3f $derated] $estimate $endpoint] \t]
}
close $out
puts "flat figures $::env(HANDOFF_OUT)"
