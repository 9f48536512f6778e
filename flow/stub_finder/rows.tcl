# The kit has no tap or end cap cells, so rows are only cut around the srams and their halos.
cut_rows -halo_width_x $::env(FINDER_SRAM_HALO) -halo_width_y $::env(FINDER_SRAM_HALO) -row_min_width 20
