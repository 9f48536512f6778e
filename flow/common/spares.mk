# spare cell clusters, placed by flow/common/spares.tcl after global placement
export SPARE_CELLS ?= sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1
export SPARE_TIE_LOW ?= sg13g2_tielo
export SPARE_TIE_HIGH ?= sg13g2_tiehi
export SPARE_HIGH_PINS ?= RESET_B
