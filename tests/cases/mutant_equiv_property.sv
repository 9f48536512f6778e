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

  // false: the mutant sets the bit also in entries that are not valid
  wire same_bit = gold_packed_key[7*13 + 7] == gate_packed_key[7*13 + 7];

  always @(*) begin
    if (started) begin
      if (LEMMA == 1) assert (same_bit);
      else assume (same_bit);
    end
  end

endmodule
