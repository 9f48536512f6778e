# deliberate faults on the spare clusters, one a copy (FAULT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# odb refuses edits on dont_touch cells and nets, so the hold is lifted for the edit and put back
proc edit {names body} {
  set block [ord::get_db_block]
  set objects [lmap name $names {$block findInst $name}]
  foreach object $objects {
    $object setDoNotTouch 0
    foreach iterm [$object getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  uplevel 1 $body
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

if {$fault eq "missing_cluster"} {
  # the cluster nearest to the most registers goes
  set centres {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      dict set centres $cluster [$inst getLocation]
    }
  }
  set served {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set nearest ""
    dict for {cluster point} $centres {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $cluster $distance]
      }
    }
    dict incr served [lindex $nearest 0]
  }
  set victim [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
  foreach inst [$block getInsts] {
    if {[string match spare_${victim}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  puts "cluster $victim removed, nearest to [dict get $served $victim] registers"
} elseif {$fault eq "untied_input"} {
  edit spare_0_nand2_1 {
    [[$block findInst spare_0_nand2_1] findITerm A] disconnect
  }
} elseif {$fault eq "loaded_output"} {
  edit {spare_0_inv_1 spare_1_inv_1} {
    set net [odb::dbNet_create $block fault_spare_load]
    [[$block findInst spare_0_inv_1] findITerm Y] connect $net
    [[$block findInst spare_1_inv_1] findITerm A] connect $net
  }
} elseif {$fault eq "scattered"} {
  edit spare_0_xor2_1 {
    set inst [$block findInst spare_0_xor2_1]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 80.0]}] $y
    $inst setPlacementStatus $status
  }
} elseif {$fault eq "free_gate"} {
  [$block findInst spare_0_mux2_1] setDoNotTouch 0
} else {
  error "no fault $fault"
}
write_db $::env(FAULT_ODB)
