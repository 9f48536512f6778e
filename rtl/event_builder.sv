module event_builder (
  input  logic [15:0] fe0_data,
  input  logic [15:0] fe1_data,
  input  logic [15:0] fe2_data,
  input  logic [15:0] fe3_data,
  input  logic [15:0] fe4_data,
  input  logic [15:0] fe5_data,
  input  logic [15:0] fe6_data,
  input  logic [15:0] fe7_data,
  input  logic        fc_resync,
  output logic [31:0] ser_data,
  output logic        ser_start,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_aresetn,
  output logic        clk_axi_out,
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        pll_enable,
  input  logic        pll_bypass,
  input  logic [7:0]  pll_config,
  output logic        pll_lock,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic       clk_core;
  logic       clk_axi;
  logic       core_rst_n;
  logic       axi_rst_n;
  logic       request_rst_n;
  logic       core_ready_axi;
  logic       lock_core;
  logic       pll_clk;
  logic       pll_raw_lock;
  logic       pll_enable_q;
  logic [7:0] pll_config_q;

  clock_pll u_pll (
    .ref_clk   (clk_ref),
    .enable    (pll_enable_q),
    .\config  (pll_config_q),
    .clk_out   (pll_clk),
    .lock      (pll_raw_lock)
  );

  pll_control u_pll_control (
    .clk_ref    (clk_ref),
    .pll_enable (pll_enable),
    .pll_config (pll_config),
    .lock       (pll_raw_lock),
    .enable_q   (pll_enable_q),
    .config_q   (pll_config_q),
    .pll_lock   (pll_lock)
  );

  clock_reset u_clock_reset (
    .clk_ref        (clk_ref),
    .pll_clk        (pll_clk),
    .pll_lock       (pll_raw_lock),
    .pll_bypass     (pll_bypass),
    .test_mode      (test_mode),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .request_rst_n  (request_rst_n),
    .core_ready_axi (core_ready_axi),
    .lock_core      (lock_core)
  );

  assign clk_axi_out = clk_axi;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // partitions
  logic [3:0][2:0]  west_in_valid;
  logic [3:0][23:0] west_in_address;
  logic [3:0][2:0]  east_in_valid;
  logic [3:0][23:0] east_in_address;
  logic [3:0][2:0]  west_out_valid;
  logic [3:0][23:0] west_out_address;
  logic [3:0][2:0]  east_out_valid;
  logic [3:0][23:0] east_out_address;
  logic [3:0][31:0] cfg_window;
  logic [3:0][19:0] cfg_control;
  logic [3:0]       cfg_commit;
  logic [3:0]       cfg_applied;
  logic [3:0]       stub_strobe;
  logic [3:0][2:0]  stub_crossing;
  logic [3:0][7:0]  stub_valid;
  logic [3:0][7:0]  stub_chip;
  logic [3:0][63:0] stub_address;
  logic [3:0][31:0] stub_bend;
  logic [3:0][3:0]  event_late;
  logic [3:0][3:0]  event_overflow;
  logic [3:0][1:0]  event_tag;
  logic [3:0][3:0]  event_corrected;
  logic [3:0][3:0]  event_uncorrectable;
  logic [3:0][2:0]  event_stub_drop;
  logic [3:0][15:0] fea_data;
  logic [3:0][15:0] feb_data;

  assign fea_data = {fe6_data, fe4_data, fe2_data, fe0_data};
  assign feb_data = {fe7_data, fe5_data, fe3_data, fe1_data};

  // neighbour links; the ends of the row see no clusters
  assign west_in_valid = {east_out_valid[2:0], 3'd0};
  assign west_in_address = {east_out_address[2:0], 24'd0};
  assign east_in_valid = {3'd0, west_out_valid[3:1]};
  assign east_in_address = {24'd0, west_out_address[3:1]};

  stub_finder u_finder0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (),
    .fea_data            (fea_data[0]),
    .feb_data            (feb_data[0]),
    .fc_resync           (fc_resync),
    .cfg_window          (cfg_window[0]),
    .cfg_control         (cfg_control[0]),
    .cfg_commit          (cfg_commit[0]),
    .cfg_applied         (cfg_applied[0]),
    .west_in_valid       (west_in_valid[0]),
    .west_in_address     (west_in_address[0]),
    .east_in_valid       (east_in_valid[0]),
    .east_in_address     (east_in_address[0]),
    .west_out_valid      (west_out_valid[0]),
    .west_out_address    (west_out_address[0]),
    .east_out_valid      (east_out_valid[0]),
    .east_out_address    (east_out_address[0]),
    .stub_strobe         (stub_strobe[0]),
    .stub_crossing       (stub_crossing[0]),
    .stub_valid          (stub_valid[0]),
    .stub_chip           (stub_chip[0]),
    .stub_address        (stub_address[0]),
    .stub_bend           (stub_bend[0]),
    .event_late          (event_late[0]),
    .event_overflow      (event_overflow[0]),
    .event_tag           (event_tag[0]),
    .event_corrected     (event_corrected[0]),
    .event_uncorrectable (event_uncorrectable[0]),
    .event_stub_drop     (event_stub_drop[0])
  );

  stub_finder u_finder1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (),
    .fea_data            (fea_data[1]),
    .feb_data            (feb_data[1]),
    .fc_resync           (fc_resync),
    .cfg_window          (cfg_window[1]),
    .cfg_control         (cfg_control[1]),
    .cfg_commit          (cfg_commit[1]),
    .cfg_applied         (cfg_applied[1]),
    .west_in_valid       (west_in_valid[1]),
    .west_in_address     (west_in_address[1]),
    .east_in_valid       (east_in_valid[1]),
    .east_in_address     (east_in_address[1]),
    .west_out_valid      (west_out_valid[1]),
    .west_out_address    (west_out_address[1]),
    .east_out_valid      (east_out_valid[1]),
    .east_out_address    (east_out_address[1]),
    .stub_strobe         (stub_strobe[1]),
    .stub_crossing       (stub_crossing[1]),
    .stub_valid          (stub_valid[1]),
    .stub_chip           (stub_chip[1]),
    .stub_address        (stub_address[1]),
    .stub_bend           (stub_bend[1]),
    .event_late          (event_late[1]),
    .event_overflow      (event_overflow[1]),
    .event_tag           (event_tag[1]),
    .event_corrected     (event_corrected[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_stub_drop     (event_stub_drop[1])
  );

  stub_finder u_finder2 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (),
    .fea_data            (fea_data[2]),
    .feb_data            (feb_data[2]),
    .fc_resync           (fc_resync),
    .cfg_window          (cfg_window[2]),
    .cfg_control         (cfg_control[2]),
    .cfg_commit          (cfg_commit[2]),
    .cfg_applied         (cfg_applied[2]),
    .west_in_valid       (west_in_valid[2]),
    .west_in_address     (west_in_address[2]),
    .east_in_valid       (east_in_valid[2]),
    .east_in_address     (east_in_address[2]),
    .west_out_valid      (west_out_valid[2]),
    .west_out_address    (west_out_address[2]),
    .east_out_valid      (east_out_valid[2]),
    .east_out_address    (east_out_address[2]),
    .stub_strobe         (stub_strobe[2]),
    .stub_crossing       (stub_crossing[2]),
    .stub_valid          (stub_valid[2]),
    .stub_chip           (stub_chip[2]),
    .stub_address        (stub_address[2]),
    .stub_bend           (stub_bend[2]),
    .event_late          (event_late[2]),
    .event_overflow      (event_overflow[2]),
    .event_tag           (event_tag[2]),
    .event_corrected     (event_corrected[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_stub_drop     (event_stub_drop[2])
  );

  stub_finder u_finder3 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (),
    .fea_data            (fea_data[3]),
    .feb_data            (feb_data[3]),
    .fc_resync           (fc_resync),
    .cfg_window          (cfg_window[3]),
    .cfg_control         (cfg_control[3]),
    .cfg_commit          (cfg_commit[3]),
    .cfg_applied         (cfg_applied[3]),
    .west_in_valid       (west_in_valid[3]),
    .west_in_address     (west_in_address[3]),
    .east_in_valid       (east_in_valid[3]),
    .east_in_address     (east_in_address[3]),
    .west_out_valid      (west_out_valid[3]),
    .west_out_address    (west_out_address[3]),
    .east_out_valid      (east_out_valid[3]),
    .east_out_address    (east_out_address[3]),
    .stub_strobe         (stub_strobe[3]),
    .stub_crossing       (stub_crossing[3]),
    .stub_valid          (stub_valid[3]),
    .stub_chip           (stub_chip[3]),
    .stub_address        (stub_address[3]),
    .stub_bend           (stub_bend[3]),
    .event_late          (event_late[3]),
    .event_overflow      (event_overflow[3]),
    .event_tag           (event_tag[3]),
    .event_corrected     (event_corrected[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_stub_drop     (event_stub_drop[3])
  );

  // the partitions run in lockstep, so partition 0 alone marks the stub sets.
  lockstep: assert property (@(posedge clk_core)
    (stub_strobe == {4{stub_strobe[0]}}) & (!stub_strobe[0] | (stub_crossing == {4{stub_crossing[0]}})))
    else $error("partitions out of step");

  // register interface, core side
  logic        resync;
  logic            resync_seen;
  logic            lock_status;
  logic [3:0]      commit_request;
  logic [3:0][1:0] commit_tag;
  logic            clear_request;
  logic            counter_clear;
  logic [3:0]      applied;
  logic [3:0][1:0] applied_tag;
  logic [20:0] arrival_block;
  logic [6:0]  counter_select;
  logic [15:0] counter_value;

  register_bridge u_register_bridge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .fc_resync      (fc_resync),
    .lock           (lock_core),
    .commit_request (commit_request),
    .commit_tag     (commit_tag),
    .clear_request  (clear_request),
    .cfg_applied    (cfg_applied),
    .resync         (resync),
    .resync_seen    (resync_seen),
    .lock_status    (lock_status),
    .cfg_commit     (cfg_commit),
    .counter_clear  (counter_clear),
    .applied        (applied),
    .applied_tag    (applied_tag),
    .arrival_block  (arrival_block)
  );

  // stub merge and block output
  logic             crossing_last;
  logic             block_close;
  logic [5:0]       close_count;
  logic             close_overflow;
  logic [20:0]      close_block;
  logic [5:0]       drop_count;
  logic [3:0]       lane_valid;
  logic [3:0][3:0]  lane_group;
  logic [3:0][17:0] lane_data;
  logic             lane_buffer;
  logic             stream_active;
  logic [1:0]       stream_block;

  stub_merger u_stub_merger (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .resync         (resync),
    .stream_active  (stream_active),
    .stream_block   (stream_block),
    .stub_strobe    (stub_strobe[0]),
    .stub_crossing  (stub_crossing[0]),
    .stub_valid     (stub_valid),
    .stub_chip      (stub_chip),
    .stub_address   (stub_address),
    .stub_bend      (stub_bend),
    .crossing_last  (crossing_last),
    .block_close    (block_close),
    .close_count    (close_count),
    .close_overflow (close_overflow),
    .close_block    (close_block),
    .drop_count     (drop_count),
    .lane_valid     (lane_valid),
    .lane_group     (lane_group),
    .lane_data      (lane_data),
    .lane_buffer    (lane_buffer)
  );

  block_builder u_block_builder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .resync         (resync),
    .crossing_last  (crossing_last),
    .stub_drop      (event_stub_drop),
    .block_close    (block_close),
    .close_count    (close_count),
    .close_overflow (close_overflow),
    .close_block    (close_block),
    .lane_valid     (lane_valid),
    .lane_group     (lane_group),
    .lane_data      (lane_data),
    .lane_buffer    (lane_buffer),
    .stream_active  (stream_active),
    .stream_block   (stream_block),
    .ser_data       (ser_data),
    .ser_start      (ser_start)
  );

  // registers and counters
  axi_registers u_axi_registers (
    .clk            (clk_axi),
    .rst_n          (axi_rst_n),
    .request_rst_n  (request_rst_n),
    .core_ready     (core_ready_axi),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_window     (cfg_window),
    .cfg_control    (cfg_control),
    .commit_request (commit_request),
    .commit_tag     (commit_tag),
    .clear_request  (clear_request),
    .applied        (applied),
    .applied_tag    (applied_tag),
    .arrival_block  (arrival_block),
    .lock           (lock_status),
    .resync_seen    (resync_seen),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  event_counters u_event_counters (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clear         (counter_clear),
    .late          (event_late),
    .overflow      (event_overflow),
    .tag           (event_tag),
    .corrected     (event_corrected),
    .uncorrectable (event_uncorrectable),
    .stub_drop     (event_stub_drop),
    .block_drop    (drop_count),
    .block_sent    (ser_start),
    .read_select   (counter_select),
    .read_value    (counter_value)
  );

endmodule
