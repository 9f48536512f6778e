module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic release_ok,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_ok;
      stage2 <= stage1;
    end
  end

  // scan takes the reset straight from the pin so that it is controllable
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
