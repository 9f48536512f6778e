module mutant_properties #(
  parameter LEMMA = 0
) (
  input          clk,
  input          started,
  input  [7:0]   gold_close_valid,
  input  [7:0]   gate_close_valid,
  input  [87:0]  gold_close_data,
  input  [87:0]  gate_close_data,
  input  [30:0]  gold_close_set,
  input  [30:0]  gate_close_set,
  input  [2:0]   gold_west_import_valid,
  input  [2:0]   gate_west_import_valid,
  input  [11:0]  gold_west_import_near,
  input  [11:0]  gate_west_import_near,
  input  [2:0]   gold_east_import_valid,
  input  [2:0]   gate_east_import_valid,
  input  [11:0]  gold_east_import_near,
  input  [11:0]  gate_east_import_near,
  input  [2:0]   gold_chip_b_west_valid,
  input  [2:0]   gate_chip_b_west_valid,
  input  [11:0]  gold_chip_b_west_near,
  input  [11:0]  gate_chip_b_west_near,
  input  [2:0]   gold_phase,
  input  [2:0]   gate_phase,
  input  [4:0]   gold_age,
  input  [4:0]   gate_age,
  input  [50:0]  gold_slot_count,
  input  [50:0]  gate_slot_count,
  input  [2:0]   gold_read_count,
  input  [2:0]   gate_read_count,
  input  [1:0]   gold_read_enable,
  input  [1:0]   gate_read_enable,
  input  [0:0]   gold_read_issued,
  input  [0:0]   gate_read_issued,
  input  [2:0]   gold_merge_count,
  input  [2:0]   gate_merge_count,
  input  [1:0]   gold_uncorrectable,
  input  [1:0]   gate_uncorrectable,
  input  [21:0]  gold_checked_data,
  input  [21:0]  gate_checked_data,
  input  [0:0]   gold_slot_valid,
  input  [0:0]   gate_slot_valid,
  input  [10:0]  gold_slot_data,
  input  [10:0]  gate_slot_data,
  input  [7:0]   gold_seed_valid,
  input  [7:0]   gate_seed_valid,
  input  [79:0]  gold_seed_position,
  input  [79:0]  gate_seed_position,
  input  [7:0]   gold_seed_half,
  input  [7:0]   gate_seed_half,
  input  [63:0]  gold_seed_address,
  input  [63:0]  gate_seed_address,
  input  [7:0]   gold_outer_valid,
  input  [7:0]   gate_outer_valid,
  input  [63:0]  gold_outer_address,
  input  [63:0]  gate_outer_address,
  input  [2:0]   gold_chip_a_east_valid,
  input  [2:0]   gate_chip_a_east_valid,
  input  [11:0]  gold_chip_a_east_near,
  input  [11:0]  gate_chip_a_east_near,
  input  [14:0]  gold_group_best_00,
  input  [14:0]  gate_group_best_00,
  input  [14:0]  gold_group_best_01,
  input  [14:0]  gate_group_best_01,
  input  [14:0]  gold_group_best_02,
  input  [14:0]  gate_group_best_02,
  input  [14:0]  gold_group_best_03,
  input  [14:0]  gate_group_best_03,
  input  [14:0]  gold_group_best_10,
  input  [14:0]  gate_group_best_10,
  input  [14:0]  gold_group_best_11,
  input  [14:0]  gate_group_best_11,
  input  [14:0]  gold_group_best_12,
  input  [14:0]  gate_group_best_12,
  input  [14:0]  gold_group_best_13,
  input  [14:0]  gate_group_best_13,
  input  [7:0]   gold_stub_valid,
  input  [7:0]   gate_stub_valid,
  input  [103:0] gold_stub_key,
  input  [103:0] gate_stub_key,
  input  [7:0]   gold_keep,
  input  [7:0]   gate_keep,
  input  [7:0]   gold_selected_valid,
  input  [7:0]   gate_selected_valid,
  input  [103:0] gold_selected_key,
  input  [103:0] gate_selected_key,
  input  [111:0] gold_first_stage,
  input  [111:0] gate_first_stage,
  input  [111:0] gold_second_stage,
  input  [111:0] gate_second_stage
);

  reg counts_bounded;
  integer k;

  always @(*) begin
    counts_bounded = gold_read_count <= 3'd4 && gold_merge_count <= 3'd4;
    for (k = 0; k < 17; k = k + 1)
      if (gold_slot_count[3*k +: 3] > 3'd4) counts_bounded = 1'b0;
  end

  // step 1, the original ring of chip A: without a pair-2 read at CLUSTERS = 4, bank 0 keeps the
  // pair-1 word from word 0 to word 1, so the slot-2 register holds what the mutant loads at the end
  // of word 1. Only an fc_resync that repeats word 0 lets a pair-0 read land in between, and the age
  // is then 0.
  wire phase_valid = gold_phase == 3'b000 || gold_phase == 3'b001 || gold_phase == 3'b010 ||
                     gold_phase == 3'b100;
  wire no_pair2_read = gold_phase != 3'b100 || !gold_read_enable[0];
  wire no_read_landing = !(gold_phase == 3'b001 && gold_age != 5'd0) || !gold_read_issued;
  wire slot_loaded = !(gold_phase == 3'b010 && gold_age != 5'd0 && gold_merge_count > 3'd2) ||
                     {gold_slot_valid, gold_slot_data} == {!gold_uncorrectable[0], gold_checked_data[10:0]};

  // step 2, both copies: the correlator takes the same slot-2 word except in the first word 2 after
  // an fc_resync
  wire slot_same = !(gold_phase == 3'b100 && gold_age != 5'd0) ||
                   {gold_slot_valid, gold_slot_data} == {gate_slot_valid, gate_slot_data};

  // step 3, both copies: the other close registers, the control and the imports, which the mutant
  // never reaches
  wire inputs_same = (gold_close_valid & 8'hfb) == (gate_close_valid & 8'hfb) &&
    (gold_close_data & ~(88'h7ff << 22)) == (gate_close_data & ~(88'h7ff << 22)) &&
    gold_phase == gate_phase && gold_age == gate_age && gold_close_set == gate_close_set &&
    gold_west_import_valid == gate_west_import_valid &&
    gold_west_import_near == gate_west_import_near &&
    gold_east_import_valid == gate_east_import_valid &&
    gold_east_import_near == gate_east_import_near &&
    gold_chip_b_west_valid == gate_chip_b_west_valid && gold_chip_b_west_near == gate_chip_b_west_near;

  // step 4, flush from the first word 2 after an fc_resync: width cut and seed registers from age 2
  wire samples_same = gold_age < 5'd2 ||
    (gold_seed_valid == gate_seed_valid && gold_seed_position == gate_seed_position &&
    gold_seed_half == gate_seed_half && gold_seed_address == gate_seed_address &&
    gold_outer_valid == gate_outer_valid && gold_outer_address == gate_outer_address &&
    gold_chip_a_east_valid == gate_chip_a_east_valid &&
    gold_chip_a_east_near == gate_chip_a_east_near);

  // step 5, group_best in word 2, taken in word 1 from seed registers of age 2 or more
  wire best_taken_same = !(gold_phase == 3'b100 && gold_age >= 5'd2) ||
    (gold_group_best_00 == gate_group_best_00 && gold_group_best_01 == gate_group_best_01 &&
    gold_group_best_02 == gate_group_best_02 && gold_group_best_03 == gate_group_best_03 &&
    gold_group_best_10 == gate_group_best_10 && gold_group_best_11 == gate_group_best_11 &&
    gold_group_best_12 == gate_group_best_12 && gold_group_best_13 == gate_group_best_13);

  // step 6, group_best from age 3
  wire best_same = gold_age < 5'd3 ||
    (gold_group_best_00 == gate_group_best_00 && gold_group_best_01 == gate_group_best_01 &&
    gold_group_best_02 == gate_group_best_02 && gold_group_best_03 == gate_group_best_03 &&
    gold_group_best_10 == gate_group_best_10 && gold_group_best_11 == gate_group_best_11 &&
    gold_group_best_12 == gate_group_best_12 && gold_group_best_13 == gate_group_best_13);

  // step 7, stub_valid and stub_key from age 4
  wire stubs_same = gold_age < 5'd4 ||
    (gold_stub_valid == gate_stub_valid && gold_stub_key == gate_stub_key);

  // step 8, keep from age 5
  wire keep_same = gold_age < 5'd5 ||
    (gold_keep == gate_keep);

  // step 9, selected_valid and selected_key from age 6
  wire selected_same = gold_age < 5'd6 ||
    (gold_selected_valid == gate_selected_valid && gold_selected_key == gate_selected_key);

  // step 10, first sorter stage from age 7
  wire first_same = gold_age < 5'd7 ||
    (gold_first_stage == gate_first_stage);

  // step 11, second sorter stage from age 8. stub_strobe needs age 19.
  wire second_same = gold_age < 5'd8 ||
    (gold_second_stage == gate_second_stage);

  always @(*) begin
    if (started) begin
      if (LEMMA == 1) begin
        assert (phase_valid);
        assert (counts_bounded);
        assert (no_pair2_read);
        assert (no_read_landing);
        assert (slot_loaded);
      end else begin
        assume (phase_valid);
        assume (counts_bounded);
        assume (no_pair2_read);
        assume (no_read_landing);
        assume (slot_loaded);
      end
      if (LEMMA == 2) assert (slot_same);
      else if (LEMMA == 0 || LEMMA > 2) assume (slot_same);
      if (LEMMA == 3) assert (inputs_same);
      else if (LEMMA == 0 || LEMMA > 3) assume (inputs_same);
      if (LEMMA == 4) assert (samples_same);
      else if (LEMMA == 0 || LEMMA > 4) assume (samples_same);
      if (LEMMA == 5) assert (best_taken_same);
      else if (LEMMA == 0 || LEMMA > 5) assume (best_taken_same);
      if (LEMMA == 6) assert (best_same);
      else if (LEMMA == 0 || LEMMA > 6) assume (best_same);
      if (LEMMA == 7) assert (stubs_same);
      else if (LEMMA == 0 || LEMMA > 7) assume (stubs_same);
      if (LEMMA == 8) assert (keep_same);
      else if (LEMMA == 0 || LEMMA > 8) assume (keep_same);
      if (LEMMA == 9) assert (selected_same);
      else if (LEMMA == 0 || LEMMA > 9) assume (selected_same);
      if (LEMMA == 10) assert (first_same);
      else if (LEMMA == 0 || LEMMA > 10) assume (first_same);
      if (LEMMA == 11) assert (second_same);
      else if (LEMMA == 0 || LEMMA > 11) assume (second_same);
    end
  end

endmodule
