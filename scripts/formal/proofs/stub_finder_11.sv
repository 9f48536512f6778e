module mutant_properties #(
  parameter LEMMA = 0
) (
  input          clk,
  input          started,
  input  [2:0]   gold_phase,
  input  [2:0]   gate_phase,
  input  [7:0]   gold_packed_valid,
  input  [7:0]   gate_packed_valid,
  input  [103:0] gold_packed_key,
  input  [103:0] gate_packed_key
);

  // in the word-1 cycle, when selected_key takes it, a valid eighth entry already has address bit 6
  // set: eight kept stubs leave chip B no outer cluster and no candidate from chip A, so its last
  // seed pairs only with the east import, at an address of 240 or more
  wire eighth_set = !(gold_phase[1] && gold_packed_valid[7]) || gold_packed_key[7*13 + 7];

  always @(*) begin
    if (started) begin
      if (LEMMA == 1) assert (eighth_set);
      else assume (eighth_set);
    end
  end

endmodule
