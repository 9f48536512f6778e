module partition_equiv #(
  parameter TIE_WEST = 0,
  parameter TIE_EAST = 0
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  scan_in,
  input  [15:0] fea_data,
  input  [15:0] feb_data,
  input         fc_resync,
  input  [31:0] cfg_window,
  input  [19:0] cfg_control,
  input         cfg_commit,
  input  [2:0]  west_in_valid,
  input  [23:0] west_in_address,
  input  [2:0]  east_in_valid,
  input  [23:0] east_in_address
);

  wire        trigger;
  wire [26:0] west_in = TIE_WEST ? 27'd0 : {west_in_valid, west_in_address};
  wire [26:0] east_in = TIE_EAST ? 27'd0 : {east_in_valid, east_in_address};

  // original and mutant side by side, trigger high when an output or a cut point differs
  miter u_miter (
    .in_clk             (clk),
    .in_rst_n           (rst_n),
    .in_scan_en         (scan_en),
    .in_scan_in         (scan_in),
    .in_fea_data        (fea_data),
    .in_feb_data        (feb_data),
    .in_fc_resync       (fc_resync),
    .in_cfg_window      (cfg_window),
    .in_cfg_control     (cfg_control),
    .in_cfg_commit      (cfg_commit),
    .in_west_in_valid   (west_in[26:24]),
    .in_west_in_address (west_in[23:0]),
    .in_east_in_valid   (east_in[26:24]),
    .in_east_in_address (east_in[23:0]),
    .trigger            (trigger)
  );

  // one step per clock phase, from reset with the clock low
  reg        started = 1'b0;
  reg  [1:0] edges_in_reset = 2'd0;
  wire [136:0] registered_inputs = {scan_en, scan_in, fea_data, feb_data, fc_resync, cfg_window,
                                    cfg_control, cfg_commit, west_in, east_in};

  always @($global_clock) begin
    started <= 1'b1;
    if (rst_n) edges_in_reset <= 2'd0;
    else if (clk && edges_in_reset != 2'd2) edges_in_reset <= edges_in_reset + 2'd1;
    if (started) begin
      assume (clk != $past(clk));

      // partition ports are launched by registers on the rising edge (Event builder interface,
      // Partition ports)
      if (!clk) assume (registered_inputs == $past(registered_inputs));

      // core reset asserts at any time and is released by the synchronizer after its second edge
      // (Event builder specification, Resets)
      if (rst_n && !$past(rst_n)) assume (!clk && edges_in_reset == 2'd2);
    end
  end

  always @(*) begin
    if (!started) assume (!clk && !rst_n);

    // scan_en low outside scan (integration notes, Static pins)
    assume (!scan_en);

    if (started) assert (!trigger);
  end

endmodule
