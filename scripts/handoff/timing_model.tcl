# usage: HANDOFF_DB=X.odb HANDOFF_LIBS="A.lib ..." HANDOFF_SPEF=X.spef HANDOFF_SDC="A.sdc ..." HANDOFF_CELL=NAME
#   HANDOFF_CORNER=slow HANDOFF_OUT=NAME_slow.lib openroad -no_init -threads 1 -exit scripts/handoff/timing_model.tcl
set cell $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)

source [file join [file dirname [info script]] load.tcl]
# the model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(HANDOFF_OUT)
puts "model $::env(HANDOFF_OUT)"
