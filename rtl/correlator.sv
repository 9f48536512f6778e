module correlator #(
  parameter int CLUSTERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [2:0]                     phase,
  input  logic [1:0][CLUSTERS-1:0]       close_valid,
  input  logic [1:0][CLUSTERS-1:0][10:0] close_data,
  input  logic [2:0]                     cut,
  input  logic [3:0][2:0]                window,
  input  logic [3:0][3:0]                offset,
  input  logic                           drop_enable,
  input  logic [2:0]                     west_in_valid,
  input  logic [23:0]                    west_in_address,
  input  logic [2:0]                     east_in_valid,
  input  logic [23:0]                    east_in_address,
  output logic [2:0]                     west_out_valid,
  output logic [23:0]                    west_out_address,
  output logic [2:0]                     east_out_valid,
  output logic [23:0]                    east_out_address,
  output logic [7:0]                     selected_valid,
  output logic [7:0][12:0]               selected_key,
  output logic [2:0]                     event_stub_drop
);

  if (CLUSTERS < 4 || CLUSTERS > 6) begin : g_clusters_check
    $error("CLUSTERS must be 4 to 6");
  end

  localparam int STUBS = 2 * CLUSTERS;
  localparam int CANDIDATES = 12;
  localparam int GROUPS = 3;
  localparam logic [4:0] NO_MATCH = 5'b10000;

  // lowest three {valid, address} in [26:0], highest three in [53:27], ties in slot order
  function automatic logic [53:0] edge_exports(input logic [CLUSTERS-1:0] valid, input logic [8*CLUSTERS-1:0] address);
    logic [CLUSTERS*CLUSTERS-1:0] below;
    logic [CLUSTERS*CLUSTERS-1:0] same;
    logic [3:0]                   rank_low;
    logic [3:0]                   rank_high;
    logic [53:0]                  result;
    below = '0;
    same = '0;
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int k = j + 1; k < CLUSTERS; k++) begin
        below[j*CLUSTERS + k] = address[8*j +: 8] < address[8*k +: 8];
        same[j*CLUSTERS + k] = address[8*j +: 8] == address[8*k +: 8];
        same[k*CLUSTERS + j] = same[j*CLUSTERS + k];
        below[k*CLUSTERS + j] = !below[j*CLUSTERS + k] && !same[j*CLUSTERS + k];
      end
    end
    result = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      rank_low = '0;
      rank_high = '0;
      for (int j = 0; j < CLUSTERS; j++) begin
        if (j != k) begin
          rank_low += 4'(valid[j] && (below[j*CLUSTERS + k] || (same[j*CLUSTERS + k] && (j < k))));
          rank_high += 4'(valid[j] && (below[k*CLUSTERS + j] || (same[j*CLUSTERS + k] && (j < k))));
        end
      end
      for (int e = 0; e < 3; e++) begin
        if (valid[k] && (rank_low == 4'(e))) begin
          result[9*e +: 9] = {1'b1, address[8*k +: 8]};
        end
        if (valid[k] && (rank_high == 4'(e))) begin
          result[27 + 9*e +: 9] = {1'b1, address[8*k +: 8]};
        end
      end
    end
    return result;
  endfunction

  // key {no match, |bend|, bend not negative}, so the smallest key is the best candidate and a tie takes the negative bend
  function automatic logic [4:0] window_key(input logic enable, input logic [10:0] difference, input logic [2:0] half_window);
    logic [3:0] bend;
    logic [3:0] magnitude;
    bend = difference[3:0];
    magnitude = bend[3] ? -bend : bend;
    if (enable && ((difference[10:3] == 8'h00) || (difference[10:3] == 8'hff)) && (magnitude <= {1'b0, half_window})) begin
      return {1'b0, magnitude[2:0], !bend[3]};
    end
    return NO_MATCH;
  endfunction

  function automatic logic [4:0] smaller(input logic [4:0] first, input logic [4:0] second);
    return (second < first) ? second : first;
  endfunction

  logic                                    phase0_clk;
  logic                                    phase1_clk;
  logic                                    phase2_clk;

  logic [1:0][CLUSTERS-1:0]                outer;
  logic [1:0][8*CLUSTERS-1:0]              cluster_address;
  logic [1:0][53:0]                        edges;

  logic [1:0][CLUSTERS-1:0]                seed_valid;
  logic [1:0][CLUSTERS-1:0][9:0]           seed_position;
  logic [1:0][CLUSTERS-1:0]                seed_half;
  logic [1:0][CLUSTERS-1:0][7:0]           seed_address;
  logic [1:0][CLUSTERS-1:0]                outer_valid;
  logic [1:0][CLUSTERS-1:0][7:0]           outer_address;
  logic [2:0]                              chip_a_east_valid;
  logic [2:0][3:0]                         chip_a_east_near;
  logic [2:0]                              chip_b_west_valid;
  logic [2:0][3:0]                         chip_b_west_near;
  logic [2:0]                              west_import_valid;
  logic [2:0][3:0]                         west_import_near;
  logic [2:0]                              east_import_valid;
  logic [2:0][3:0]                         east_import_near;
  logic [1:0][2:0]                         left_valid;
  logic [1:0][2:0][3:0]                    left_near;
  logic [1:0][2:0]                         right_valid;
  logic [1:0][2:0][3:0]                    right_near;

  logic [STUBS-1:0]                        stub_valid;
  logic [STUBS-1:0][12:0]                  stub_key;
  logic [STUBS-1:0]                        stub_next_valid;
  logic [STUBS-1:0][12:0]                  stub_next_key;
  logic [STUBS-1:0]                        keep_next;
  logic [STUBS-1:0]                        keep;
  logic [STUBS-1:0][3:0]                   pack_position;
  logic [3:0]                              dropped;
  logic [7:0]                              packed_valid;
  logic [7:0][12:0]                        packed_key;

  clock_gate u_phase0_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (phase0_clk)
  );

  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  clock_gate u_phase2_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (phase2_clk)
  );

  // width cut, seeds and own candidates in word 2 of frame c+16
  for (genvar h = 0; h < 2; h++) begin : g_chip
    for (genvar k = 0; k < CLUSTERS; k++) begin : g_slot
      logic [7:0] address;
      logic [1:0] width;
      logic       layer;
      logic       pass_cut;
      logic       upper_half;
      logic [3:0] half_offset;

      assign address = close_data[h][k][10:3];
      assign width = close_data[h][k][2:1];
      assign layer = close_data[h][k][0];
      assign pass_cut = close_valid[h][k] && ((cut == 3'd0) || (cut > 3'd4) || ({1'b0, width} < cut));
      assign outer[h][k] = pass_cut && layer;
      assign cluster_address[h][8*k +: 8] = address;

      // half 0 is addresses 0 to 126, and the seed position includes the half's offset
      assign upper_half = address > 8'd126;
      assign half_offset = upper_half ? offset[2*h + 1] : offset[2*h];

      always_ff @(posedge phase2_clk or negedge rst_n) begin
        if (!rst_n) begin
          seed_valid[h][k] <= 1'b0;
          outer_valid[h][k] <= 1'b0;
        end else begin
          seed_valid[h][k] <= pass_cut && !layer;
          outer_valid[h][k] <= pass_cut && layer;
        end
      end

      always_ff @(posedge phase2_clk) begin
        seed_half[h][k] <= upper_half;
        seed_position[h][k] <= {2'b00, address} + {{6{half_offset[3]}}, half_offset};
        seed_address[h][k] <= address;
        outer_address[h][k] <= address;
      end
    end

    assign edges[h] = edge_exports(outer[h], cluster_address[h]);
  end

  // edge exports: west port from chip A's lowest, east port from chip B's highest, and between the chips
  // only addresses 239 to 253 of the left chip and 0 to 14 of the right one can reach a window, so those
  // are kept as a 4-bit distance from the chip edge
  always_ff @(posedge phase2_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_out_valid <= '0;
      west_out_address <= '0;
      east_out_valid <= '0;
      east_out_address <= '0;
      chip_a_east_valid <= '0;
      chip_b_west_valid <= '0;
    end else begin
      west_out_valid <= {edges[0][26], edges[0][17], edges[0][8]};
      west_out_address <= {edges[0][25:18], edges[0][16:9], edges[0][7:0]};
      east_out_valid <= {edges[1][53], edges[1][44], edges[1][35]};
      east_out_address <= {edges[1][52:45], edges[1][43:36], edges[1][34:27]};
      chip_a_east_valid <= {edges[0][53] && (edges[0][52:45] >= 8'd239), edges[0][44] && (edges[0][43:36] >= 8'd239), edges[0][35] && (edges[0][34:27] >= 8'd239)};
      chip_b_west_valid <= {edges[1][26] && (edges[1][25:18] <= 8'd14), edges[1][17] && (edges[1][16:9] <= 8'd14), edges[1][8] && (edges[1][7:0] <= 8'd14)};
    end
  end

  always_ff @(posedge phase2_clk) begin
    chip_a_east_near <= {edges[0][48:45] + 4'd1, edges[0][39:36] + 4'd1, edges[0][30:27] + 4'd1};
    chip_b_west_near <= {edges[1][21:18], edges[1][12:9], edges[1][3:0]};
  end

  // neighbour edge clusters, registered in word 0 of frame c+17
  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_import_valid <= '0;
      east_import_valid <= '0;
    end else begin
      west_import_valid <= {west_in_valid[2] && (west_in_address[23:16] >= 8'd239), west_in_valid[1] && (west_in_address[15:8] >= 8'd239), west_in_valid[0] && (west_in_address[7:0] >= 8'd239)};
      east_import_valid <= {east_in_valid[2] && (east_in_address[23:16] <= 8'd14), east_in_valid[1] && (east_in_address[15:8] <= 8'd14), east_in_valid[0] && (east_in_address[7:0] <= 8'd14)};
    end
  end

  always_ff @(posedge phase0_clk) begin
    west_import_near <= {west_in_address[19:16] + 4'd1, west_in_address[11:8] + 4'd1, west_in_address[3:0] + 4'd1};
    east_import_near <= {east_in_address[19:16], east_in_address[11:8], east_in_address[3:0]};
  end

  // chip A takes the west neighbour and chip B, chip B takes chip A and the east neighbour
  assign left_valid = {chip_a_east_valid, west_import_valid};
  assign left_near = {chip_a_east_near, west_import_near};
  assign right_valid = {east_import_valid, chip_b_west_valid};
  assign right_near = {east_import_near, chip_b_west_near};

  // window match against own outer clusters (never the seed's own slot) and the neighbour edge clusters,
  // best of four candidates in word 1 and best of three groups in word 2 of frame c+17
  for (genvar h = 0; h < 2; h++) begin : g_match
    for (genvar s = 0; s < CLUSTERS; s++) begin : g_seed
      logic [2:0]                  half_window;
      logic [9:0]                  position;
      logic                        low_side;
      logic                        high_side;
      logic [3:0]                  low_distance;
      logic [3:0]                  high_distance;
      logic [CANDIDATES-1:0][4:0]  match_key;
      logic [GROUPS-1:0][4:0]      group_best;
      logic [4:0]                  best;

      assign position = seed_position[h][s];
      assign half_window = seed_half[h][s] ? window[2*h + 1] : window[2*h];

      for (genvar c = 0; c < CLUSTERS - 1; c++) begin : g_own
        localparam int SLOT = (c < s) ? c : c + 1;
        assign match_key[c] = window_key(seed_valid[h][s] && outer_valid[h][SLOT], {3'b000, outer_address[h][SLOT]} - {position[9], position}, half_window);
      end

      // seed positions -8 to 6 and 247 to 260 as distances from the chip edges
      assign low_side = position[9] || (position[8:0] <= 9'd6);
      assign high_side = !position[9] && (position[8:0] >= 9'd247);
      assign low_distance = {!position[3], position[2:0]};
      assign high_distance = position[3:0] + 4'd9;

      for (genvar e = 0; e < 3; e++) begin : g_edge
        assign match_key[CLUSTERS - 1 + e] = window_key(seed_valid[h][s] && low_side && left_valid[h][e], {7'd0, left_near[h][e]} - {7'd0, low_distance} - 11'd7, half_window);
        assign match_key[CLUSTERS + 2 + e] = window_key(seed_valid[h][s] && high_side && right_valid[h][e], {7'd0, right_near[h][e]} - {7'd0, high_distance} + 11'd7, half_window);
      end

      for (genvar c = CLUSTERS + 5; c < CANDIDATES; c++) begin : g_unused
        assign match_key[c] = NO_MATCH;
      end

      always_ff @(posedge phase1_clk or negedge rst_n) begin
        if (!rst_n) begin
          group_best <= {GROUPS{NO_MATCH}};
        end else begin
          for (int g = 0; g < GROUPS; g++) begin
            group_best[g] <= smaller(smaller(match_key[4*g], match_key[4*g + 1]), smaller(match_key[4*g + 2], match_key[4*g + 3]));
          end
        end
      end

      // stub key {|bend|, chip, address, bend not negative}, chip A seeds first
      assign best = smaller(smaller(group_best[0], group_best[1]), group_best[2]);
      assign stub_next_valid[h*CLUSTERS + s] = !best[4];
      assign stub_next_key[h*CLUSTERS + s] = {best[3:1], 1'(h), seed_address[h][s], best[0]};
    end
  end

  always_ff @(posedge phase2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= '0;
    end else begin
      stub_valid <= stub_next_valid;
    end
  end

  always_ff @(posedge phase2_clk) begin
    stub_key <= stub_next_key;
  end

  // eight stiffest kept in word 0 of frame c+18, ties in stub order
  for (genvar i = 0; i < STUBS; i++) begin : g_rank
    logic [3:0] rank;

    always_comb begin
      rank = '0;
      for (int j = 0; j < STUBS; j++) begin
        if (j != i) begin
          rank += 4'(stub_valid[j] && ((stub_key[j] < stub_key[i]) || ((stub_key[j] == stub_key[i]) && (j < i))));
        end
      end
    end

    assign keep_next[i] = stub_valid[i] && (rank < 4'd8);

    // kept stubs packed into the sorter inputs in stub order
    always_comb begin
      pack_position[i] = '0;
      for (int j = 0; j < i; j++) begin
        pack_position[i] += 4'(keep[j]);
      end
    end
  end

  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      keep <= '0;
    end else begin
      keep <= keep_next;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pack
    always_comb begin
      packed_valid[p] = 1'b0;
      packed_key[p] = '0;
      for (int i = 0; i < STUBS; i++) begin
        packed_valid[p] |= keep[i] && (pack_position[i] == 4'(p));
        packed_key[p] |= {13{keep[i] && (pack_position[i] == 4'(p))}} & stub_key[i];
      end
    end
  end

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= '0;
      selected_key <= '0;
    end else begin
      selected_valid <= packed_valid;
      selected_key <= packed_key;
    end
  end

  always_comb begin
    dropped = '0;
    for (int i = 0; i < STUBS; i++) begin
      dropped += 4'(stub_valid[i] && !keep[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stub_drop <= '0;
    end else if (phase[1] && drop_enable) begin
      event_stub_drop <= dropped[2:0];
    end else begin
      event_stub_drop <= '0;
    end
  end

endmodule
