# The kit has no tap or end cap cells, so rows are only cut around the srams and their halos.
cut_rows -halo_width_x $::env(FINDER_SRAM_HALO) -halo_width_y $::env(FINDER_SRAM_HALO) -row_min_width 20

# side margins
# Rails in the margins beside the srams would bring via stacks under the TopMetal1 straps, which
# take Metal2 and Metal4 tracks from the only path between the bands, so those rows go.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(FINDER_SRAM_HALO)]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FINDER_SRAM)} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] > [$box yMin] - $halo && [$span yMin] < [$box yMax] + $halo
        && ([$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax])} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::info FLW 905 "removed $removed rows beside the srams"
