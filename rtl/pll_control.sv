module pll_control (
  input  logic       clk_ref,
  input  logic       pll_enable,
  input  logic [7:0] pll_config,
  input  logic       lock,
  output logic       enable_q,
  output logic [7:0] config_q,
  output logic       pll_lock
);

  // no reset and no scan here, so that neither a core reset nor shifting can move
  // the pll pins.
  always_ff @(posedge clk_ref) begin
    enable_q <= pll_enable;
    config_q <= pll_config;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk      (clk_ref),
    .rst_n    (1'b1),
    .async_in (lock),
    .sync_out (pll_lock)
  );

endmodule
