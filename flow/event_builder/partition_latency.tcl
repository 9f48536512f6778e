# mean register latency of the partition
# The partition's budgets count from the mean clock arrival at its registers, so the top's core
# registers are balanced to the partition's clock pin plus this figure, read at the slow corner
# from the partition's own database and extraction.
foreach library $::env(PARTITION_LIBS) {
  read_liberty $library
}
read_db $::env(PARTITION_ODB)
if {[file exists $::env(PARTITION_SPEF)]} {
  read_spef $::env(PARTITION_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival [get_property [lindex [all_clocks] 0] name]]
set file [open $::env(PARTITION_LATENCY) w]
puts $file [format %.4f $latency]
close $file
puts [format "partition register latency %.3f ns (slow)" $latency]
