source [file join [file dirname [info script]] .. common eco_start.tcl]

# A round in another mode than func (ECO_HOLD_ONLY) repairs hold alone, so that it leaves the
# func round's repair as it stands.
set full_round [expr {![info exists ::env(ECO_HOLD_ONLY)] && "slow" in $::env(CORNERS)}]
set new_cells [expr {$full_round && ![info exists ::env(ECO_MEND)]}]

# partition outputs
# A partition's view assumes at each output the load of constraints/stub_finder_loads.sdc, and its
# output buffer is sized for it. Only an output whose net loads the pin with more gets a buffer
# beside its pin, in the strip. The load is taken as the partition loads were, from sign-off's
# extraction without the partition's own pin capacitance.
if {$new_cells} {
  set assumed [dict create]
  set file [open [file join [file dirname [info script]] .. .. constraints stub_finder_loads.sdc]]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_load (\S+) \[get_ports \{(.+)\}\]} $line -> load port]} {
      dict set assumed $port $load
    }
  }
  close $file

  set scene [sta::cmd_scene]
  set buffered 0
  foreach partition [get_cells -filter "ref_name == stub_finder"] {
    foreach pin [get_pins -of_objects $partition -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set port [get_property $pin lib_pin_name]
      set load [expr {([[$pin net] capacitance $scene max] - [[$pin liberty_port] capacitance $scene max]) * 1e12}]
      if {$load <= [dict get $assumed $port]} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 8.0}]] \
        -buffer_name partition_output_$buffered -net_name partition_output_$buffered
      utl::info FLW 979 [format "%s drives %.3f pF, over the %.3f pF of its view" [get_full_name $pin] $load [dict get $assumed $port]]
      incr buffered
    }
  }
  utl::info FLW 977 "$buffered partition outputs buffered at their pins"
}

# repair on the routed database
# repair_design leaves nets under case analysis alone, and the test enables are held at 0 in
# this mode, so their case is lifted while it runs.
if {$new_cells} {
  set test_enables [get_ports {test_mode scan_en}]
  unset_case_analysis $test_enables
  repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
  set_case_analysis 0 $test_enables
}

# long wires on failing paths
# The strip is 3.3 mm long, and placement's repair leaves some gates driving several hundred microns
# of wire under their slew and capacitance limits, which repair_design therefore leaves alone and
# setup repair does not rebuffer (a nor4_2 on the paths to the merger's queue clock-gate enables
# drove 590 um with a 2.08 ns edge, run rel-6). Every gate whose output edge is over 0.8 ns on a
# failing path first gets a strong buffer beside its output, a tenth of the way towards the middle
# of its loads, which then drives the wire; a buffer halfway along leaves a weak gate half the wire
# (run rel-7).
if {$new_cells} {
  set wired 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.8} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_* [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sx 0
    set sy 0
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} continue
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
    if {!$loads} continue
    lassign [$iterm getAvgXY] found dx dy
    set x [ord::dbu_to_microns [expr {$dx + ($sx / $loads - $dx) / 10}]]
    set y [ord::dbu_to_microns [expr {$dy + ($sy / $loads - $dy) / 10}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name wire_buffer_$wired -net_name wire_buffer_$wired
    utl::info FLW 983 [format "%s (%s): edge %.3f ns, slack %.3f ns, buffered at %.1f %.1f" \
      [get_full_name $pin] [$master getName] $slew $slack $x $y]
    incr wired
  }
  utl::info FLW 984 "$wired long wires on failing paths buffered at their drivers"
}

# A mending round repairs setup by sizing cells and swapping pins alone: rebuffering and cloning
# build trees from the stored global routes, which stopped repair after four rounds (RSZ-0074,
# run ev-r6, eco5).
# The first round's setup repair is capped at 200 iterations: beyond its gain, incremental global
# routing stopped with an edge usage wrapped below zero (GRT-0228, run rel-6).
if {$new_cells} {
  repair_timing_helper -setup -max_iterations 200
} elseif {$full_round} {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing_helper -hold

# ports without a buffer
# The flow buffers no port under case analysis (pll_bypass, test_mode), and a scan chain may end on
# a register whose output also feeds logic, so every port that meets logic gets a buffer here. The
# buffers come after repair, which would look for global routes of their new nets. They are added
# in the mending rounds, as in run ev-r6, whose first round had no port buffering.
# The port keeps its net's name and the net on the logic's side becomes port_net_N. A port net
# named like its buffer (port_buffer_N) was left without parasitics by the extraction (run ev-r6).
proc plain_load {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]
    || [string match sg13g2_antenna* $name] || [string match sg13g2_tie* $name]}]
}

if {$full_round && !$new_cells} {
  set ported {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic [lsearch -all -inline -not [lmap iterm [$net getITerms] {plain_load $iterm}] 1]
    if {![llength $logic]} continue
    set index 0
    while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] port_buffer_$index]
    set name [$net getName]
    $net rename port_net_$index
    set outside [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $outside
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $outside
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $outside
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ported [$bterm getName]
  }
  utl::info FLW 978 "[llength $ported] ports buffered: $ported"
}

# spaced partition outputs
# A partition output whose buffer legalization could not place beside its pin drives the net to it
# from the partition's own output buffer, sized for no more than the load in its view. On eco5 of
# run ev-r6, u_finder0's event_corrected[1] drives 189 fF over 211 um, 121 fF of it coupling, and
# leaves 0.131 ns less than its budget outside the partition. With ECO_SPACED_OUTPUTS set, a round
# routes each such net longer than 100 um again at twice the spacing on every layer.
set spaced {}
if {$full_round && [info exists ::env(ECO_SPACED_OUTPUTS)]} {
  create_ndr -name partition_output -spacing {*2}
  foreach inst [$block getInsts] {
    if {![string match partition_output_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    set span [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$span dx] + [$span dy]}]] <= 100.0} continue
    assign_ndr -ndr partition_output -net [$net getName]
    # reconnecting the buffer marks the net for incremental global routing
    $input disconnect
    $input connect $net
    lappend spaced $net
  }
  utl::info FLW 981 "[llength $spaced] partition output nets to route again at twice the spacing"
}

source [file join [file dirname [info script]] .. common eco_place.tcl]

report_worst_slack -max
report_tns
report_worst_slack -min

source [file join [file dirname [info script]] .. common eco_route.tcl]
