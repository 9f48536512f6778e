module secded_decoder #(
  parameter int DATA_BITS = 11
) (
  input  logic [31:0]          codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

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

  logic [4:0] syndrome;
  logic       parity_error;

  always_comb begin
    syndrome = '0;
    for (int j = 0; j < 5; j++) begin
      for (int position = 1; position < 32; position++) begin
        if (((position >> j) & 1) == 1) begin
          syndrome[j] ^= codeword[position];
        end
      end
    end
  end

  assign parity_error = ^codeword;

  // a parity error marks a single error at the syndrome position (0 is the parity bit itself)
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 5'd0);

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      data[i] = codeword[data_position(i)] ^ (parity_error && (syndrome == 5'(data_position(i))));
    end
  end

endmodule
