`timescale 1ns/1ps

module four_state_tb;

  localparam real REF_PERIOD = 24.95;
  localparam int LOCK_TIMEOUT = 100;
  localparam int FRAMES = 64;

  logic        clk_ref;
  logic        rst_n;
  logic        axi_aresetn;
  logic [15:0] link[8];
  logic        fc_resync;
  logic [31:0] ser_data;
  logic        ser_start;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        clk_axi_out;
  logic        pll_enable;
  logic        pll_bypass;
  logic [7:0]  pll_config;
  logic        pll_lock;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  event_builder dut (
    .fe0_data    (link[0]),
    .fe1_data    (link[1]),
    .fe2_data    (link[2]),
    .fe3_data    (link[3]),
    .fe4_data    (link[4]),
    .fe5_data    (link[5]),
    .fe6_data    (link[6]),
    .fe7_data    (link[7]),
    .fc_resync   (fc_resync),
    .ser_data    (ser_data),
    .ser_start   (ser_start),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_aresetn (axi_aresetn),
    .clk_axi_out (clk_axi_out),
    .clk_ref     (clk_ref),
    .rst_n       (rst_n),
    .pll_enable  (pll_enable),
    .pll_bypass  (pll_bypass),
    .pll_config  (pll_config),
    .pll_lock    (pll_lock),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // control outputs of the top
  wire [19:0] top_control = {ser_start, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp,
                             axi_rvalid, axi_rresp, clk_axi_out, pll_lock, scan_out};

  // control outputs of each partition, named as the elaborated netlist keeps them
  wire [38:0] finder_control[4];
  assign finder_control[0] = {dut.\u_finder0.stub_strobe , dut.\u_finder0.stub_valid ,
                              dut.\u_finder0.cfg_applied , dut.\u_finder0.west_out_valid ,
                              dut.\u_finder0.east_out_valid , dut.\u_finder0.scan_out ,
                              dut.\u_finder0.event_late , dut.\u_finder0.event_overflow ,
                              dut.\u_finder0.event_tag , dut.\u_finder0.event_corrected ,
                              dut.\u_finder0.event_uncorrectable , dut.\u_finder0.event_stub_drop };
  assign finder_control[1] = {dut.\u_finder1.stub_strobe , dut.\u_finder1.stub_valid ,
                              dut.\u_finder1.cfg_applied , dut.\u_finder1.west_out_valid ,
                              dut.\u_finder1.east_out_valid , dut.\u_finder1.scan_out ,
                              dut.\u_finder1.event_late , dut.\u_finder1.event_overflow ,
                              dut.\u_finder1.event_tag , dut.\u_finder1.event_corrected ,
                              dut.\u_finder1.event_uncorrectable , dut.\u_finder1.event_stub_drop };
  assign finder_control[2] = {dut.\u_finder2.stub_strobe , dut.\u_finder2.stub_valid ,
                              dut.\u_finder2.cfg_applied , dut.\u_finder2.west_out_valid ,
                              dut.\u_finder2.east_out_valid , dut.\u_finder2.scan_out ,
                              dut.\u_finder2.event_late , dut.\u_finder2.event_overflow ,
                              dut.\u_finder2.event_tag , dut.\u_finder2.event_corrected ,
                              dut.\u_finder2.event_uncorrectable , dut.\u_finder2.event_stub_drop };
  assign finder_control[3] = {dut.\u_finder3.stub_strobe , dut.\u_finder3.stub_valid ,
                              dut.\u_finder3.cfg_applied , dut.\u_finder3.west_out_valid ,
                              dut.\u_finder3.east_out_valid , dut.\u_finder3.scan_out ,
                              dut.\u_finder3.event_late , dut.\u_finder3.event_overflow ,
                              dut.\u_finder3.event_tag , dut.\u_finder3.event_corrected ,
                              dut.\u_finder3.event_uncorrectable , dut.\u_finder3.event_stub_drop };

  string top_names[20] = '{"ser_start", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                           "axi_bresp[1]", "axi_bresp[0]", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]",
                           "clk_axi_out", "pll_lock", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                           "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit bypass;
  bit checking;
  bit streaming;
  int samples;
  int unknowns;
  int blocks;
  int stubs;
  int reads;
  int stage;
  string stage_name[7] = '{"power-up", "pll enabled", "pll locked", "core reset released",
                           "axi reset released", "fc_resync sent", "blocks streamed"};

  task automatic report_unknown(string what);
    unknowns++;
    if (unknowns <= 20)
      $display("UNKNOWN %0.3f ns (%s): %s", $realtime, stage_name[stage], what);
  endtask

  task automatic sample(string edge_name);
    if (!checking)
      return;
    samples++;
    for (int i = 0; i < 20; i++)
      if (top_control[19 - i] !== 1'b0 && top_control[19 - i] !== 1'b1)
        report_unknown({top_names[i], " at ", edge_name});
    for (int p = 0; p < 4; p++)
      if ($isunknown(finder_control[p]))
        report_unknown($sformatf("u_finder%0d control outputs %b at %s", p, finder_control[p], edge_name));
    if ($isunknown(ser_data))
      report_unknown($sformatf("ser_data %h at %s", ser_data, edge_name));
    if (axi_rvalid === 1'b1 && $isunknown(axi_rdata))
      report_unknown($sformatf("axi_rdata %h with axi_rvalid at %s", axi_rdata, edge_name));
  endtask

  // sampling in the middle of each clock phase
  always @(negedge clk_ref)
    sample("clk_ref fall");

  always @(negedge dut.clk_core)
    sample("core clock fall");

  initial begin
    clk_ref = 1'b0;
    forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  end

  // axi master on clk_axi_out, sampling in the middle of the cycle
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    @(posedge clk_axi_out);
    #1.0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      @(negedge clk_axi_out);
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      @(posedge clk_axi_out);
      #1.0;
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      if (++waited > 50) begin
        $display("ERROR write %03h not accepted", address);
        $finish;
      end
    end
    axi_awaddr = 12'hxxx;
    axi_wdata = 32'hxxxx_xxxx;
    axi_bready = 1'b1;
    do @(negedge clk_axi_out); while (axi_bvalid !== 1'b1);
    @(posedge clk_axi_out);
    #1.0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axi_out);
    #1.0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(negedge clk_axi_out); while (axi_arready !== 1'b1);
    @(posedge clk_axi_out);
    #1.0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'hxxx;
    axi_rready = 1'b1;
    do @(negedge clk_axi_out); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    @(posedge clk_axi_out);
    #1.0;
    axi_rready = 1'b0;
    reads++;
  endtask

  // frames: a seed and an outer cluster of the crossing itself, and an outer cluster of the crossing before
  function automatic logic [14:0] cluster(int address, int layer, int offset);
    return {8'(address), 2'd0, 1'(layer), 4'(offset)};
  endfunction

  function automatic logic [47:0] frame(int crossing, int chip);
    int address;
    address = 16 * chip + crossing % 16;
    if (crossing >= FRAMES)
      return {3'(crossing), 45'h1fff_ffff_ffff};
    return {3'(crossing), cluster(address, 0, 0), cluster(address + 1, 1, 0), cluster(address + 3, 1, 1)};
  endfunction

  // link driver, from the cycle after fc_resync on
  logic [47:0] words[8];
  int crossing;
  int word;

  always @(posedge dut.clk_core) begin
    if (fc_resync === 1'b1)
      streaming = 1'b1;
    #1.0;
    if (streaming) begin
      if (word == 0)
        for (int chip = 0; chip < 8; chip++)
          words[chip] = frame(crossing, chip);
      for (int chip = 0; chip < 8; chip++)
        link[chip] = words[chip][47 - 16 * word -: 16];
      if (word == 2) begin
        word = 0;
        crossing++;
      end else begin
        word++;
      end
    end
    if (ser_start === 1'b1) begin
      blocks++;
      stubs += ser_data[7:2];
    end
  end

  logic [31:0] value;
  int waited;

  initial begin
    bypass = $test$plusargs("bypass");
    checking = 1'b0;
    streaming = 1'b0;
    samples = 0;
    unknowns = 0;
    blocks = 0;
    stubs = 0;
    reads = 0;
    stage = 0;
    crossing = 0;
    word = 0;

    // power-up: every input undefined for a moment, then the pins of the first step
    rst_n = 1'bx;
    axi_aresetn = 1'bx;
    pll_enable = 1'bx;
    pll_bypass = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_clk = 1'bx;
    fc_resync = 1'bx;
    axi_awvalid = 1'bx;
    axi_wvalid = 1'bx;
    axi_bready = 1'bx;
    axi_arvalid = 1'bx;
    axi_rready = 1'bx;
    #1.0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    pll_enable = 1'b0;
    pll_bypass = bypass;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    fc_resync = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // data pins stay undefined until they carry something
    scan_in = 8'hxx;
    pll_config = 8'hxx;
    axi_awaddr = 12'hxxx;
    axi_wdata = 32'hxxxx_xxxx;
    axi_wstrb = 4'hx;
    axi_araddr = 12'hxxx;
    foreach (link[chip])
      link[chip] = 16'hxxxx;

    // the reference domain has no reset and is defined after two clk_ref cycles
    repeat (2) @(posedge clk_ref);
    #1.0;
    checking = 1'b1;

    // pll, which stays off in bypass
    pll_config = 8'h5a;
    @(posedge clk_ref);
    #1.0;
    if (!bypass) begin
      pll_enable = 1'b1;
      stage = 1;
      waited = 0;
      while (pll_lock !== 1'b1) begin
        @(posedge clk_ref);
        if (++waited > LOCK_TIMEOUT) begin
          $display("ERROR pll_lock not high %0d reference cycles after pll_enable", LOCK_TIMEOUT);
          $finish;
        end
      end
      stage = 2;
    end

    // resets
    #1.0;
    rst_n = 1'b1;
    stage = 3;
    repeat (4) @(posedge clk_ref);
    #1.0;
    axi_aresetn = 1'b1;
    stage = 4;
    axi_read(12'h004, value);
    if (value !== {30'h0, 1'b1, !bypass})
      $display("ERROR STATUS after the resets: %h, expected %0d", value, bypass ? 2 : 3);
    for (int p = 0; p < 4; p++) begin
      axi_write(12'h100 + 12'(32 * p), 32'h0303_0303);
      axi_write(12'h104 + 12'(32 * p), 32'h0000_0f00);
      axi_write(12'h108 + 12'(32 * p), 32'h1);
    end

    // first fc_resync and traffic, links idle before it
    foreach (link[chip])
      link[chip] = 16'hffff;
    @(posedge dut.clk_core);
    #1.0;
    fc_resync = 1'b1;
    stage = 5;
    @(posedge dut.clk_core);
    #1.0;
    fc_resync = 1'b0;
    repeat (3 * FRAMES + 120) @(posedge dut.clk_core);
    stage = 6;

    // counters, including the ring's error counts that unwritten words could reach. The late
    // cluster of frame 0 aims before the fc_resync and is the only event.
    for (int chip = 0; chip < 8; chip++)
      for (int e = 0; e < 5; e++) begin
        axi_read(12'h200 + 12'(32 * chip + 4 * e), value);
        if (value !== 32'(e == 0))
          $display("ERROR count %0d of chip %0d: %h, expected %0d", e, chip, value, e == 0);
      end
    axi_read(12'h314, value);
    axi_read(12'h108, value);
    checking = 1'b0;

    $display("four-state %0s: %0d samples from %0.1f ns, %0d blocks with %0d stubs, %0d register reads, %0d unknown",
             bypass ? "bypass" : "func", samples, 2.0 * REF_PERIOD, blocks, stubs, reads, unknowns);
    if (blocks < 2 || stubs == 0)
      $display("ERROR no stubs streamed");
    if (unknowns == 0 && blocks >= 2 && stubs > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("ERROR watchdog");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
