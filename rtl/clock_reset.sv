module clock_reset (
  input  logic clk_ref,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic pll_bypass,
  input  logic test_mode,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  output logic clk_core,
  output logic clk_axi,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic request_rst_n,
  output logic core_ready_axi,
  output logic lock_core
);

  logic func_clk;
  logic divider_rst_n;
  logic axi_divider;

  // core clock: pll, reference in bypass, scan clock in test
  clock_mux u_bypass_mux (
    .clk0    (pll_clk),
    .clk1    (clk_ref),
    .select  (pll_bypass),
    .clk_out (func_clk)
  );

  clock_mux u_test_mux (
    .clk0    (func_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // the divider is reset only while both resets are asserted, so that a reset of
  // either domain alone leaves clk_axi running.
  reset_synchronizer u_divider_reset (
    .clk         (clk_core),
    .async_rst_n (rst_n | axi_aresetn),
    .release_ok  (1'b1),
    .test_mode   (test_mode),
    .sync_rst_n  (divider_rst_n)
  );

  always_ff @(posedge clk_core or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      axi_divider <= 1'b0;
    end else begin
      axi_divider <= ~axi_divider;
    end
  end

  // generated clock is defined on this cell's output
  clock_mux u_axi_mux (
    .clk0    (axi_divider),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  // lock into the core domain
  synchronizer #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (pll_lock),
    .sync_out (lock_core)
  );

  // core reset waits for lock in func
  reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_n),
    .release_ok  (lock_core | pll_bypass),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_synchronizer u_axi_reset (
    .clk         (clk_axi),
    .async_rst_n (axi_aresetn),
    .release_ok  (1'b1),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_n)
  );

  // registers that hold a request across the axi reset alone, cleared only while both resets are low
  reset_synchronizer u_request_reset (
    .clk         (clk_axi),
    .async_rst_n (rst_n | axi_aresetn),
    .release_ok  (1'b1),
    .test_mode   (test_mode),
    .sync_rst_n  (request_rst_n)
  );

  // core reset as seen by the axi slave. it is sampled, not taken as a reset, so that the
  // slave's readies and registers change only at clk_axi edges whatever rst_n does.
  logic [1:0] core_ready_stage;

  always_ff @(posedge clk_axi or negedge request_rst_n) begin
    if (!request_rst_n) begin
      core_ready_stage <= '0;
    end else begin
      core_ready_stage <= {core_ready_stage[0], core_rst_n};
    end
  end

  assign core_ready_axi = test_mode ? core_rst_n : core_ready_stage[1];

endmodule
