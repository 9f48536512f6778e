# Names the cell input and net behind each gate that the stricter antenna deck reports.
# usage: ANTENNA_POINTS=GATES.txt ANTENNA_DBS="top=TOP.odb stub_finder=PART.odb" \
#   openroad -no_init -exit scripts/antenna_nets.tcl
# Each line of GATES.txt is 'cell x y' in that cell's coordinates (um). A gate of the top that
# lies inside a partition is looked up again in the partition's database, in its coordinates.
# A gate that no instance covers, or a cell with no database, is reported as not found.
foreach entry $::env(ANTENNA_DBS) {
  lassign [split $entry =] cell path
  set dbs($cell) [odb::dbDatabase_create]
  odb::read_db $dbs($cell) $path
}

proc lookup {cell x y} {
  global dbs
  if {![info exists dbs($cell)]} { return "no database for cell $cell" }
  set block [[$dbs($cell) getChip] getBlock]
  set dbu [$block getDefUnits]
  set X [expr {round($x * $dbu)}]
  set Y [expr {round($y * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$X < [$box xMin] || $X > [$box xMax] || $Y < [$box yMin] || $Y > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists dbs([$master getName])]} {
      # a macro without a database (an SRAM): its gate lies inside it, so name its nearest input pin
      set best ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set d [expr {hypot($px - $X, $py - $Y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $iterm] }
      }
      if {$best eq ""} { return "in [$inst getName] ([$master getName]), no input pin found" }
      lassign $best d iterm
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set from [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
      return "in [$inst getName] ([$master getName]), nearest input pin [[$iterm getMTerm] getName]\
        ([format %.1f [expr {$d / $dbu}]] um away) on net [$net getName], driven by $from"
    }
    if {[$master isBlock]} {
      if {[$inst getOrient] ne "R0"} { return "in [$inst getName], orientation [$inst getOrient] not followed" }
      lassign [$inst getLocation] ox oy
      set lx [expr {$x - double($ox) / $dbu}]
      set ly [expr {$y - double($oy) / $dbu}]
      return "in [$inst getName] ([$master getName]) at ([format %.2f $lx], [format %.2f $ly]): [lookup [$master getName] $lx $ly]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        set from [expr {$driver eq "NULL" ? ([llength [$net getBTerms]] ? "port" : "none") :
          "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
        lappend inputs "[[$iterm getMTerm] getName] on net [$net getName], driven by $from"
      }
    }
    return "[$inst getName] ([$master getName]) [join $inputs {; }]"
  }
  return "no instance covers it"
}

set file [open $::env(ANTENNA_POINTS)]
set count 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line cell x y
  puts "gate ($x, $y) in $cell: [lookup $cell $x $y]"
  incr count
}
close $file
puts "looked up $count gates"
