module event_builder_tb;

  import event_builder_model_pkg::*;
  import event_builder_tb_pkg::*;

  // inputs change and outputs are read a fixed time after each core edge, so that the bench's
  // copy of the core clock may sit a picosecond off the PLL model's edges.
  localparam real SAMPLE_DELAY = 2.0;
  localparam real CONTROL_DELAY = 3.0;
  localparam real AXI_DRIVE_DELAY = 2.5;
  localparam real AXI_SETTLE = 1.0;
  localparam real AXI_CHECK_DELAY = 4.0;
  localparam real AXI_OUTPUT_SKEW = 1.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int LATENCY_LIMIT = 90;
  localparam int LOCK_CYCLES_MIN = 64;
  localparam int LOCK_CYCLES_MAX = 72;
  localparam int AXI_TIMEOUT = 400;
  localparam int MAX_REPORTED = 40;

  localparam int MODE_FUNC = 0;
  localparam int MODE_BYPASS = 1;
  localparam int MODE_SCAN = 2;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h100;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h104;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h108;
  localparam logic [11:0] ADDRESS_COUNT = 12'h200;
  localparam logic [11:0] ADDRESS_STUB_DROP = 12'h300;
  localparam logic [11:0] ADDRESS_BLOCK_DROP = 12'h310;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h314;
  localparam logic [31:0] ID_VALUE = 32'h4556_4231;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // design ports
  logic        clk_ref;
  logic        rst_n;
  logic [15:0] link[CHIPS];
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
  logic        axi_aresetn;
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

  // run state
  string test_name;
  int seed;
  real ref_period;
  int clock_mode;
  int cycle;
  int errors;
  bit finished;

  error_log log;

  function automatic void fail(string message);
    log.add(message, $realtime, cycle);
    errors = log.errors;
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s: expected 0x%0h got 0x%0h", what, expected, got));
  endfunction

  // clocks
  logic core_clock;
  logic scan_running;

  initial begin
    clk_ref = 1'b0;
    ref_period = 24.95;
    void'($value$plusargs("period_ns=%f", ref_period));

    // where the partition's clock comes first, the period given is the core clock's
    if ($test$plusargs("core_period"))
      ref_period = 3.0 * ref_period;
    forever begin
      #(ref_period / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  // bench copy of the core clock: three PLL edges per reference period, the reference in bypass
  initial begin
    core_clock = 1'b0;
    forever begin
      @(posedge clk_ref);
      if (clock_mode == MODE_FUNC) begin
        for (int i = 0; i < 5; i++) begin
          core_clock = ~core_clock;
          #(ref_period / 6.0);
        end
        core_clock = 1'b0;
      end
    end
  end

  always @(clk_ref)
    if (clock_mode == MODE_BYPASS)
      core_clock = clk_ref;

  always @(scan_clk)
    if (clock_mode == MODE_SCAN)
      core_clock = scan_clk;

  // model state
  epoch epochs[$];
  epoch current;
  epoch counted[$];
  event_counts clear_base;
  settings_t active[PARTITIONS];
  settings_t staged[PARTITIONS];
  int unresolved;
  int commit_cycle[PARTITIONS];
  int applied_block[PARTITIONS];
  bit commit_open[PARTITIONS];

  // link driver state
  traffic_generator traffic;
  directed_frames directed;
  bit in_epoch;
  bit garbage;
  int frame_crossing;
  int frame_word;
  logic [47:0] building[CHIPS];
  bit resync_request;
  int resync_length;
  bit lost_resync;
  bit held_resync;
  int resync_slot;
  int resync_phase;
  int resync_min_crossing;
  int resync_frame;
  int last_resync_cycle;
  int last_resync_block_word;

  // output monitor state
  bit capturing;
  int capture_word;
  logic [767:0] capture_image;
  epoch capture_epoch;
  int capture_block;
  int capture_cycle;
  epoch pending_epoch[$];
  int pending_block[$];
  int pending_cycle[$];
  logic [767:0] pending_image[$];
  logic [767:0] sent_image[string];
  string block_case[string];
  logic [23:0] header_expected[string];
  int blocks_seen;
  int blocks_base_early;
  int blocks_base_late;
  int blocks_checked;
  int block_mismatches;
  int worst_latency;
  int block_latency;
  int rst_fall_cycle;
  int rst_rise_cycle;
  int axi_fall_cycle;
  bit clock_check;
  bit started;
  int clock_checks;
  bit outputs_judged;
  real last_axi_edge;
  real last_axi_rise;
  real last_aresetn_fall;
  int core_reset_edges;
  bit axi_edge_check;

  // lock monitor state: 0 low, 1 rising window, 2 high
  int lock_state;
  int lock_wait;
  int lock_drops;

  // axi master state
  int write_phase;
  int read_phase;
  int last_write_cycle;
  int last_read_address_cycle;
  int last_read_data_cycle;
  int read_wait;
  int accepted_after;

  function automatic string block_key(epoch e, int block);
    return $sformatf("%0d:%0d", e.number, block);
  endfunction

  // epoch bookkeeping
  function automatic void start_epoch(int start);
    epoch e;
    e = new(epochs.size(), start);
    foreach (active[p])
      e.first_settings[p] = active[p];
    epochs.push_back(e);
    counted.push_back(e);
    current = e;
    in_epoch = 1'b1;
    frame_crossing = 0;
    frame_word = 0;
    resync_frame = -1;
  endfunction

  function automatic epoch epoch_at(int at_cycle);
    for (int i = epochs.size() - 1; i >= 0; i--)
      if (epochs[i].start_cycle < at_cycle)
        return epochs[i];
    return null;
  endfunction

  function automatic int block_start_cycle(epoch e, int block);
    return e.start_cycle + BLOCK_WORDS * block;
  endfunction

  // link driver
  function automatic void build_frames();
    bit make_idle;
    make_idle = 1'b0;
    if (resync_request && resync_frame < 0 && frame_crossing + 1 >= resync_min_crossing
        && (resync_slot < 0 || (frame_crossing + 1) % BLOCK_CROSSINGS == resync_slot)) begin
      resync_frame = frame_crossing + 1;
      resync_request = 1'b0;
      make_idle = 1'b1;
    end
    if (frame_crossing == resync_frame)
      make_idle = 1'b1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (make_idle)
        building[chip] = idle_frame(frame_crossing);
      else if (directed.holds(frame_crossing))
        building[chip] = directed.frame(frame_crossing, chip);
      else
        building[chip] = traffic.frame(frame_crossing);
    end
  endfunction

  function automatic void push_frames();
    for (int chip = 0; chip < CHIPS; chip++)
      current.push_frame(chip, building[chip]);
  endfunction

  function automatic void drive_links();
    // a pulse that a core reset in the same cycle must override, or a level held into its release
    fc_resync = lost_resync || held_resync;
    lost_resync = 1'b0;
    if (!in_epoch) begin
      for (int chip = 0; chip < CHIPS; chip++)
        link[chip] = garbage ? 16'($urandom) : 16'h0;
      if (resync_request && rst_n) begin
        fc_resync = 1'b1;
        if (--resync_length > 0)
          return;
        resync_request = 1'b0;
        last_resync_cycle = cycle;
        last_resync_block_word = -1;
        start_epoch(cycle + 1);
      end
      return;
    end

    if (frame_word == 0)
      build_frames();
    for (int chip = 0; chip < CHIPS; chip++)
      link[chip] = building[chip][47 - 16 * frame_word -: 16];

    if (frame_crossing == resync_frame && frame_word == resync_phase) begin
      fc_resync = 1'b1;
      if (frame_word == 2)
        push_frames();
      current.end_cycle = cycle;
      last_resync_cycle = cycle;
      last_resync_block_word = current.emitted_blocks > 0 ? (cycle - current.last_header_cycle) % BLOCK_WORDS : -1;
      start_epoch(cycle + 1);
      return;
    end

    if (frame_word == 2) begin
      push_frames();
      frame_word = 0;
      frame_crossing++;
    end else begin
      frame_word++;
    end
  endfunction

  // output monitor
  function automatic void monitor_outputs();
    epoch e;
    int block;
    int latency;
    int allowed_end;

    // registers start from random states in gate-level runs, and those behind the
    // synchronized core reset are cleared only by the start-up's second reset
    if (!outputs_judged)
      return;

    // outside scan each scan_out follows the last register of its chain, which the RTL ties low
    if (test_mode == 1'b0 && $isunknown(scan_out))
      fail($sformatf("scan_out: %02h outside scan", scan_out));

    if (rst_n !== 1'b1) begin
      if (ser_start !== 1'b0 || ser_data !== 32'h0)
        fail($sformatf("output in core reset: ser_start %b ser_data %08h", ser_start, ser_data));
      capturing = 1'b0;
      return;
    end

    if (capturing) begin
      if (ser_start !== 1'b0)
        fail($sformatf("ser_start inside a block: word %0d of block %0d", capture_word, capture_block));
      capture_image[767 - 32 * capture_word -: 32] = ser_data;
      capture_word++;
      if (capture_word == BLOCK_WORDS) begin
        capturing = 1'b0;
        pending_epoch.push_back(capture_epoch);
        pending_block.push_back(capture_block);
        pending_cycle.push_back(capture_cycle);
        pending_image.push_back(capture_image);
        sent_image[block_key(capture_epoch, capture_block)] = capture_image;
      end
      return;
    end

    e = epoch_at(cycle);
    if (e != null)
      allowed_end = e.end_cycle < 0 ? cycle : e.end_cycle + (e.cut_by_reset ? 0 : 1);

    if (ser_start === 1'b1) begin
      if (e == null) begin
        fail("block sent before any fc_resync");
        return;
      end
      if (cycle > allowed_end) begin
        fail($sformatf("block after its stream ended: cycle %0d, stream ended at cycle %0d", cycle, e.end_cycle));
        return;
      end
      block = e.emitted_blocks;
      if (block > 0 && cycle != e.last_header_cycle + BLOCK_WORDS)
        fail($sformatf("block spacing: block %0d header %0d cycles after the previous one", block, cycle - e.last_header_cycle));
      latency = cycle - block_start_cycle(e, block);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency over the limit: block %0d latency %0d cycles over %0d", block, latency, LATENCY_LIMIT));
      if (block_latency < 0)
        block_latency = latency;
      else if (latency != block_latency)
        fail($sformatf("latency not constant: block %0d latency %0d cycles, earlier blocks %0d", block, latency, block_latency));
      if (latency > worst_latency)
        worst_latency = latency;
      if (!e.closed(BLOCK_CROSSINGS * block + BLOCK_CROSSINGS - 1))
        fail($sformatf("block too early: block %0d header at latency %0d before its last crossing closed", block, latency));
      e.emitted_blocks++;
      if (block == 0)
        e.first_header_cycle = cycle;
      e.last_header_cycle = cycle;
      blocks_seen++;
      capturing = 1'b1;
      capture_word = 1;
      capture_image = '0;
      capture_image[767 -: 32] = ser_data;
      capture_epoch = e;
      capture_block = block;
      capture_cycle = cycle;
      return;
    end

    if (ser_start !== 1'b0 || ser_data !== 32'h0)
      fail($sformatf("output between blocks: ser_start %b ser_data %08h", ser_start, ser_data));
    if (e == null || cycle > allowed_end)
      return;
    if (e.emitted_blocks > 0 && cycle == e.last_header_cycle + BLOCK_WORDS)
      fail($sformatf("block missing: no header %0d cycles after block %0d", BLOCK_WORDS, e.emitted_blocks - 1));
    if (e.emitted_blocks == 0 && cycle == e.start_cycle + LATENCY_LIMIT + 1)
      fail($sformatf("block 0 missing: none within %0d cycles of fc_resync", LATENCY_LIMIT));
  endfunction

  function automatic string describe_slots(logic [767:0] image);
    string text;
    logic [17:0] slot;
    text = $sformatf("first crossing %0d count %0d flags %b%b:", image[767:744], image[743:738], image[737], image[736]);
    for (int s = 0; s < BLOCK_SLOTS; s++) begin
      slot = image[719 - 18 * s -: 18];
      if (slot != '0)
        text = {text, $sformatf(" [x%0d c%0d a%0d b%0d]", slot[17:15], slot[14:12], slot[11:4], $signed(slot[3:0]))};
    end
    return text;
  endfunction

  function automatic void compare_block(epoch e, int block, int header_cycle, logic [767:0] got);
    logic [767:0] expected;
    int drops;
    int count;
    int wrong;
    string key;
    e.block_image(block, expected, drops, count);
    wrong = 0;
    for (int w = 0; w < BLOCK_WORDS; w++)
      if (got[767 - 32 * w -: 32] !== expected[767 - 32 * w -: 32]) begin
        if (wrong < 3)
          fail($sformatf("block mismatch: stream %0d block %0d header cycle %0d word %0d expected %08h got %08h",
                         e.number, block, header_cycle, w, expected[767 - 32 * w -: 32], got[767 - 32 * w -: 32]));
        wrong++;
      end
    key = block_key(e, block);
    if (header_expected.exists(key)) begin
      $display("CASE wrap: block %0d of stream %0d carries first crossing %06h, expected %06h",
               block, e.number, got[767:744], header_expected[key]);
      expect_equal($sformatf("first crossing of block %0d, stream %0d", block, e.number), got[767:744], header_expected[key]);
      header_expected.delete(key);
    end
    if (wrong > 0) begin
      block_mismatches++;
      if (block_mismatches <= 4 || block_case.exists(key)) begin
        $display("  expected %s", describe_slots(expected));
        $display("  got      %s", describe_slots(got));
      end
    end
    blocks_checked++;
    if (block_case.exists(key)) begin
      $display("CASE %s: block %0d of stream %0d, %0d stubs, %s", block_case[key], block, e.number, count, wrong == 0 ? "matches the model" : "MISMATCH");
      block_case.delete(key);
    end
  endfunction

  function automatic void check_blocks();
    while (pending_image.size() > 0 && unresolved == 0) begin
      compare_block(pending_epoch[0], pending_block[0], pending_cycle[0], pending_image[0]);
      void'(pending_epoch.pop_front());
      void'(pending_block.pop_front());
      void'(pending_cycle.pop_front());
      void'(pending_image.pop_front());
    end
  endfunction

  // readies must stay low while either reset is held. The core reset reaches the slave through a
  // two-register synchronizer on clk_axi, so its readies may stay up to the second clk_axi edge.
  function automatic void check_readies();
    bit held;
    held = (rst_n === 1'b0 && core_reset_edges >= 2) || (axi_aresetn === 1'b0 && cycle > axi_fall_cycle + 1);

    // in func the core reset holds until the PLL has locked
    held = held || (lock_state == 1 && lock_wait < LOCK_CYCLES_MIN - 2);
    if (held && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready high in reset: aw %b w %b ar %b, rst_n %b axi_aresetn %b)",
                     axi_awready, axi_wready, axi_arready, rst_n, axi_aresetn));
  endfunction

  always @(posedge clk_axi_out or negedge clk_axi_out)
    last_axi_edge = $realtime;

  always @(posedge clk_axi_out) begin
    last_axi_rise = $realtime;
    if (rst_n === 1'b0)
      core_reset_edges++;
  end

  always @(negedge rst_n)
    core_reset_edges = 0;

  always @(negedge axi_aresetn)
    last_aresetn_fall = $realtime;

  // AXI outputs change only at rising edges of clk_axi_out, apart from the drop at once on
  // axi_aresetn. Each change is judged a picosecond later, once an edge at the same instant has
  // been recorded, and netlists may lag the edge by up to AXI_OUTPUT_SKEW.
  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_before;
  real axi_change_time;

  assign axi_outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp};

  always @(axi_outputs) begin
    axi_change_time = $realtime;
    #0.001;
    if (axi_edge_check && test_mode === 1'b0 && axi_change_time - last_axi_rise > AXI_OUTPUT_SKEW
        && (axi_change_time - last_aresetn_fall > AXI_OUTPUT_SKEW || axi_aresetn !== 1'b0))
      fail($sformatf("AXI output between clk_axi edges: %s changed %0.3f ns after a rising edge of clk_axi_out, rst_n %b",
                     axi_changes(axi_outputs_before ^ axi_outputs), axi_change_time - last_axi_rise, rst_n));
    axi_outputs_before = axi_outputs;
  end

  function automatic string axi_changes(logic [40:0] difference);
    string text;
    text = "";
    if (difference[40] !== 1'b0) text = {text, " axi_awready"};
    if (difference[39] !== 1'b0) text = {text, " axi_wready"};
    if (difference[38] !== 1'b0) text = {text, " axi_arready"};
    if (difference[37] !== 1'b0) text = {text, " axi_bvalid"};
    if (difference[36:35] !== 2'b0) text = {text, " axi_bresp"};
    if (difference[34] !== 1'b0) text = {text, " axi_rvalid"};
    if (difference[33:2] !== 32'b0) text = {text, " axi_rdata"};
    if (difference[1:0] !== 2'b0) text = {text, " axi_rresp"};
    return text.len() > 0 ? text.substr(1, text.len() - 1) : "nothing";
  endfunction

  function automatic void check_clock();
    real offset;
    if (!clock_check)
      return;
    if (rst_n === 1'b0 && axi_aresetn === 1'b0)
      return;
    offset = $realtime - last_axi_edge - SAMPLE_DELAY;
    clock_checks++;
    if (offset < -0.05 || offset > 0.05)
      fail($sformatf("clk_axi_out without edge at a core edge: last edge %0.3f ns before it", offset));
  endfunction

  // cycle loop
  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clock);
      #(SAMPLE_DELAY);
      cycle++;
      check_clock();
      check_readies();
      monitor_outputs();
      check_blocks();
      drive_links();
    end
  end

  // lock monitor; the reference registers have no reset and settle after two edges
  initial begin
    repeat (3) @(posedge clk_ref);
    forever begin
      @(posedge clk_ref);
      #1.0;
      case (lock_state)
        0: if (pll_lock !== 1'b0) fail("pll_lock high while the PLL is off");
        1: begin
          lock_wait++;
          if (pll_lock === 1'b1) begin
            if (lock_wait < LOCK_CYCLES_MIN)
              fail($sformatf("pll_lock early: after %0d reference cycles", lock_wait));
            lock_state = 2;
          end else if (lock_wait > LOCK_CYCLES_MAX) begin
            fail($sformatf("pll_lock late: not high %0d reference cycles after enable", lock_wait));
            lock_state = 2;
          end
        end
        default: if (pll_lock !== 1'b1) begin
          lock_drops++;
          if (lock_drops == 1)
            fail("pll_lock dropped while the PLL runs");
        end
      endcase
    end
  end

  // axi protocol monitor
  initial begin
    forever begin
      @(posedge clk_axi_out);
      #(AXI_CHECK_DELAY);
      if (axi_bvalid === 1'b1 && write_phase != 2)
        fail("axi_bvalid without a write awaiting its response");
      if (axi_rvalid === 1'b1 && read_phase != 2)
        fail("axi_rvalid without a read awaiting its data");
      if (axi_aresetn === 1'b0 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail("AXI response valid during axi_aresetn");
    end
  end

  // test thread timing
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clock);
    #(CONTROL_DELAY);
  endtask

  task automatic wait_crossing(int crossing);
    while (!(in_epoch && frame_crossing >= crossing))
      wait_cycles(1);
  endtask

  task automatic wait_ref(int count);
    repeat (count) @(posedge clk_ref);
    #(CONTROL_DELAY);
  endtask

  // axi master
  task automatic axi_step();
    @(posedge clk_axi_out);
    #(AXI_DRIVE_DELAY);
  endtask

  // B or R after its request: valid within two cycles of the request handshake, data held until
  // taken, ready raised after `delay` cycles
  task automatic take_response(input bit write, input int delay, output logic [31:0] data, output logic [1:0] response);
    int steps;
    bit seen;
    logic valid;
    logic [33:0] value;
    logic [33:0] held;
    steps = 0;
    seen = 1'b0;
    forever begin
      if (steps >= delay) begin
        if (write)
          axi_bready = 1'b1;
        else
          axi_rready = 1'b1;
      end
      #(AXI_SETTLE);
      valid = write ? axi_bvalid : axi_rvalid;
      value = write ? {32'h0, axi_bresp} : {axi_rdata, axi_rresp};
      if (valid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          held = value;
          if (steps > 2)
            fail($sformatf("response late: %s valid %0d cycles after the request", write ? "B" : "R", steps));
        end else if (value !== held) begin
          fail($sformatf("response unstable: %s data changed before its handshake", write ? "B" : "R"));
        end
        if ((write ? axi_bready : axi_rready) === 1'b1) begin
          data = value[33:2];
          response = value[1:0];
          axi_step();
          break;
        end
      end else if (seen) begin
        fail($sformatf("response dropped: %s valid dropped before its handshake", write ? "B" : "R"));
      end
      axi_step();
      if (++steps > AXI_TIMEOUT) begin
        fail($sformatf("no response: %s", write ? "write" : "read"));
        finish_run();
      end
    end
    if (write)
      axi_bready = 1'b0;
    else
      axi_rready = 1'b0;
  endtask

  task automatic axi_write_ordered(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] response, input int order, input int gap, input int response_delay);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    int waited;
    int steps;
    logic [31:0] unused;
    axi_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    write_phase = 1;
    address_done = 1'b0;
    data_done = 1'b0;
    steps = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      #(AXI_SETTLE);
      address_seen = axi_awvalid && axi_awready === 1'b1;
      data_seen = axi_wvalid && axi_wready === 1'b1;
      axi_step();
      steps++;
      if (address_seen) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_seen) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (steps == gap && order == 1 && !data_done)
        axi_wvalid = 1'b1;
      if (steps == gap && order == 2 && !address_done)
        axi_awvalid = 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write not accepted: %03h", address));
        finish_run();
      end
    end
    last_write_cycle = cycle;
    write_phase = 2;
    take_response(1'b1, response_delay, unused, response);
    write_phase = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    axi_write_ordered(address, data, strobe, response, 0, 0, int'($urandom_range(2)));
  endtask

  // completes a read whose address was driven in this cycle
  task automatic axi_read_started(output logic [31:0] data, output logic [1:0] response);
    bit seen;
    read_phase = 1;
    read_wait = 0;
    forever begin
      #(AXI_SETTLE);
      seen = axi_arready === 1'b1;
      axi_step();
      if (seen)
        break;
      if (++read_wait > AXI_TIMEOUT) begin
        fail($sformatf("read not accepted: %03h", axi_araddr));
        finish_run();
      end
    end
    axi_arvalid = 1'b0;
    last_read_address_cycle = cycle;
    read_phase = 2;
    take_response(1'b0, int'($urandom_range(2)), data, response);
    last_read_data_cycle = cycle;
    read_phase = 0;
    accepted_after = read_wait + 1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_read_started(data, response);
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal($sformatf("write response of %03h", address), response, expected);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    expect_equal($sformatf("read response of %03h", address), response, expected_response);
    expect_equal($sformatf("read of %03h", address), data, expected);
  endtask

  // configuration
  function automatic logic [11:0] partition_address(logic [11:0] base, int partition);
    return base + 12'(32 * partition);
  endfunction

  task automatic stage(int partition, settings_t settings);
    write_expect(partition_address(ADDRESS_WINDOW, partition), settings.window, 4'hf, OKAY);
    write_expect(partition_address(ADDRESS_CONTROL, partition), {12'h0, settings.control}, 4'hf, OKAY);
    staged[partition] = settings;
  endtask

  task automatic commit_write(int partition);
    write_expect(partition_address(ADDRESS_COMMIT, partition), $urandom, 4'($urandom_range(15)), OKAY);
    commit_cycle[partition] = last_write_cycle;
    commit_open[partition] = 1'b1;
    unresolved++;
  endtask

  // reads COMMIT_p until the commit is applied and hands its block to the model
  task automatic commit_resolve(int partition, output int block);
    logic [31:0] data;
    logic [20:0] number;
    logic [1:0] response;
    int polls;
    int first;
    int last;
    polls = 0;
    do begin
      axi_read(partition_address(ADDRESS_COMMIT, partition), data, response);
      expect_equal("COMMIT read response", response, OKAY);
      if (++polls > 200) begin
        fail($sformatf("commit pending: partition %0d", partition));
        finish_run();
      end
    end while (data[31] == 1'b1);
    expect_equal("COMMIT reserved bits", data[30:21], 0);
    number = data[20:0] - 21'(current.first_block);
    block = int'(number);
    first = 0;
    while (block_start_cycle(current, first) < commit_cycle[partition] + 1)
      first++;
    last = first;
    while (block_start_cycle(current, last) < commit_cycle[partition] + 8)
      last++;
    if (block < first || block > last)
      fail($sformatf("commit block: partition %0d written at cycle %0d applied from block %0d, expected block %0d to %0d",
                     partition, commit_cycle[partition], block, first, last));
    current.add_apply(partition, block, staged[partition]);
    active[partition] = staged[partition];
    applied_block[partition] = int'(data[20:0]);
    commit_open[partition] = 1'b0;
    unresolved--;
  endtask

  task automatic commit(int partition, settings_t settings, output int block);
    stage(partition, settings);
    commit_write(partition);
    commit_resolve(partition, block);
  endtask

  function automatic settings_t random_settings(bit with_cut, bit with_late, bit with_inject);
    settings_t settings;
    logic [3:0] offset;
    settings = RESET_SETTINGS;
    for (int k = 0; k < 4; k++) begin
      offset = 4'($urandom_range(15));
      if (chance(40))
        offset = 4'($signed(random_between(-2, 2)));
      settings.window[8 * k +: 8] = {offset, 1'b0, 3'($urandom_range(7))};
    end
    if (with_cut)
      settings.control[2:0] = 3'($urandom_range(7));
    if (with_late)
      settings.control[11:8] = 4'($urandom_range(15));
    if (with_inject) begin
      settings.control[17:16] = 2'($urandom_range(3));
      settings.control[19:18] = 2'($urandom_range(3));
    end
    return settings;
  endfunction

  // counters
  function automatic logic [11:0] counter_address(int index);
    if (index < 40)
      return ADDRESS_COUNT + 12'(32 * (index / 5) + 4 * (index % 5));
    if (index < 44)
      return ADDRESS_STUB_DROP + 12'(4 * (index - 40));
    return ADDRESS_BLOCK_DROP;
  endfunction

  function automatic string counter_name(int index);
    string names[5] = '{"late", "overflow", "tag error", "corrected", "uncorrectable"};
    if (index < 40)
      return $sformatf("chip %0d %s", index / 5, names[index % 5]);
    if (index < 44)
      return $sformatf("partition %0d stub drop", index - 40);
    return "block drop";
  endfunction

  function automatic longint saturate(longint value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  function automatic void model_counts(event_counts certain, event_counts possible);
    certain.clear();
    possible.clear();
    foreach (counted[i])
      counted[i].tally(cycle, certain, possible);
    certain.subtract(clear_base);
    possible.subtract(clear_base);
  endfunction

  int counter_errors;

  task automatic check_counters(string label);
    event_counts certain;
    event_counts possible;
    logic [31:0] data;
    logic [1:0] response;
    longint low;
    longint high;
    int index;
    int nonzero;
    certain = new();
    possible = new();
    model_counts(certain, possible);
    nonzero = 0;
    counter_errors = errors;
    for (int i = 0; i < 45; i++) begin
      axi_read(counter_address(i), data, response);
      low = saturate(certain.by_register(i));
      high = saturate(possible.by_register(i));
      if (longint'(data) > high || longint'(data) < low || response != OKAY)
        fail($sformatf("counter %s: read %0d response %0d, model %0d..%0d (%s)", counter_name(i), data, response, low, high, label));
      if (data != 0)
        nonzero++;
    end
    low = blocks_seen - blocks_base_late - 2;
    axi_read(ADDRESS_BLOCKS, data, response);
    expect_equal("read response of BLOCKS", response, OKAY);
    high = blocks_seen - blocks_base_early + 1;
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("counter: BLOCKS read %0d, %0d..%0d blocks sent (%s)", data, low, high, label));
    counter_errors = errors - counter_errors;
    $display("counters checked (%s): 46 registers, %0d non-zero, %0d blocks, %0d wrong", label, nonzero, data, counter_errors);
    check_commits(label);
  endtask

  // COMMIT_p keeps the block of its last applied commit until the next one
  task automatic check_commits(string label);
    logic [31:0] data;
    logic [1:0] response;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (commit_open[p])
        continue;
      axi_read(partition_address(ADDRESS_COMMIT, p), data, response);
      expect_equal($sformatf("read response of COMMIT_%0d (%s)", p, label), response, OKAY);
      expect_equal($sformatf("COMMIT_%0d long after its commit was applied (%s)", p, label), data, applied_block[p]);
    end
  endtask

  // the AXI reset returns the staging registers and COMMIT_p to their reset values
  function automatic void axi_reset_taken();
    foreach (staged[p]) begin
      staged[p] = RESET_SETTINGS;
      applied_block[p] = 0;
    end
  endfunction

  task automatic counter_clear();
    event_counts certain;
    event_counts possible;
    certain = new();
    possible = new();
    model_counts(certain, possible);
    for (int i = 0; i < 45; i++)
      if (certain.by_register(i) != possible.by_register(i))
        fail("bench: counter clear while counts are still open");
    clear_base.add(certain);
    blocks_base_early = blocks_seen;
    write_expect(ADDRESS_COUNTER_CLEAR, $urandom, 4'($urandom_range(15)), OKAY);
    blocks_base_late = blocks_seen;
  endtask

  // resets and resync
  task automatic core_reset_assert();
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    if (current != null) begin
      current.end_cycle = cycle;
      current.cut_by_reset = 1'b1;
    end
    current = null;
    in_epoch = 1'b0;
    resync_request = 1'b0;
    counted.delete();
    clear_base.clear();
    blocks_base_early = blocks_seen;
    blocks_base_late = blocks_seen;
    foreach (active[p]) begin
      active[p] = RESET_SETTINGS;
      commit_open[p] = 1'b0;
    end
    #1.0;
    if (ser_start !== 1'b0 || ser_data !== 32'h0)
      fail("output in core reset: ser_data or ser_start not low at once");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  task automatic resync(int slot, int phase, int min_crossing, int length = 1);
    epoch previous;
    previous = current;
    resync_length = length;
    resync_slot = slot;
    resync_phase = phase;
    resync_min_crossing = min_crossing;
    resync_request = 1'b1;
    while (current == previous)
      wait_cycles(1);
  endtask

  task automatic resync_now();
    resync(-1, 0, 0);
  endtask

  task automatic drain();
    traffic.quiet();
    wait_cycles(3 * 45);
  endtask

  task automatic expect_status(bit lock, bit running, bit seen);
    read_expect(ADDRESS_STATUS, {29'h0, seen, running, lock}, OKAY);
  endtask

  // a later start restarts from both resets, with the PLL left as it is, so that several cases can
  // share one run. The mode pins change only while both resets are low, and func is not entered
  // again.
  task automatic restart(int mode);
    drain();
    traffic = new();
    directed.clear();
    clock_check = 1'b0;
    core_reset_assert();
    axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    axi_reset_taken();
    if (mode != clock_mode) begin
      if (mode == MODE_FUNC)
        fail("bench: func is entered only at start-up");
      test_mode = 1'b0;
      scan_running = 1'b0;
      pll_bypass = mode == MODE_BYPASS;
      clock_mode = mode;
    end
    wait_cycles(6);
    axi_aresetn = 1'b1;
    core_reset_release();
    wait_cycles(16);
    clock_check = 1'b1;
  endtask

  // start-up: PLL, resets, first resync
  task automatic start_up(int mode);
    if (started) begin
      restart(mode);
      return;
    end
    started = 1'b1;
    clock_mode = mode;
    #1.0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rst_fall_cycle = 0;
    axi_fall_cycle = 0;
    pll_bypass = mode == MODE_BYPASS;
    pll_enable = 1'b0;
    pll_config = 8'h5a;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    lock_state = 0;
    wait_ref(4);
    if (mode == MODE_FUNC) begin
      pll_enable = 1'b1;
      lock_wait = 0;
      lock_state = 1;
    end
    wait_ref(3);
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    if (mode == MODE_FUNC)
      while (lock_state != 2)
        wait_ref(1);
    wait_cycles(12);
    clock_check = 1'b1;

    // the synchronized core reset starts low in simulation and asserts with no edge, so
    // registers behind a closed clock gate would keep their initial state. A second reset
    // with the clocks running gives every asynchronous reset its edge.
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    #1.0;
    outputs_judged = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(12);
    expect_status(mode == MODE_FUNC, 1'b1, 1'b0);
    read_expect(ADDRESS_ID, ID_VALUE, OKAY);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    foreach (block_case[key])
      fail($sformatf("directed case unchecked: %s in block %s", block_case[key], key));
    foreach (header_expected[key])
      fail($sformatf("block header unchecked: block %s", key));
    if (pending_image.size() > 0)
      fail($sformatf("blocks unchecked: %0d", pending_image.size()));
    log.summary();
    foreach (epochs[i])
      $display("stream %0d: fc_resync at cycle %0d, ended at cycle %0d%s, %0d frames, %0d blocks sent",
               i, epochs[i].start_cycle - 1, epochs[i].end_cycle, epochs[i].cut_by_reset ? " by core reset" : "",
               epochs[i].frame_count(), epochs[i].emitted_blocks);
    $display("blocks checked %0d, %0d with mismatches, worst latency %0d cycles, errors %0d",
             blocks_checked, block_mismatches, worst_latency, errors);
    if (errors == 0 && blocks_checked > 0)
      $display("BENCH PASS");
    else begin
      if (blocks_checked == 0)
        $display("ERROR no block was checked");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "event_builder_tb_tests.svh"

  // watchdog, about twice the longest run
  initial begin
    #(1.0e6);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    log = new();
    void'($value$plusargs("report=%d", log.reported));
    errors = 0;
    finished = 1'b0;
    clock_mode = MODE_FUNC;
    scan_running = 1'b0;
    clock_check = 1'b0;
    clock_checks = 0;
    started = 1'b0;
    outputs_judged = 1'b0;
    in_epoch = 1'b0;
    garbage = 1'b0;
    current = null;
    unresolved = 0;
    resync_request = 1'b0;
    lost_resync = 1'b0;
    held_resync = 1'b0;
    resync_frame = -1;
    capturing = 1'b0;
    blocks_seen = 0;
    blocks_base_early = 0;
    blocks_base_late = 0;
    blocks_checked = 0;
    block_mismatches = 0;
    worst_latency = 0;
    block_latency = -1;
    write_phase = 0;
    read_phase = 0;
    lock_state = 0;
    lock_drops = 0;
    last_axi_edge = 0.0;
    last_axi_rise = 0.0;
    last_aresetn_fall = -1.0;
    core_reset_edges = 0;
    axi_edge_check = 1'b0;
    fc_resync = 1'b0;
    foreach (link[chip])
      link[chip] = 16'h0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h0;
    axi_rready = 1'b0;
    // resets start released so that their assertion is an edge
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    pll_enable = 1'b0;
    pll_bypass = 1'b0;
    pll_config = 8'h5a;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    clear_base = new();
    traffic = new();
    directed = new();
    foreach (active[p]) begin
      active[p] = RESET_SETTINGS;
      staged[p] = RESET_SETTINGS;
      applied_block[p] = 0;
      commit_open[p] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d reference period %0.3f ns", test_name, seed, ref_period);

    // sign-off takes at most twelve runs, so the cases of the mended faults ride on the run of
    // their subject, and each can still be run alone by its own name
    case (test_name)
      "workload": test_workload();
      "late_overflow": test_late_overflow();
      "errors": test_errors();
      "config": begin
        test_config();
        test_commit_replace(MODE_FUNC);
      end
      "resync": test_resync();
      "resync_cut": begin
        test_resync_cut();
        test_resync_close();
        test_resync_close_stale();
      end
      "reset_core": begin
        test_reset_core();
        test_reset_core_axi(MODE_FUNC);
      end
      "reset_axi": begin
        test_reset_axi();
        test_commit_axi_reset(MODE_FUNC);
      end
      "axi": test_axi();
      "bypass": begin
        test_bypass();
        test_commit_replace(MODE_BYPASS);
        test_commit_axi_reset(MODE_BYPASS);
        test_reset_core_axi(MODE_BYPASS);
      end
      "ring": test_ring();
      "saturation": test_saturation();
      "wrap": test_wrap();
      "resync_cut_only": test_resync_cut();
      "resync_close": test_resync_close();
      "resync_close_stale": test_resync_close_stale();
      "commit_replace": test_commit_replace(MODE_FUNC);
      "commit_replace_bypass": test_commit_replace(MODE_BYPASS);
      "commit_axi_reset": test_commit_axi_reset(MODE_FUNC);
      "commit_axi_reset_bypass": test_commit_axi_reset(MODE_BYPASS);
      "reset_core_axi": test_reset_core_axi(MODE_FUNC);
      "reset_core_axi_bypass": test_reset_core_axi(MODE_BYPASS);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
