module secded_encoder #(
  parameter int DATA_BITS = 11
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          codeword
);

  // hamming position of data bit i, skipping the check positions 1, 2, 4, 8 and 16
  function automatic int data_position(int index);
    int position;
    int found;
    position = 0;
    found = -1;
    while (found < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        found++;
      end
    end
    return position;
  endfunction

  logic [31:0] spread;

  always_comb begin
    spread = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      spread[data_position(i)] = data[i];
    end
  end

  // check bits and overall parity
  always_comb begin
    codeword = spread;
    for (int j = 0; j < 5; j++) begin
      for (int position = 3; position < 32; position++) begin
        if (((position >> j) & 1) == 1) begin
          codeword[1 << j] ^= spread[position];
        end
      end
    end
    codeword[0] = ^codeword[31:1];
  end

endmodule
