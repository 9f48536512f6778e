# usage: CHECK_MODE=scan CHECK_CORNER=fast CHECK_SDC=... CHECK_TOP_NETLIST=... CHECK_TOP_SPEF=...
#   CHECK_FINDER_NETLIST=... CHECK_FINDER_SPEF=... TRACE_ARGS="-path_delay min -to PIN" TRACE_REPORT=FILE
#   sta -no_init -exit scripts/trace_path.tcl
# One path of the flat top (both levels' netlists, sign-off's extraction of each), loaded as the
# flat timing check loads it, reported with the clock paths expanded, so that a slack can be split
# into the launch clock, the data path and the capture clock. It writes TRACE_REPORT and ends with
# a line "traced: N paths"; no path is an error.
if {[catch {source [file join [file dirname [info script]] check_flat_load.tcl]} message]} {
  puts "error: $message"
  exit 1
}
set report $::env(TRACE_REPORT)
file mkdir [file dirname $report]
sta::with_output_to_variable text {
  report_checks {*}$::env(TRACE_ARGS) -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3
}
set paths [regexp -all -line {^Startpoint: } $text]
set out [open $report w]
puts $out "# mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER), report_checks $::env(TRACE_ARGS)"
puts $out $text
close $out
if {!$paths} {
  puts "error: no path for $::env(TRACE_ARGS)"
  exit 1
}
puts "traced: $paths paths into $report"
