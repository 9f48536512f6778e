module frame_decoder #(
  parameter int CLUSTERS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [15:0]     link_data,
  input  logic [2:0]      phase,
  input  logic            resync,
  input  logic [5:0]      frame,
  input  logic [4:0]      age,
  input  logic [3:0][3:0] max_late,
  input  logic [3:0][1:0] inject,
  output logic            cluster_valid,
  output logic [10:0]     cluster_data,
  output logic [5:0]      cluster_frame,
  output logic [3:0]      cluster_offset,
  output logic [5:0]      cluster_target,
  output logic            cluster_forward,
  output logic [1:0]      cluster_inject,
  output logic            event_late,
  output logic            event_tag
);

  if (CLUSTERS < 4 || CLUSTERS > 6) begin : g_clusters_check
    $error("CLUSTERS must be 4 to 6");
  end

  logic [15:0] link_word;
  logic [14:0] held_bits;
  logic        phase0_clk;
  logic        frame_ok;
  logic [4:0]  cluster_age;
  logic        third_pending;
  logic [14:0] cluster_word;
  logic        cluster_present;
  logic        empty;
  logic        early;
  logic        late;
  logic        late_event;

  // input register and the bits carried over to the next word
  always_ff @(posedge clk) begin
    link_word <= link_data;
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      held_bits <= {2'b00, link_word[12:0]};
    end else if (phase[1]) begin
      held_bits <= {1'b0, link_word[13:0]};
    end else begin
      held_bits <= link_word[14:0];
    end
  end

  // tag check on word 0
  clock_gate u_phase0_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (phase0_clk)
  );

  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok <= 1'b0;
    end else begin
      frame_ok <= link_word[15:13] == frame[2:0];
    end
  end

  // local copy of the frame of the cluster in hand, since cluster 2 is handled in the next frame's word 0
  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_frame <= '0;
      cluster_age <= '0;
    end else begin
      cluster_frame <= frame;
      cluster_age <= age;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_pending <= 1'b0;
      event_tag <= 1'b0;
    end else begin
      third_pending <= phase[2] && frame_ok;
      event_tag <= phase[2] && !frame_ok;
    end
  end

  // one cluster per cycle: cluster 0 with word 1, cluster 1 with word 2, cluster 2 with the next word 0
  always_comb begin
    if (phase[1]) begin
      cluster_word = {held_bits[12:0], link_word[15:14]};
    end else if (phase[2]) begin
      cluster_word = {held_bits[13:0], link_word[15]};
    end else begin
      cluster_word = held_bits;
    end
  end

  // a frame cut short by fc_resync after word 1 loses cluster 0 uncounted
  assign cluster_present = (phase[1] && frame_ok && !resync) || (phase[2] && frame_ok) || (phase[0] && third_pending);

  assign cluster_offset = cluster_word[3:0];
  assign empty = cluster_word[14:8] == 7'b1111111;

  // late check against the set of the target crossing's block
  assign cluster_target = cluster_frame - {2'b00, cluster_offset};
  assign early = {1'b0, cluster_offset} > cluster_age;
  assign late = early || (cluster_offset > max_late[cluster_target[4:3]]);

  assign cluster_valid = cluster_present && !empty && !late;
  assign cluster_data = cluster_word[14:4];
  assign cluster_forward = cluster_offset[3:1] == 3'b111;
  assign cluster_inject = inject[cluster_target[4:3]];
  assign late_event = cluster_present && !empty && late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_late <= 1'b0;
    end else begin
      event_late <= late_event;
    end
  end

endmodule
