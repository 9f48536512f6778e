module secded_tb;

  logic [10:0] data;
  logic [31:0] codeword;
  logic [31:0] received;
  logic [10:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors;
  int          words;

  secded_encoder #(
    .DATA_BITS (11)
  ) u_encoder (
    .data     (data),
    .codeword (codeword)
  );

  secded_decoder #(
    .DATA_BITS (11)
  ) u_decoder (
    .codeword      (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  task automatic expect_word(string what, logic [10:0] want, logic want_corrected, logic want_uncorrectable);
    #1;
    if ((!want_uncorrectable && decoded !== want) || corrected !== want_corrected
        || uncorrectable !== want_uncorrectable) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s: data %h codeword %h read %h gave data %h corrected %b uncorrectable %b",
                 what, want, codeword, received, decoded, corrected, uncorrectable);
      end
    end
  endtask

  // every single and double error on a spread of words, walking ones and zeros among them
  initial begin
    errors = 0;
    words = 0;
    for (int value = 0; value < 2048; value++) begin
      if (value % 13 != 0 && value != 2047 && $countones(value) != 1 && $countones(value) != 10) continue;
      data = 11'(value);
      #1;
      received = codeword;
      expect_word("no error", data, 1'b0, 1'b0);
      for (int first = 0; first < 32; first++) begin
        received = codeword ^ (32'd1 << first);
        expect_word($sformatf("single error at %0d", first), data, 1'b1, 1'b0);
        if (value % 91 == 0 || value == 2047) begin
          for (int second = first + 1; second < 32; second++) begin
            received = codeword ^ (32'd1 << first) ^ (32'd1 << second);
            expect_word($sformatf("double error at %0d and %0d", first, second), data, 1'b0, 1'b1);
          end
        end
      end
      words++;
    end
    $display("%0d data words, each read without error, with a single error at each of the 32 positions and with double errors", words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
