module block_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             resync,
  input  logic             crossing_last,
  input  logic [3:0][2:0]  stub_drop,
  input  logic             block_close,
  input  logic [5:0]       close_count,
  input  logic             close_overflow,
  input  logic [20:0]      close_block,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][3:0]  lane_group,
  input  logic [3:0][17:0] lane_data,
  input  logic             lane_buffer,
  output logic             stream_active,
  output logic [1:0]       stream_block,
  output logic [31:0]      ser_data,
  output logic             ser_start
);

  localparam int SLOTS = 40;
  localparam int WORDS = 24;

  // a partition gives the drop count of a crossing with the stub set of the
  // crossing before. The merger marks the last crossing two cycles after its
  // strobe, so the drops are delayed by as much and a block's window ends with its
  // last stub set.
  logic drop_arrived;
  logic drop_seen;
  logic finder_overflow;
  logic pending_finder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_arrived    <= 1'b0;
      drop_seen       <= 1'b0;
      finder_overflow <= 1'b0;
      pending_finder  <= 1'b0;
    end else begin
      drop_arrived <= (|stub_drop) & ~resync;
      drop_seen    <= drop_arrived & ~resync;
      if (resync) begin
        finder_overflow <= 1'b0;
      end else if (crossing_last) begin
        finder_overflow <= drop_seen;
      end else begin
        finder_overflow <= finder_overflow | drop_seen;
      end
      if (crossing_last) begin
        pending_finder <= finder_overflow;
      end
    end
  end

  // two block buffers, each slot written once per block through its own gate
  logic [1:0][SLOTS-1:0][17:0] slot;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        slot_clk;
      logic [17:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_valid[s % 4] & (lane_group[s % 4] == 4'(s / 4)) & (lane_buffer == 1'(b))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= lane_data[s % 4];
        end
      end

      assign slot[b][s] = value;
    end
  end

  // header of the next block, started a fixed time after its last crossing
  logic [2:0]  countdown;
  logic [5:0]  pending_count;
  logic        pending_overflow;
  logic [20:0] pending_block;
  logic        start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown        <= '0;
      pending_count    <= '0;
      pending_overflow <= 1'b0;
      pending_block    <= '0;
    end else begin
      if (resync) begin
        countdown <= '0;
      end else if (block_close) begin
        countdown <= 3'd4;
      end else if (countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end
      if (block_close) begin
        pending_count    <= close_count;
        pending_overflow <= close_overflow;
        pending_block    <= close_block;
      end
    end
  end

  assign start = (countdown == 3'd1) & ~resync;

  // word of the block being streamed; slots at or above the count read as zero
  logic [4:0]        stream_word;
  logic [5:0]        stream_count;
  logic [1:0][767:0] image;
  logic [767:0]      used_image;
  logic [1:0][31:0]  buffer_word;
  logic [31:0]       word_mask;

  always_comb begin
    image = '0;
    used_image = '0;
    for (int s = 0; s < SLOTS; s++) begin
      image[0][719 - 18 * s -: 18] = slot[0][s];
      image[1][719 - 18 * s -: 18] = slot[1][s];
      used_image[719 - 18 * s -: 18] = {18{6'(s) < stream_count}};
    end
    buffer_word = '0;
    word_mask = '0;
    for (int w = 1; w < WORDS; w++) begin
      if (stream_word == 5'(w)) begin
        buffer_word[0] = image[0][767 - 32 * w -: 32];
        buffer_word[1] = image[1][767 - 32 * w -: 32];
        word_mask = used_image[767 - 32 * w -: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_word   <= '0;
      stream_count  <= '0;
      stream_block  <= '0;
      ser_data      <= '0;
      ser_start     <= 1'b0;
    end else if (start) begin
      stream_active <= 1'b1;
      stream_word   <= 5'd1;
      stream_count  <= pending_count;
      stream_block  <= pending_block[1:0];
      ser_data      <= {pending_block, 3'd0, pending_count, pending_overflow, pending_finder};
      ser_start     <= 1'b1;
    end else if (stream_active) begin
      stream_active <= (stream_word != 5'(WORDS - 1));
      stream_word   <= stream_word + 5'd1;
      ser_data      <= buffer_word[stream_block[0]] & word_mask;
      ser_start     <= 1'b0;
    end else begin
      ser_data      <= '0;
      ser_start     <= 1'b0;
    end
  end

endmodule
