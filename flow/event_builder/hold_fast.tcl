source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# fast-corner hold
# The tree and its repair run with the slow corner alone, because with both corners in one
# session the axi clock takes the slow corner's latency up to its divider at the fast corner
# too, and hold repair then chases misses that neither corner has. Hold at the fast corner is
# repaired here, with that corner alone, as sign-off times it.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# the strip is nearly full around the block builder, so cells may move as far as after the tree
detailed_placement -max_displacement {1000 200}

# The strip is close to full where the block builder stands, and legalizing about a thousand new
# delay cells there pushed its neighbours aside and added 5% of wire length, which global
# routing then missed by a thousand tracks. Detailed placement optimization wins it back.
improve_placement
optimize_mirroring

# the cells that legalization moved far lose some of their hold fix, which a second pass restores
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -hold
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

global_connect
orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_hold.sdc
