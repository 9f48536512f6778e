# clock net rules
# With the strip this full, global routing takes the double-spaced rule off one congested clock
# net after another and starts its overflow iterations again each time. The tree is routed
# with the default rule from the start.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 952 "default rule on $ruled clock nets"

source [file join [file dirname [info script]] antennas.tcl]
