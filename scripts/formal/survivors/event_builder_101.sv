module mutant_properties #(
  parameter LEMMA = 0
) (
  input         clk,
  input         started,
  input  [2:0]  gold_phase,
  input  [2:0]  gate_phase,
  input  [4:0]  gold_age,
  input  [4:0]  gate_age,
  input  [2:0]  gold_merge_count,
  input  [2:0]  gate_merge_count,
  input  [1:0]  gold_uncorrectable,
  input  [1:0]  gate_uncorrectable,
  input  [21:0] gold_checked_data,
  input  [21:0] gate_checked_data,
  input         gold_slot_valid,
  input         gate_slot_valid,
  input  [10:0] gold_slot_data,
  input  [10:0] gate_slot_data
);

  // in word 1 of a close of three or four slots, the slot-2 close register of chip A already holds
  // what bank 0 reads now, which is what the mutant loads at the end of word 1. Without a pair-2 read
  // at CLUSTERS = 4 the pair-1 word stays at the bank output from word 0 on. Only an fc_resync that
  // repeats word 0 lets a pair-0 read land in between, and then the age is still 0.
  wire slot_loaded = !(gold_phase == 3'b010 && gold_age != 5'd0 && gold_merge_count > 3'd2) ||
                     {gold_slot_valid, gold_slot_data} == {!gold_uncorrectable[0], gold_checked_data[10:0]};

  always @(*) begin
    if (started) begin
      if (LEMMA == 1) assert (slot_loaded);
      else assume (slot_loaded);
    end
  end

endmodule
