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
# delay cells there pushed their neighbours aside and added a quarter of wire length, which
# global routing then missed by a thousand tracks. Detailed placement optimization wins it back,
# but the cells that it moves lose some of their hold fix. One more repair restores most of it,
# and the few tens of picoseconds that the last optimization takes again are left to the repair
# after routing, which sees the fast corner alone too.
improve_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -hold
detailed_placement -max_displacement {1000 200}
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

global_connect
orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_hold.sdc
