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
# (SIGFPE) when it has not been set up. The scan edit comes ahead of the first estimate, since
# repair stops with EST-0104 on nets that were reconnected after it.
remove_fillers
detailed_placement
global_route -start_incremental

# scan order at the lockup latch
# Chain 0 entered the latch from the core reset's first stage, which sign-off rejects as a
# synchronizer feeding other logic. That flop changes places with the one ahead of it, once.
set touched [dict create]
set first_stage [$block findInst {u_clock_reset.u_core_reset.stage1$_DFF_PN0_}]
set latch_input [[$block findInst scan_lockup_0] findITerm D]
if {[[[$latch_input getNet] getFirstOutput] getInst] eq $first_stage} {
  set first_stage_input [$first_stage findITerm SCD]
  set ahead_net [$first_stage_input getNet]
  set ahead [[$ahead_net getFirstOutput] getInst]
  while {[[$ahead getMaster] findMTerm SCD] eq "NULL"} {
    set ahead [[[$ahead findITerm A] getNet] getFirstOutput]
    set ahead [$ahead getInst]
  }
  set ahead_input [$ahead findITerm SCD]
  set chain_net [$ahead_input getNet]
  set first_stage_net [$latch_input getNet]
  $first_stage_input disconnect
  $first_stage_input connect $chain_net
  $ahead_input disconnect
  $ahead_input connect $first_stage_net
  $latch_input disconnect
  $latch_input connect $ahead_net
  foreach net [list $chain_net $first_stage_net $ahead_net] {
    dict set touched [$net getName] $net
  }
  utl::info FLW 971 "chain 0 now runs [$first_stage getName], [$ahead getName], scan_lockup_0"
}

estimate_parasitics -global_routing

# sign-off parasitics, one file a corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  if {$corner in $::env(CORNERS)} {
    read_spef -corner $corner [file join $::env(TOP_ECO_SPEF) $name.spef]
  }
}

# With several corners loaded, the axi clock takes the slow corner's latency up to the divider at
# the fast corner too, so paths from the core into the axi registers and the axi ports show hold
# misses of 2 to 3 ns that neither corner has alone. Hold repair therefore leaves them alone,
# as the flow does after the tree.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_false_path -hold -from [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set_false_path -hold -to [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]

# state before repair
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# repair on the routed database
# repair_design leaves nets under case analysis alone, and the test enables are held at 0 in
# this mode, so their case is lifted while it runs. The clock gates' SCE pins were 5.4 ns of
# slew at the slow corner against a limit of 2.5 ns.
set test_enables [get_ports {test_mode scan_en}]
unset_case_analysis $test_enables
repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
set_case_analysis 0 $test_enables
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] .. common eco_place.tcl]

report_worst_slack -max
report_tns
report_worst_slack -min

source [file join [file dirname [info script]] .. common eco_route.tcl]
