# usage: LOADS_SPEF=SLOW.spef LOADS_LIBS="A.lib ..." LOADS_TABLE=OUT.tsv \
#   openroad -no_init -exit -db TOP.odb scripts/partition_loads.tcl
# Writes one line per output pin of every stub_finder instance: instance, port, load in pF (wire
# and load pins, the partition's own pin left out) and whether a partition_output buffer is the
# only load.

foreach lib $::env(LOADS_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "event_builder"} {
  puts "FAIL  no event_builder database loaded"
  exit 1
}
read_spef $::env(LOADS_SPEF)
set scene [sta::cmd_scene]

set table [open $::env(LOADS_TABLE) w]
set count 0
set partitions [lsort [lmap cell [get_cells -filter "ref_name == stub_finder"] {get_full_name $cell}]]
if {$partitions ne {u_finder0 u_finder1 u_finder2 u_finder3}} {
  puts "FAIL  partitions found: $partitions"
  exit 1
}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition] -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set net [$pin net]
    if {$net eq "NULL"} {
      puts $table "$partition\t$port\t0.0\tunconnected"
      incr count
      continue
    }

    # the partition's pin capacitance stands for its own internal net
    set own [[$pin liberty_port] capacitance $scene max]
    set load [expr {([$net capacitance $scene max] - $own) * 1e12}]

    set buffered no
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match partition_output_* [get_full_name [[lindex $loads 0] instance]]]} {
      set buffered yes
    }
    puts $table [format "%s\t%s\t%.5f\t%s" $partition $port $load $buffered]
    incr count
  }
}
close $table
puts "$count partition output pins written to $::env(LOADS_TABLE)"
