module stub_merger_tb;

  import event_builder_model_pkg::*;

  localparam real PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 2.0;
  localparam int SET_CYCLES = 3;
  localparam int LAST_DELAY = 2;
  localparam int COUNT_DELAY = 3;
  localparam int DRAIN_CYCLES = 60;
  localparam int MAX_REPORTED = 12;

  // Word w of a block is at the pins 8 + w cycles after the strobe of the block's last crossing.
  // The builder loads it from the buffer a cycle earlier and takes a slot from the lanes a cycle
  // after they carry it, so a slot in word w is due on the lanes by 6 + w. Blocks b and b + 2 share
  // a buffer, and a slot of block b + 2 may be written once block b has read the slot's last word.
  localparam int WORD_DUE = 6;
  localparam int WORD_READ = 7;

  logic             clk;
  logic             rst_n;
  logic             resync;
  logic             stub_strobe;
  logic [2:0]       stub_crossing;
  logic [3:0][7:0]  stub_valid;
  logic [3:0][7:0]  stub_chip;
  logic [3:0][63:0] stub_address;
  logic [3:0][31:0] stub_bend;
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

  stub_merger dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .resync         (resync),
    .stream_active  (1'b0),
    .stream_block   (2'd0),
    .stub_strobe    (stub_strobe),
    .stub_crossing  (stub_crossing),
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

  class stub_set;
    int crossing;
    int block;
    int strobe;
    stub_t lists[PARTITIONS][$];

    function void fill(int index, int count);
      stub_t list[$];
      stub_t stub;
      int per_list[PARTITIONS];
      bit taken[int];
      int p;

      crossing = index % BLOCK_CROSSINGS;
      block = index / BLOCK_CROSSINGS;
      for (p = 0; p < PARTITIONS; p++)
        per_list[p] = 0;
      repeat (count) begin
        do
          p = $urandom_range(PARTITIONS - 1);
        while (per_list[p] == STUBS_PER_PARTITION);
        per_list[p]++;
      end

      // one stub per seed, ranked within each partition as the sorter leaves them
      for (p = 0; p < PARTITIONS; p++) begin
        list.delete();
        for (int i = 0; i < per_list[p]; i++) begin
          do begin
            stub.chip = 2 * p + int'($urandom_range(1));
            stub.address = $urandom_range(CHIP_SPAN - 1);
          end while (taken.exists(256 * stub.chip + stub.address));
          taken[256 * stub.chip + stub.address] = 1'b1;
          stub.bend = int'($urandom_range(14)) - 7;
          list.push_back(stub);
        end
        sort_stubs(list);
        lists[p] = list;
      end
    endfunction

    // entries past the end of a list carry junk
    function void pack(output logic [3:0][7:0] valid, output logic [3:0][7:0] chip,
                       output logic [3:0][63:0] address, output logic [3:0][31:0] bend);
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int i = 0; i < STUBS_PER_PARTITION; i++) begin
          if (i < lists[p].size()) begin
            valid[p][i] = 1'b1;
            chip[p][i] = lists[p][i].chip[0];
            address[p][8 * i +: 8] = 8'(lists[p][i].address);
            bend[p][4 * i +: 4] = 4'(lists[p][i].bend);
          end else begin
            valid[p][i] = 1'b0;
            chip[p][i] = 1'($urandom);
            address[p][8 * i +: 8] = 8'($urandom);
            bend[p][4 * i +: 4] = 4'($urandom);
          end
        end
      end
    endfunction
  endclass

  typedef struct {
    int          set_index;
    int          block;
    int          slot;
    logic [17:0] data;
  } placement_t;

  typedef struct {
    int          cycle;
    int          buffer;
    int          slot;
    logic [17:0] data;
  } lane_write_t;

  typedef struct {
    int cycle;
    int count;
    bit overflow;
    int block;
  } close_t;

  int cycle = 0;
  int seed;
  int errors;
  int case_errors;
  string case_name;
  bit want_wait;
  bit want_count_write;
  bit want_no_wait;

  stub_set sets[$];
  stub_set wait_sets[$];
  placement_t placements[$];
  int set_drops[$];
  close_t closes_expected[$];
  lane_write_t reference_block[$];

  bit observing;
  lane_write_t lane_writes[$];
  int drops_seen[int];
  int last_seen[$];
  close_t closes_seen[$];
  int wait_seen[$];
  int waiting_writes;
  int count_writes;
  int room_checks;

  int total_wait_cycles;
  int total_waiting_writes;
  int total_count_writes;
  int total_room_checks;
  string wait_by_case;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // stimulus
  function automatic stub_set make_set(int index, int count);
    stub_set set = new();
    set.fill(index, count);
    return set;
  endfunction

  function automatic void add_sets(int counts[$]);
    foreach (counts[i])
      sets.push_back(make_set(sets.size(), counts[i]));
  endfunction

  function automatic string counted(int count, string noun);
    if (count == 1)
      return {"1 ", noun};
    return $sformatf("%0d %ss", count, noun);
  endfunction

  // expected outcome
  function automatic logic [17:0] slot_value(int crossing, stub_t stub);
    return {3'(crossing), 3'(stub.chip), 8'(stub.address), 4'(stub.bend)};
  endfunction

  function automatic int word_of(int bit_index);
    return (767 - bit_index) / 32;
  endfunction

  function automatic void expect_sets();
    stub_t merged[$];
    int used;
    int block_total;

    placements.delete();
    set_drops.delete();
    closes_expected.delete();
    used = 0;
    block_total = 0;
    foreach (sets[n]) begin
      if (sets[n].crossing == 0) begin
        used = 0;
        block_total = 0;
      end
      merged.delete();
      for (int p = 0; p < PARTITIONS; p++)
        for (int i = 0; i < sets[n].lists[p].size(); i++)
          merged.push_back(sets[n].lists[p][i]);
      sort_stubs(merged);
      block_total += merged.size();
      set_drops.push_back(0);
      foreach (merged[i]) begin
        if (used < BLOCK_SLOTS) begin
          placements.push_back('{set_index: n, block: sets[n].block, slot: used,
                                 data: slot_value(sets[n].crossing, merged[i])});
          used++;
        end else begin
          set_drops[n]++;
        end
      end
      if (sets[n].crossing == BLOCK_CROSSINGS - 1)
        closes_expected.push_back('{cycle: sets[n].strobe + COUNT_DELAY, count: used,
                                    overflow: block_total > BLOCK_SLOTS, block: sets[n].block});
    end
  endfunction

  // driving
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  function automatic void drive_set(stub_set set);
    set.pack(stub_valid, stub_chip, stub_address, stub_bend);
    stub_crossing = 3'(set.crossing);
  endfunction

  task automatic restart();
    next_cycle();
    rst_n = 1'b0;
    resync = 1'b0;
    stub_strobe = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    resync = 1'b1;
    next_cycle();
    resync = 1'b0;
    repeat (2) next_cycle();
  endtask

  task automatic run_sets();
    int start;

    restart();
    start = cycle + 1;
    foreach (sets[n])
      sets[n].strobe = start + SET_CYCLES * n;
    expect_sets();

    lane_writes.delete();
    drops_seen.delete();
    last_seen.delete();
    closes_seen.delete();
    wait_seen.delete();
    waiting_writes = 0;
    count_writes = 0;
    room_checks = 0;
    observing = 1'b1;

    foreach (sets[n]) begin
      next_cycle();
      drive_set(sets[n]);
      stub_strobe = 1'b1;
      next_cycle();
      stub_strobe = 1'b0;
      next_cycle();
    end
    repeat (DRAIN_CYCLES) next_cycle();
    observing = 1'b0;
  endtask

  // observation
  function automatic void mismatch(string text);
    case_errors++;
    if (case_errors <= MAX_REPORTED)
      $display("ERROR %s: %s", case_name, text);
  endfunction

  function automatic void observe();
    lane_write_t batch[$];
    lane_write_t held;

    for (int lane = 0; lane < 4; lane++)
      if (lane_valid[lane])
        batch.push_back('{cycle: cycle, buffer: int'(lane_buffer), slot: 4 * int'(lane_group[lane]) + lane,
                          data: lane_data[lane]});
    for (int i = 1; i < batch.size(); i++)
      for (int j = i; j > 0 && batch[j - 1].slot > batch[j].slot; j--) begin
        held = batch[j];
        batch[j] = batch[j - 1];
        batch[j - 1] = held;
      end
    foreach (batch[i])
      lane_writes.push_back(batch[i]);

    if (drop_count != 6'd0)
      drops_seen[cycle] = int'(drop_count);
    if (crossing_last)
      last_seen.push_back(cycle);
    if (block_close)
      closes_seen.push_back('{cycle: cycle, count: int'(close_count), overflow: close_overflow, block: int'(close_block)});

    // internal state, read for coverage and for input_room only
    if (dut.in_waiting)
      wait_seen.push_back(cycle);
    if (dut.write_late) begin
      if (dut.in_waiting)
        waiting_writes++;
      else
        count_writes++;
    end
    if (dut.in_waiting && stub_strobe && !resync) begin
      room_checks++;
      if (!dut.write_late)
        mismatch($sformatf("input_room: the waiting set is overwritten in cycle %0d", cycle));
    end
  endfunction

  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    if (observing)
      observe();
  end

  // checks
  function automatic void check_lanes();
    int writes;
    int last_strobe;
    int due;
    int free;
    placement_t expected;
    lane_write_t got;

    writes = placements.size() > lane_writes.size() ? placements.size() : lane_writes.size();
    for (int i = 0; i < writes; i++) begin
      if (i >= lane_writes.size()) begin
        mismatch($sformatf("slot %0d of block %0d (set %0d) never reached the lanes",
                           placements[i].slot, placements[i].block, placements[i].set_index));
        continue;
      end
      got = lane_writes[i];
      if (i >= placements.size()) begin
        mismatch($sformatf("extra lane write in cycle %0d: buffer %0d slot %0d data %05h", got.cycle, got.buffer,
                           got.slot, got.data));
        continue;
      end
      expected = placements[i];
      if (got.buffer != expected.block % 2 || got.slot != expected.slot || got.data != expected.data)
        mismatch($sformatf("lane write %0d in cycle %0d: buffer %0d slot %0d data %05h, expected buffer %0d slot %0d data %05h (set %0d)",
                           i, got.cycle, got.buffer, got.slot, got.data, expected.block % 2, expected.slot,
                           expected.data, expected.set_index));

      last_strobe = sets[BLOCK_CROSSINGS * expected.block + BLOCK_CROSSINGS - 1].strobe;
      due = last_strobe + WORD_DUE + word_of(719 - 18 * expected.slot);
      if (got.cycle > due)
        mismatch($sformatf("slot %0d of block %0d on the lanes in cycle %0d, after its word leaves (due by %0d)",
                           expected.slot, expected.block, got.cycle, due));
      if (expected.block >= 2) begin
        last_strobe = sets[BLOCK_CROSSINGS * (expected.block - 2) + BLOCK_CROSSINGS - 1].strobe;
        free = last_strobe + WORD_READ + word_of(702 - 18 * expected.slot);
        if (got.cycle < free)
          mismatch($sformatf("slot %0d of block %0d written in cycle %0d, before block %0d has read it (cycle %0d)",
                             expected.slot, expected.block, got.cycle, expected.block - 2, free));
      end
    end
  endfunction

  function automatic void check_counts();
    int at;
    int got;
    int last_expected[$];

    foreach (sets[n]) begin
      at = sets[n].strobe + COUNT_DELAY;
      got = drops_seen.exists(at) ? drops_seen[at] : 0;
      if (got != set_drops[n])
        mismatch($sformatf("drop count of set %0d (block %0d crossing %0d) is %0d in cycle %0d, expected %0d",
                           n, sets[n].block, sets[n].crossing, got, at, set_drops[n]));
      drops_seen.delete(at);
    end
    foreach (drops_seen[c])
      mismatch($sformatf("drop count %0d in cycle %0d, where no set is counted", drops_seen[c], c));

    foreach (sets[n])
      if (sets[n].crossing == BLOCK_CROSSINGS - 1)
        last_expected.push_back(sets[n].strobe + LAST_DELAY);
    if (last_seen.size() != last_expected.size())
      mismatch($sformatf("crossing_last in %0d cycles, expected %0d", last_seen.size(), last_expected.size()));
    foreach (last_expected[i])
      if (i < last_seen.size() && last_seen[i] != last_expected[i])
        mismatch($sformatf("crossing_last %0d in cycle %0d, expected %0d", i, last_seen[i], last_expected[i]));

    if (closes_seen.size() != closes_expected.size())
      mismatch($sformatf("%0d block closes, expected %0d", closes_seen.size(), closes_expected.size()));
    foreach (closes_expected[i])
      if (i < closes_seen.size() && (closes_seen[i].cycle != closes_expected[i].cycle ||
                                     closes_seen[i].count != closes_expected[i].count ||
                                     closes_seen[i].overflow != closes_expected[i].overflow ||
                                     closes_seen[i].block != closes_expected[i].block))
        mismatch($sformatf("close %0d: cycle %0d count %0d overflow %0d block %0d, expected cycle %0d count %0d overflow %0d block %0d",
                           i, closes_seen[i].cycle, closes_seen[i].count, closes_seen[i].overflow, closes_seen[i].block,
                           closes_expected[i].cycle, closes_expected[i].count, closes_expected[i].overflow,
                           closes_expected[i].block));
  endfunction

  // a wait starts in the cycle after the count of the set that waits
  function automatic void report_waits();
    int first;
    int length;
    int index;
    int slots[$];
    int cycles[$];

    for (int i = 0; i < wait_seen.size(); i += length) begin
      first = wait_seen[i];
      length = 1;
      while (i + length < wait_seen.size() && wait_seen[i + length] == first + length)
        length++;
      index = -1;
      foreach (sets[n])
        if (sets[n].strobe + COUNT_DELAY == first)
          index = n;
      if (index < 0) begin
        mismatch($sformatf("in_waiting rose in cycle %0d, which follows no count", first));
        continue;
      end
      slots.delete();
      cycles.delete();
      foreach (placements[k])
        if (placements[k].set_index == index && k < lane_writes.size()) begin
          slots.push_back(placements[k].slot);
          cycles.push_back(lane_writes[k].cycle);
        end
      if (slots.size() == 0)
        mismatch($sformatf("set %0d waited but keeps no stub", index));
      else
        $display("      set %0d (block %0d, crossing %0d) waited %s from cycle %0d, slots %0d to %0d on the lanes in cycles %0d to %0d",
                 index, sets[index].block, sets[index].crossing, counted(length, "cycle"), first, slots[0],
                 slots[slots.size() - 1], cycles[0], cycles[cycles.size() - 1]);
    end
  endfunction

  function automatic void block_writes(int block, ref lane_write_t writes[$]);
    writes.delete();
    foreach (placements[k])
      if (placements[k].block == block && k < lane_writes.size())
        writes.push_back(lane_writes[k]);
  endfunction

  function automatic void compare_reference();
    lane_write_t writes[$];

    block_writes(1, writes);
    if (writes.size() != reference_block.size())
      mismatch($sformatf("block 1 has %0d lane writes, %0d in the wait run", writes.size(), reference_block.size()));
    foreach (writes[i])
      if (i < reference_block.size() && (writes[i].buffer != reference_block[i].buffer ||
                                         writes[i].slot != reference_block[i].slot ||
                                         writes[i].data != reference_block[i].data))
        mismatch($sformatf("block 1 write %0d: slot %0d data %05h, in the wait run slot %0d data %05h", i,
                           writes[i].slot, writes[i].data, reference_block[i].slot, reference_block[i].data));
  endfunction

  function automatic void finish_case();
    int dropped;

    check_lanes();
    check_counts();
    if (want_wait && wait_seen.size() == 0)
      mismatch("in_waiting never rose");
    if (want_count_write && count_writes == 0)
      mismatch("no set was written late at its count");
    if (want_no_wait && wait_seen.size() != 0)
      mismatch("the run waited, so it is no reference for the wait");
    if (case_name == "wait")
      block_writes(1, reference_block);
    if (case_name == "no_wait")
      compare_reference();

    dropped = 0;
    foreach (set_drops[n])
      dropped += set_drops[n];
    $display("CASE %s: %0d sets in %0d blocks, %s placed, %0d dropped, in_waiting high in %s, %s at the count, %s",
             case_name, sets.size(), sets.size() / BLOCK_CROSSINGS, counted(placements.size(), "stub"), dropped,
             counted(wait_seen.size(), "cycle"), counted(count_writes, "late write"),
             case_errors == 0 ? "matches the specification" : $sformatf("%0d MISMATCHES", case_errors));
    report_waits();

    total_wait_cycles += wait_seen.size();
    total_waiting_writes += waiting_writes;
    total_count_writes += count_writes;
    total_room_checks += room_checks;
    if (wait_seen.size() != 0 && wait_by_case.len() != 0)
      wait_by_case = {wait_by_case, ", "};
    if (wait_seen.size() != 0)
      wait_by_case = {wait_by_case, $sformatf("%s %0d", case_name, wait_seen.size())};
    errors += case_errors;
  endfunction

  // scenarios
  function automatic void add_random();
    int counts[$];
    int light[$];
    int first[$];
    int head;
    int sum;

    for (int b = 0; b < 8; b++) begin
      counts.delete();
      if (b % 2 == 0) begin
        do begin
          light.delete();
          sum = 0;
          for (int x = 0; x < BLOCK_CROSSINGS - 1; x++) begin
            light.push_back($urandom_range(3, 0));
            sum += light[x];
          end
        end while (sum > 11);
        counts = light;
        counts.push_back($urandom_range(BLOCK_SLOTS - sum < 32 ? BLOCK_SLOTS - sum : 32, 29));
      end else begin
        head = $urandom_range(32, 29);
        do begin
          first.delete();
          sum = head;
          for (int x = 0; x < 3; x++) begin
            first.push_back($urandom_range(3, 1));
            sum += first[x];
          end
        end while (sum > BLOCK_SLOTS - 1);
        counts.push_back(head);
        counts = {counts, first};
        counts.push_back($urandom_range(8, 1));
        for (int x = 5; x < BLOCK_CROSSINGS; x++)
          counts.push_back($urandom_range(8, 0));
      end
      add_sets(counts);
    end
  endfunction

  function automatic void prepare_case(string name);
    int counts[$];

    case_name = name;
    case_errors = 0;
    want_wait = 1'b0;
    want_count_write = 1'b0;
    want_no_wait = 1'b0;
    sets.delete();
    case (name)
      // traffic that the top can give (at most 27 stubs a crossing), block 2 beyond 40
      "steady": begin
        for (int b = 0; b < 4; b++)
          for (int x = 0; x < BLOCK_CROSSINGS; x++)
            counts.push_back(b == 2 ? $urandom_range(14, 6) : $urandom_range(12, 0));
        add_sets(counts);
      end
      // 32 kept stubs on either side of the boundary of blocks 0 and 1 hold the engine for eight
      // cycles each, which fills the queue by crossing 4 of block 1
      "wait": begin
        add_sets('{1, 0, 2, 1, 0, 2, 1, 32});
        add_sets('{32, 1, 1, 1, 3, 2, 0, 1});
        add_sets('{2, 1, 0, 3, 1, 0, 2, 1});
        wait_sets = sets;
        want_wait = 1'b1;
      end
      // the wait run with crossing 7 of block 0 cut to 8 stubs, so block 1 must come out as there
      "no_wait": begin
        sets = wait_sets;
        sets[BLOCK_CROSSINGS - 1] = make_set(BLOCK_CROSSINGS - 1, 8);
        want_no_wait = 1'b1;
      end
      // the set that waits keeps 2 of its 9 stubs, and the later sets of its block are dropped whole
      "wait_full": begin
        add_sets('{1, 0, 2, 1, 0, 2, 1, 30});
        add_sets('{32, 2, 2, 2, 9, 5, 0, 8});
        add_sets('{2, 1, 0, 3, 1, 0, 2, 1});
        want_wait = 1'b1;
      end
      // with 26 stubs before the boundary and 30 after it, crossing 4 of block 1 finds no free entry
      // when it arrives but one at its count
      "late": begin
        add_sets('{2, 1, 2, 1, 1, 2, 1, 26});
        add_sets('{30, 2, 2, 2, 5, 1, 0, 0});
        add_sets('{2, 1, 0, 3, 1, 0, 2, 1});
        want_count_write = 1'b1;
      end
      // four block boundaries of 29 to 32 kept stubs on each side
      "random": begin
        add_random();
        want_wait = 1'b1;
      end
      default: mismatch("unknown case");
    endcase
  endfunction

  initial begin
    #(2.0e5);
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string names[$];

    // reset starts released so that its assertion is an edge for every register behind a gate
    rst_n = 1'b1;
    resync = 1'b0;
    stub_strobe = 1'b0;
    stub_crossing = '0;
    stub_valid = '0;
    stub_chip = '0;
    stub_address = '0;
    stub_bend = '0;
    observing = 1'b0;
    errors = 0;
    total_wait_cycles = 0;
    total_waiting_writes = 0;
    total_count_writes = 0;
    total_room_checks = 0;
    wait_by_case = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("stub_merger bench, seed %0d", seed);

    // the timed run is called once, since Verilator inlines a task at every call
    names = '{"steady", "wait", "no_wait", "wait_full", "late", "random"};
    foreach (names[i]) begin
      prepare_case(names[i]);
      run_sets();
      finish_case();
    end

    $display("COVERAGE in_waiting high in %s (%s), %s of a waiting set, %s at the count, input_room active in %s",
             counted(total_wait_cycles, "cycle"), wait_by_case,
             counted(total_waiting_writes, "late write"), counted(total_count_writes, "late write"),
             counted(total_room_checks, "cycle"));
    if (total_wait_cycles == 0) begin
      $display("ERROR in_waiting was never high");
      errors++;
    end
    if (total_wait_cycles != 0 && total_room_checks == 0) begin
      $display("ERROR input_room was never active");
      errors++;
    end
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
