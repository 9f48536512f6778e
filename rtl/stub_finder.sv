module stub_finder #(
  parameter int CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [15:0] fea_data,
  input  logic [15:0] feb_data,
  input  logic        fc_resync,
  input  logic [31:0] cfg_window,
  input  logic [19:0] cfg_control,
  input  logic        cfg_commit,
  output logic        cfg_applied,
  input  logic [2:0]  west_in_valid,
  input  logic [23:0] west_in_address,
  input  logic [2:0]  east_in_valid,
  input  logic [23:0] east_in_address,
  output logic [2:0]  west_out_valid,
  output logic [23:0] west_out_address,
  output logic [2:0]  east_out_valid,
  output logic [23:0] east_out_address,
  output logic        stub_strobe,
  output logic [2:0]  stub_crossing,
  output logic [7:0]  stub_valid,
  output logic [7:0]  stub_chip,
  output logic [63:0] stub_address,
  output logic [31:0] stub_bend,
  output logic [3:0]  event_late,
  output logic [3:0]  event_overflow,
  output logic [1:0]  event_tag,
  output logic [3:0]  event_corrected,
  output logic [3:0]  event_uncorrectable,
  output logic [2:0]  event_stub_drop
);

  logic [2:0]                       phase;
  logic                             resync;
  logic                             count_clear;
  logic [5:0]                       frame;
  logic [4:0]                       age;
  logic [3:0][3:0]                  max_late;
  logic [1:0][3:0][1:0]             inject;
  logic [2:0]                       cut;
  logic [3:0][2:0]                  window;
  logic [3:0][3:0]                  offset;
  logic                             drop_enable;

  logic [1:0][15:0]                 link_data;
  logic [1:0]                       cluster_valid;
  logic [1:0][10:0]                 cluster_data;
  logic [1:0][5:0]                  cluster_frame;
  logic [1:0][3:0]                  cluster_offset;
  logic [1:0][5:0]                  cluster_target;
  logic [1:0]                       cluster_forward;
  logic [1:0][1:0]                  cluster_inject;
  logic [1:0]                       late;
  logic [1:0]                       overflow;
  logic [1:0][1:0]                  corrected;
  logic [1:0][1:0]                  uncorrectable;
  logic [1:0][CLUSTERS-1:0]         close_valid;
  logic [1:0][CLUSTERS-1:0][10:0]   close_data;
  logic [7:0]                       selected_valid;
  logic [7:0][12:0]                 selected_key;
  logic                             unused_scan_in;

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;
  assign unused_scan_in = ^scan_in;

  finder_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fc_resync     (fc_resync),
    .cfg_window    (cfg_window),
    .cfg_control   (cfg_control),
    .cfg_commit    (cfg_commit),
    .cfg_applied   (cfg_applied),
    .phase         (phase),
    .resync        (resync),
    .count_clear   (count_clear),
    .frame         (frame),
    .age           (age),
    .max_late      (max_late),
    .inject_a      (inject[0]),
    .inject_b      (inject[1]),
    .cut           (cut),
    .window        (window),
    .offset        (offset),
    .drop_enable   (drop_enable),
    .stub_strobe   (stub_strobe),
    .stub_crossing (stub_crossing)
  );

  assign link_data[0] = fea_data;
  assign link_data[1] = feb_data;

  for (genvar chip = 0; chip < 2; chip++) begin : g_chip
    frame_decoder #(
      .CLUSTERS (CLUSTERS)
    ) u_decoder (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .link_data       (link_data[chip]),
      .phase           (phase),
      .resync          (resync),
      .frame           (frame),
      .age             (age),
      .max_late        (max_late),
      .inject          (inject[chip]),
      .cluster_valid   (cluster_valid[chip]),
      .cluster_data    (cluster_data[chip]),
      .cluster_frame   (cluster_frame[chip]),
      .cluster_offset  (cluster_offset[chip]),
      .cluster_target  (cluster_target[chip]),
      .cluster_forward (cluster_forward[chip]),
      .cluster_inject  (cluster_inject[chip]),
      .event_late      (late[chip]),
      .event_tag       (event_tag[chip])
    );

    cluster_ring #(
      .CLUSTERS (CLUSTERS)
    ) u_ring (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .phase               (phase),
      .resync              (resync),
      .count_clear         (count_clear),
      .cluster_frame       (cluster_frame[chip]),
      .cluster_valid       (cluster_valid[chip]),
      .cluster_data        (cluster_data[chip]),
      .cluster_offset      (cluster_offset[chip]),
      .cluster_target      (cluster_target[chip]),
      .cluster_forward     (cluster_forward[chip]),
      .cluster_inject      (cluster_inject[chip]),
      .close_valid         (close_valid[chip]),
      .close_data          (close_data[chip]),
      .event_overflow      (overflow[chip]),
      .event_corrected     (corrected[chip]),
      .event_uncorrectable (uncorrectable[chip])
    );

    assign event_late[2*chip +: 2] = {1'b0, late[chip]};
    assign event_overflow[2*chip +: 2] = {1'b0, overflow[chip]};
    assign event_corrected[2*chip +: 2] = corrected[chip];
    assign event_uncorrectable[2*chip +: 2] = uncorrectable[chip];
  end

  correlator #(
    .CLUSTERS (CLUSTERS)
  ) u_correlator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .close_valid      (close_valid),
    .close_data       (close_data),
    .cut              (cut),
    .window           (window),
    .offset           (offset),
    .drop_enable      (drop_enable),
    .west_in_valid    (west_in_valid),
    .west_in_address  (west_in_address),
    .east_in_valid    (east_in_valid),
    .east_in_address  (east_in_address),
    .west_out_valid   (west_out_valid),
    .west_out_address (west_out_address),
    .east_out_valid   (east_out_valid),
    .east_out_address (east_out_address),
    .selected_valid   (selected_valid),
    .selected_key     (selected_key),
    .event_stub_drop  (event_stub_drop)
  );

  stub_sorter u_sorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .selected_valid (selected_valid),
    .selected_key   (selected_key),
    .stub_valid     (stub_valid),
    .stub_chip      (stub_chip),
    .stub_address   (stub_address),
    .stub_bend      (stub_bend)
  );

endmodule
