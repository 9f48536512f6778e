module cluster_ring #(
  parameter int CLUSTERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2:0]                 phase,
  input  logic                       resync,
  input  logic                       count_clear,
  input  logic [5:0]                 cluster_frame,
  input  logic                       cluster_valid,
  input  logic [10:0]                cluster_data,
  input  logic [3:0]                 cluster_offset,
  input  logic [5:0]                 cluster_target,
  input  logic                       cluster_forward,
  input  logic [1:0]                 cluster_inject,
  output logic [CLUSTERS-1:0]        close_valid,
  output logic [CLUSTERS-1:0][10:0]  close_data,
  output logic                       event_overflow,
  output logic [1:0]                 event_corrected,
  output logic [1:0]                 event_uncorrectable
);

  if (CLUSTERS < 4 || CLUSTERS > 6) begin : g_clusters_check
    $error("CLUSTERS must be 4 to 6");
  end

  logic [16:0][2:0]                 slot_count;
  logic [2:0]                       taken;
  logic                             overflow;
  logic                             accept;
  logic                             store;
  logic                             forward;

  logic [31:0]                      codeword;
  logic [31:0]                      injection;
  logic [1:0]                       write_enable;
  logic                             write_clk;
  logic [7:0]                       write_address;
  logic [31:0]                      write_data;

  logic [1:0][CLUSTERS-1:0]         forward_clk;
  logic [1:0][CLUSTERS-1:0][10:0]   forward_data;

  logic                             phase1_clk;
  logic [2:0]                       read_count;
  logic [2:0]                       merge_count;
  logic [5:0]                       close_crossing;
  logic [2:0]                       final_count;

  logic [1:0]                       pair;
  logic [1:0]                       read_enable;
  logic [7:0]                       read_address;
  logic [1:0][31:0]                 read_data;
  logic [1:0][10:0]                 checked_data;
  logic [1:0]                       corrected;
  logic [1:0]                       uncorrectable;
  logic [1:0]                       slot_read;
  logic [CLUSTERS-1:0]              close_clk;
  logic [CLUSTERS-1:0]              readback_load;
  logic [CLUSTERS-1:0]              forward_load;

  // slot counts by offset from the frame in hand (entry 16 is the crossing closing now), shifted after
  // the last cluster of each frame so that the count lookup needs no subtraction
  assign taken = slot_count[cluster_offset];
  assign overflow = taken >= 3'(CLUSTERS);
  assign accept = cluster_valid && !overflow;
  assign store = accept && !cluster_forward;
  assign forward = accept && cluster_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (count_clear) begin
      slot_count <= '0;
    end else if (phase[0]) begin
      slot_count[0] <= 3'd0;
      for (int k = 0; k < 16; k++) begin
        if (accept && (cluster_offset == 4'(k))) begin
          slot_count[k+1] <= taken + 3'd1;
        end else begin
          slot_count[k+1] <= slot_count[k];
        end
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (accept && (cluster_offset == 4'(k))) begin
          slot_count[k] <= taken + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overflow <= 1'b0;
    end else begin
      event_overflow <= cluster_valid && overflow;
    end
  end

  // ring write, slot k to bank k mod 2 at {crossing, k div 2}
  secded_encoder #(
    .DATA_BITS (11)
  ) u_encoder (
    .data     (cluster_data),
    .codeword (codeword)
  );

  // test injection flips data bit 0 (mode 1) or data bits 0 and 1 (mode 2) at hamming positions 3 and 5
  always_comb begin
    injection = '0;
    injection[3] = (cluster_inject == 2'd1) || (cluster_inject == 2'd2);
    injection[5] = cluster_inject == 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= store && !taken[0];
      write_enable[1] <= store && taken[0];
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {cluster_target, taken[2:1]};
    write_data <= codeword ^ injection;
  end

  // clusters of frames t+14 and t+15 bypass the ring, one buffer per crossing parity
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_forward_buffer
    for (genvar k = 0; k < CLUSTERS; k++) begin : g_slot
      clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (forward && (cluster_target[0] == 1'(buffer)) && (taken == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (forward_clk[buffer][k])
      );

      logic [10:0] stored_data;

      always_ff @(posedge forward_clk[buffer][k]) begin
        stored_data <= cluster_data;
      end

      assign forward_data[buffer][k] = stored_data;
    end
  end

  // close of crossing f - 14 starts in word 1 of frame f, before cluster 0 of frame f can add a forwarded slot.
  // resync restarts the word phase, so it ends the close read in progress rather than let it run on.
  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (phase[1] || resync),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      merge_count <= '0;
      close_crossing <= '0;
    end else if (resync) begin
      read_count <= '0;
      merge_count <= '0;
    end else begin
      read_count <= slot_count[14];
      merge_count <= read_count;
      close_crossing <= cluster_frame - 6'd14;
    end
  end

  // close read, one slot pair per cycle in word phases 2, 0 and 1
  always_comb begin
    if (phase[2]) begin
      pair = 2'd0;
    end else if (phase[0]) begin
      pair = 2'd1;
    end else begin
      pair = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= !resync && ({pair, 1'b0} < read_count);
      read_enable[1] <= !resync && ({pair, 1'b1} < read_count);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {close_crossing, pair};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_2p_256x32 u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );

    secded_decoder #(
      .DATA_BITS (11)
    ) u_decoder (
      .codeword      (read_data[bank]),
      .data          (checked_data[bank]),
      .corrected     (corrected[bank]),
      .uncorrectable (uncorrectable[bank])
    );

    // read data of a pair is decoded in the same word phase as its read was issued
    assign slot_read[bank] = {pair, 1'(bank)} < merge_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected <= '0;
      event_uncorrectable <= '0;
    end else begin
      event_corrected <= 2'(slot_read[0] && corrected[0]) + 2'(slot_read[1] && corrected[1]);
      event_uncorrectable <= 2'(slot_read[0] && uncorrectable[0]) + 2'(slot_read[1] && uncorrectable[1]);
    end
  end

  // close slots: read-back slots as they are decoded, forwarded ones in word 1 of frame c+16
  assign final_count = slot_count[16];

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_close
    assign readback_load[k] = phase[(k/2 + 2) % 3] && (3'(k) < merge_count);
    assign forward_load[k] = phase[1] && (3'(k) >= merge_count);

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (readback_load[k] || forward_load[k]),
      .test_enable (scan_en),
      .gated_clk   (close_clk[k])
    );

    logic        slot_valid;
    logic [10:0] slot_data;

    always_ff @(posedge close_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
      end else if (forward_load[k]) begin
        slot_valid <= 3'(k) < final_count;
      end else begin
        slot_valid <= !uncorrectable[k%2];
      end
    end

    always_ff @(posedge close_clk[k]) begin
      if (forward_load[k]) begin
        slot_data <= cluster_frame[0] ? forward_data[1][k] : forward_data[0][k];
      end else begin
        slot_data <= checked_data[k%2];
      end
    end

    assign close_valid[k] = slot_valid;
    assign close_data[k] = slot_data;
  end

endmodule
