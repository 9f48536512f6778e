module finder_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            fc_resync,
  input  logic [31:0]     cfg_window,
  input  logic [19:0]     cfg_control,
  input  logic            cfg_commit,
  output logic            cfg_applied,
  output logic [2:0]      phase,
  output logic            resync,
  output logic            count_clear,
  output logic [5:0]      frame,
  output logic [4:0]      age,
  output logic [3:0][3:0] max_late,
  output logic [3:0][1:0] inject_a,
  output logic [3:0][1:0] inject_b,
  output logic [2:0]      cut,
  output logic [3:0][2:0] window,
  output logic [3:0][3:0] offset,
  output logic            drop_enable,
  output logic            stub_strobe,
  output logic [2:0]      stub_crossing
);

  // configuration set: four halves of {offset, window}, then cut, max_late, inject A, inject B
  localparam int SET_BITS = 39;
  localparam int CUT_LSB = 28;
  localparam int MAX_LATE_LSB = 31;
  localparam int INJECT_A_LSB = 35;
  localparam int INJECT_B_LSB = 37;
  localparam logic [SET_BITS-1:0] SET_RESET = {2'd0, 2'd0, 4'd15, 3'd0, {4{4'd0, 3'd3}}};

  logic                         frame_enable;
  logic                         frame_clk;
  logic                         phase1_clk;
  logic                         active_clk;
  logic [SET_BITS-1:0]          active_set;
  logic [SET_BITS-1:0]          committed_set;
  logic [3:0][SET_BITS-1:0]     block_set;
  logic [3:0]                   block_set_clk;
  logic                         block_load;
  logic                         pending;
  logic [3:0][MAX_LATE_LSB-1:0] block_correlator_set;
  logic [MAX_LATE_LSB-1:0]      close_set;
  logic                         unused_reserved_bits;

  // resync and word phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
      count_clear <= 1'b0;
      phase <= 3'b000;
    end else begin
      resync <= fc_resync;
      count_clear <= resync;
      if (resync) begin
        phase <= 3'b001;
      end else begin
        phase <= {phase[1:0], phase[2]};
      end
    end
  end

  // frame number and frames since resync
  assign frame_enable = resync || phase[2];

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      age <= '0;
    end else if (resync) begin
      frame <= '0;
      age <= '0;
    end else begin
      frame <= frame + 6'd1;
      if (age != 5'd31) begin
        age <= age + 5'd1;
      end
    end
  end

  // active set, sampled from the committed values in the cfg_commit cycle
  always_comb begin
    committed_set[SET_BITS-1:INJECT_B_LSB] = cfg_control[19:18];
    committed_set[INJECT_B_LSB-1:INJECT_A_LSB] = cfg_control[17:16];
    committed_set[INJECT_A_LSB-1:MAX_LATE_LSB] = cfg_control[11:8];
    committed_set[MAX_LATE_LSB-1:CUT_LSB] = cfg_control[2:0];
    for (int half = 0; half < 4; half++) begin
      committed_set[7*half +: 3] = cfg_window[8*half +: 3];
      committed_set[7*half+3 +: 4] = cfg_window[8*half+4 +: 4];
    end
  end

  assign unused_reserved_bits = ^{cfg_window[27], cfg_window[19], cfg_window[11], cfg_window[3], cfg_control[15:12], cfg_control[7:3]};

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (cfg_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= SET_RESET;
    end else begin
      active_set <= committed_set;
    end
  end

  // block sets, loaded when word 0 of a block's first crossing is in the input registers
  assign block_load = phase[0] && (frame[2:0] == 3'd0) && !resync;

  for (genvar k = 0; k < 4; k++) begin : g_block_set
    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (block_load && (frame[4:3] == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (block_set_clk[k])
    );

    logic [SET_BITS-1:0] stored_set;

    always_ff @(posedge block_set_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stored_set <= SET_RESET;
      end else begin
        stored_set <= active_set;
      end
    end

    assign block_set[k] = stored_set;
    assign block_correlator_set[k] = stored_set[MAX_LATE_LSB-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cfg_applied <= 1'b0;
    end else begin
      pending <= cfg_commit || (pending && !block_load);
      cfg_applied <= block_load && pending;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_decoder_settings
    assign max_late[k] = block_set[k][MAX_LATE_LSB +: 4];
    assign inject_a[k] = block_set[k][INJECT_A_LSB +: 2];
    assign inject_b[k] = block_set[k][INJECT_B_LSB +: 2];
  end

  // correlator settings, taken with the close of crossing frame - 16
  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_set <= SET_RESET[MAX_LATE_LSB-1:0];
      stub_crossing <= '0;
    end else begin
      close_set <= block_correlator_set[{!frame[4], frame[3]}];
      stub_crossing <= frame[2:0] + 3'd5;
    end
  end

  assign cut = close_set[CUT_LSB +: 3];

  for (genvar half = 0; half < 4; half++) begin : g_correlator_settings
    assign window[half] = close_set[7*half +: 3];
    assign offset[half] = close_set[7*half+3 +: 4];
  end

  // stub drops of crossing frame - 18 count only for crossings after the last resync
  assign drop_enable = (age >= 5'd18) && !resync;

  // stub set of crossing frame - 19 leaves in word 2 of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_strobe <= 1'b0;
    end else begin
      stub_strobe <= phase[1] && (age >= 5'd19) && !resync;
    end
  end

endmodule
