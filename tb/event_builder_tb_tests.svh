  int case_errors;

  localparam int EDGE_SETS = 24;
  localparam int COUNT_SETS = 30;
  localparam int SPLITS = (CLUSTERS + 1) * (CLUSTERS + 1) - 1;

  function automatic string verdict(int count);
    return count == 0 ? "matches" : $sformatf("%0d errors", count);
  endfunction

  // directed frame helpers
  function automatic int block_ahead(int blocks);
    return (frame_crossing / BLOCK_CROSSINGS + blocks) * BLOCK_CROSSINGS;
  endfunction

  function automatic void mark_case(int crossing, string name);
    string key;
    key = block_key(current, crossing / BLOCK_CROSSINGS);
    if (block_case.exists(key))
      block_case[key] = {block_case[key], "; ", name};
    else
      block_case[key] = name;
  endfunction

  function automatic void add_pair(int chip, int target, int offset, int seed, int outer);
    directed.add(chip, target, offset, seed, 0, 0);
    directed.add(chip, target, offset, outer, 0, 1);
  endfunction

  function automatic settings_t with_window(settings_t base, int local_chip, int half, int half_width, int offset);
    settings_t result;
    logic [3:0] offset_bits;
    result = base;
    offset_bits = 4'(offset);
    result.window[8 * (2 * local_chip + half) +: 8] = {offset_bits, 1'b0, 3'(half_width)};
    return result;
  endfunction

  function automatic settings_t with_control(settings_t base, int cut, int max_late, int inject_a, int inject_b);
    settings_t result;
    result = base;
    result.control = {2'(inject_b), 2'(inject_a), 4'h0, 4'(max_late), 5'h0, 3'(cut)};
    return result;
  endfunction

  // three outer clusters at one chip edge and a seed at the other, stored in slot `slot`. Under
  // offsets -3 (half 0) and +3 (half 1) the seed's nearest candidate is export entry `entry` of
  // the neighbour, counted from that neighbour's edge.
  function automatic void add_edge_set(int chip, int target, bit seed_high, int entry, int slot);
    int address;
    int layer;
    int outer;
    outer = 0;
    for (int i = 0; i < CLUSTERS; i++) begin
      if (i == slot) begin
        address = seed_high ? LAST_ADDRESS - 2 + entry : 2 - entry;
        layer = 0;
      end else begin
        address = seed_high ? outer : LAST_ADDRESS - outer;
        layer = 1;
        outer++;
      end
      directed.add(chip, target, i / 3, address, 0, layer);
    end
  endfunction

  function automatic void add_shuffled(int chip, int target, int addresses[$], int layers[$]);
    int order[$];
    for (int i = 0; i < addresses.size(); i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i])
      directed.add(chip, target, i / 3, addresses[order[i]], 0, layers[order[i]]);
  endfunction

  // seeds near the high edge of chip A and near the low edge of chip B, the rest of both chips
  // outer clusters at the same edges. Every seed then finds a candidate inside the partition
  // unless both chips hold seeds alone, so the partition gives one stub for each seed.
  function automatic void add_partition_set(int partition, int target, int split);
    int seeds_a;
    int seeds_b;
    int addresses[$];
    int layers[$];
    seeds_a = split / (CLUSTERS + 1);
    seeds_b = split % (CLUSTERS + 1);
    if (seeds_a == CLUSTERS && seeds_b == CLUSTERS)
      return;
    for (int i = 0; i < CLUSTERS; i++) begin
      addresses.push_back(i < seeds_a ? random_between(LAST_ADDRESS - 3, LAST_ADDRESS)
                                      : (seeds_b == CLUSTERS ? LAST_ADDRESS : random_between(LAST_ADDRESS - 2, LAST_ADDRESS)));
      layers.push_back(i < seeds_a ? 0 : 1);
    end
    add_shuffled(2 * partition, target, addresses, layers);
    addresses.delete();
    layers.delete();
    for (int i = 0; i < CLUSTERS; i++) begin
      addresses.push_back(i < seeds_b ? random_between(0, 2) : (seeds_a == CLUSTERS ? 0 : random_between(0, 2)));
      layers.push_back(i < seeds_b ? 0 : 1);
    end
    add_shuffled(2 * partition + 1, target, addresses, layers);
  endfunction

  // eight seeds in partition p, matched across both partition boundaries
  function automatic void add_full_partition(int partition, int target);
    for (int i = 0; i < CLUSTERS; i++) begin
      directed.add(2 * partition - 1, target, i / 3, random_between(LAST_ADDRESS - 2, LAST_ADDRESS), 0, 1);
      directed.add(2 * partition, target, i / 3, random_between(0, 3), 0, 0);
      directed.add(2 * partition + 1, target, i / 3, random_between(LAST_ADDRESS - 3, LAST_ADDRESS), 0, 0);
      directed.add(2 * partition + 2, target, i / 3, random_between(0, 2), 0, 1);
    end
  endfunction

  function automatic settings_t edge_settings();
    settings_t settings;
    settings = RESET_SETTINGS;
    for (int local_chip = 0; local_chip < 2; local_chip++) begin
      settings = with_window(settings, local_chip, 0, 3, -3);
      settings = with_window(settings, local_chip, 1, 3, 3);
    end
    return settings;
  endfunction

  function automatic void partition_stub_counts(int crossing, ref int counts[PARTITIONS]);
    stub_t merged[$];
    int drops[PARTITIONS];
    int corrected[CHIPS];
    int uncorrectable[CHIPS];
    current.crossing_stubs(crossing, merged, drops, corrected, uncorrectable);
    foreach (counts[p])
      counts[p] = 0;
    foreach (merged[i])
      counts[merged[i].chip / 2]++;
  endfunction

  // bench self-check: the model must see the directed pattern as intended
  function automatic void expect_crossing(string name, int crossing, int stubs, int partition, int drops);
    stub_t merged[$];
    int partition_drops[PARTITIONS];
    int corrected[CHIPS];
    int uncorrectable[CHIPS];
    current.crossing_stubs(crossing, merged, partition_drops, corrected, uncorrectable);
    if (merged.size() != stubs || (partition >= 0 && partition_drops[partition] != drops))
      fail($sformatf("bench setup of %s: crossing %0d gives %0d stubs and %0d drops in the model", name, crossing,
                     merged.size(), partition >= 0 ? partition_drops[partition] : 0));
  endfunction

  task automatic wait_checked(int crossing);
    wait_crossing(crossing + 45);
    while (pending_image.size() > 0 || capturing)
      wait_cycles(1);
  endtask

  task automatic run_frames(int count);
    int target;
    target = frame_crossing + count;
    wait_crossing(target);
  endtask

  task automatic commit_all(settings_t settings);
    int block;
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, settings, block);
  endtask

  function automatic settings_t workload_settings();
    settings_t settings;
    settings = RESET_SETTINGS;
    for (int k = 0; k < 4; k++)
      settings.window[8 * k +: 8] = {4'($signed(random_between(-2, 2))), 1'b0, 3'(random_between(2, 6))};
    return settings;
  endfunction

  // sustained traffic for throughput, latency and power
  task automatic test_workload();
    int block;
    real per_frame;
    epoch main;
    start_up(MODE_FUNC);
    resync_now();
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, workload_settings(), block);
    main = current;
    run_frames(3000);
    drain();
    per_frame = real'(main.last_header_cycle - main.first_header_cycle) / real'(BLOCK_CROSSINGS * (main.emitted_blocks - 1));
    $display("FIGURE cycles_per_frame %0.3f", per_frame);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (per_frame > 3.0)
      fail($sformatf("throughput: %0.3f cycles per frame", per_frame));
    check_counters("workload");
  endtask

  // late, overflow and tag errors
  task automatic test_late_overflow();
    int first;
    int block;
    settings_t settings;
    start_up(MODE_FUNC);

    // clusters aimed at crossings before the resync
    directed.clear();
    for (int c = 0; c < 6; c++)
      for (int chip = 0; chip < CHIPS; chip++) begin
        directed.add_word(chip, c, make_cluster(random_between(0, 253), 0, chip % 2, random_between(c + 1, 15)));
        directed.add_word(chip, c, make_cluster(random_between(0, 253), 0, 0, random_between(0, c)));
        directed.add_word(chip, c, make_cluster(random_between(0, 253), 0, 1, 15));
      end
    resync_now();
    traffic.late_percent = 20;
    run_frames(60);

    // one offset-8 cluster in every frame against max_late 5, some frames with three late clusters
    settings = with_control(RESET_SETTINGS, 0, 5, 0, 0);
    commit_all(settings);
    first = block_ahead(1);
    directed.hold(first, first + 47);
    for (int c = first; c < first + 48; c++)
      for (int chip = 0; chip < CHIPS; chip++) begin
        if ((c + chip) % 5 == 0) begin
          directed.add_word(chip, c, make_cluster(random_between(0, 253), 1, 0, 6));
          directed.add_word(chip, c, make_cluster(random_between(0, 253), 1, 1, 9));
          directed.add_word(chip, c, make_cluster(random_between(0, 253), 1, 0, 15));
        end else begin
          directed.add_word(chip, c, make_cluster(random_between(0, 253), 0, 1, 8));
          directed.add(chip, c - 2, 2, 60 + 3 * chip, 0, 0);
          directed.add(chip, c - 2, 2, 61 + 3 * chip, 0, 1);
        end
      end
    wait_crossing(first + 50);

    // overflow beyond CLUSTERS on two chips
    first = block_ahead(1) + 3;
    directed.hold(first, first + 18);
    for (int i = 0; i < 9; i++) begin
      directed.add(3, first, i / 3, 20 * i, 0, i % 2);
      directed.add(4, first, 2 * (i / 3), 20 * i + 5, 1, i % 2);
    end
    directed.add(3, first, 14, 200, 0, 1);
    mark_case(first, "overflow beyond CLUSTERS");
    wait_checked(first);

    // dense random traffic with mixed limits and tag errors
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, with_control(workload_settings(), 0, random_between(1, 14), 0, 0), block);
    traffic.cluster_percent = 90;
    traffic.late_percent = 45;
    traffic.tag_error_percent = 6;
    run_frames(600);
    drain();
    check_counters("late and overflow");
    $display("CASE R3: late counts of max_late 5 with an offset-8 cluster in every frame, %s", verdict(counter_errors));
    $display("CASE review 4 (S4): clusters aimed before the fc_resync counted late, %s", verdict(counter_errors));
  endtask

  // single and double error injection, stale ring words
  task automatic test_errors();
    int block;
    int first;
    start_up(MODE_FUNC);
    resync_now();
    traffic.late_percent = 40;
    traffic.cluster_percent = 60;
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, with_control(workload_settings(), 0, 15, random_between(0, 3), random_between(0, 3)), block);
    run_frames(500);
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, with_control(workload_settings(), random_between(0, 4), 15, 3 - p, p), block);
    run_frames(400);

    // single errors on chip A and double errors on chip B of every partition, then the reverse,
    // with dense traffic that fills both banks at both slot pairs
    traffic.cluster_percent = 90;
    for (int swap = 0; swap < 2; swap++) begin
      for (int p = 0; p < PARTITIONS; p++)
        commit(p, with_control(workload_settings(), 0, 15, swap ? 2 : 1, swap ? 1 : 2), block);
      run_frames(150);
    end
    traffic.cluster_percent = 60;

    // R5: six clusters, then one cluster 64 crossings later at the same ring address
    commit_all(with_control(RESET_SETTINGS, 0, 15, 0, 0));
    first = block_ahead(2) + 2;
    directed.hold(first, first + 15);
    directed.hold(first + 64, first + 64 + 15);
    for (int i = 0; i < CLUSTERS / 2; i++) begin
      directed.add(5, first, 0, 40 * i + 40, 0, 0);
      directed.add(5, first, 1, 40 * i + 41, 0, 1);
    end
    directed.add(5, first + 64, 0, 40, 0, 0);
    mark_case(first, "R5 every slot filled in crossing");
    mark_case(first + 64, "R5 one cluster 64 crossings later, stale slots unread");
    wait_crossing(first + 16);
    commit(2, with_control(RESET_SETTINGS, 0, 15, 0, 1), block);
    wait_checked(first + 64);
    expect_crossing("R5", first, CLUSTERS / 2, -1, 0);
    expect_crossing("R5", first + 64, 0, -1, 0);
    drain();
    check_counters("errors");
    $display("CASE R5: stale ring words neither read, decoded nor counted, %s", verdict(counter_errors));
  endtask

  // configuration changes in mid-traffic
  task automatic test_config();
    int block;
    int first_block;
    bit offset_seen[BLOCK_WORDS];
    int offset;
    int lead;
    int reachable;
    bit any_parity;
    int partition;
    int next_start;
    int request_cycle;
    settings_t settings;
    settings_t first_settings;
    start_up(MODE_FUNC);

    // R4: max_late 15 to 3 from crossing 16
    directed.clear();
    directed.hold(8, 40);
    directed.add(1, 10, 4, 100, 0, 0);
    directed.add(1, 10, 10, 101, 0, 1);
    directed.add(1, 16, 4, 150, 0, 0);
    directed.add(1, 16, 3, 60, 0, 0);
    directed.add(1, 16, 1, 61, 0, 1);
    directed.add(1, 16, 1, 151, 0, 1);
    stage(0, with_control(RESET_SETTINGS, 0, 3, 0, 0));
    resync_now();
    wait_crossing(9);
    commit_write(0);
    commit_resolve(0, block);
    if (block != 2)
      fail($sformatf("R4: commit during block 1 applied from block %0d", block));
    mark_case(10, "R4 crossing 10 keeps offsets 4 and 10 under the old max_late");
    mark_case(16, "R4 crossing 16 drops offset 4 under max_late 3");
    wait_checked(16);
    expect_crossing("R4", 10, 1, -1, 0);
    expect_crossing("R4", 16, 1, -1, 0);

    // a setting spread over WINDOW and CONTROL
    traffic.late_percent = 30;
    settings = random_settings(1'b1, 1'b1, 1'b0);
    write_expect(partition_address(ADDRESS_WINDOW, 1), settings.window, 4'hf, OKAY);
    wait_cycles(2 * BLOCK_WORDS);
    write_expect(partition_address(ADDRESS_CONTROL, 1), {12'h0, settings.control}, 4'hf, OKAY);
    staged[1] = settings;
    wait_cycles(2 * BLOCK_WORDS);
    commit_write(1);
    commit_resolve(1, block);
    mark_case(BLOCK_CROSSINGS * (block - 1), "R4 last block before a WINDOW and CONTROL commit");
    mark_case(BLOCK_CROSSINGS * block, "R4 first block after a WINDOW and CONTROL commit");
    run_frames(40);

    // review case 3: commits in successive blocks
    first_settings = random_settings(1'b1, 1'b1, 1'b0);
    stage(2, first_settings);
    while (frame_crossing % BLOCK_CROSSINGS != 1)
      wait_cycles(1);
    first_block = frame_crossing / BLOCK_CROSSINGS + 1;
    commit_write(2);
    settings = first_settings;
    settings.control = 20'(random_between(0, 7) | random_between(0, 15) << 8);
    write_expect(partition_address(ADDRESS_CONTROL, 2), {12'h0, settings.control}, 4'hf, OKAY);
    staged[2] = settings;
    wait_crossing(BLOCK_CROSSINGS * first_block + 1);
    current.add_apply(2, first_block, first_settings);
    active[2] = first_settings;
    applied_block[2] = first_block;
    unresolved--;
    commit_write(2);
    commit_resolve(2, block);
    if (block != first_block + 1)
      fail($sformatf("review 3: second commit applied from block %0d, first from block %0d", block, first_block));
    mark_case(BLOCK_CROSSINGS * first_block, "review 3 (S3) first of two commits in successive blocks");
    mark_case(BLOCK_CROSSINGS * block, "review 3 (S3) second of two commits in successive blocks");

    // commit writes at every core cycle offset before a block start. The clk_axi edges keep one
    // parity against the block starts of a stream, so a resync on slot 0 word 0 flips it.
    foreach (offset_seen[d])
      offset_seen[d] = 1'b0;
    lead = 3;
    any_parity = 1'b1;
    for (int attempt = 0; attempt < 4 * BLOCK_WORDS; attempt++) begin
      offset = 0;
      for (int d = 1; d <= BLOCK_WORDS; d++)
        if (!offset_seen[d - 1] && (any_parity || d % 2 == reachable)) begin
          offset = d;
          break;
        end
      if (offset == 0) begin
        if (offset_seen.and())
          break;
        resync(0, 0, frame_crossing + 2);
        any_parity = 1'b1;
        continue;
      end
      partition = attempt % PARTITIONS;
      stage(partition, random_settings(1'b1, 1'b1, 1'b0));
      next_start = current.start_cycle;
      while (next_start < cycle + 10 + offset + lead)
        next_start += BLOCK_WORDS;
      while (cycle < next_start - offset - lead)
        wait_cycles(1);
      request_cycle = cycle;
      commit_write(partition);
      lead = commit_cycle[partition] - request_cycle;
      next_start = current.start_cycle;
      while (next_start <= commit_cycle[partition])
        next_start += BLOCK_WORDS;
      offset = next_start - commit_cycle[partition];
      offset_seen[offset - 1] = 1'b1;
      reachable = offset % 2;
      any_parity = 1'b0;
      commit_resolve(partition, block);
      run_frames(random_between(2, 10));
    end
    foreach (offset_seen[d])
      if (!offset_seen[d])
        fail($sformatf("bench setup of commit offsets: no commit write %0d cycles before a block start", d + 1));
    $display("CASE config: commit writes 1 to %0d core cycles before a block start, each applied within its window", BLOCK_WORDS);

    // random commits
    for (int i = 0; i < 12; i++) begin
      commit(random_between(0, 3), random_settings(1'b1, 1'b1, 1'b0), block);
      run_frames(random_between(10, 40));
    end
    drain();
    check_counters("config");
  endtask

  // fc_resync at every word phase and block word
  task automatic test_resync();
    bit covered[BLOCK_WORDS];
    int order[$];
    int slot;
    int phase;
    start_up(MODE_FUNC);
    resync_now();
    traffic.late_percent = 15;
    traffic.tag_error_percent = 2;
    traffic.max_offset = 5;
    for (int k = 0; k < BLOCK_WORDS; k++)
      order.push_back(k);
    order.shuffle();
    foreach (order[i]) begin
      slot = order[i] / 3;
      phase = order[i] % 3;
      resync(slot, phase, random_between(36, 52));
      if (last_resync_block_word >= 0)
        covered[last_resync_block_word] = 1'b1;
      $display("CASE review 5 (S5): fc_resync at word %0d of crossing %0d mod 8, block word %0d",
               phase, slot, last_resync_block_word);
    end
    foreach (covered[w])
      if (!covered[w])
        fail($sformatf("bench: no fc_resync fell on block word %0d", w));
    run_frames(40);

    // R6 with a following resync, held for three cycles
    garbage = 1'b1;
    core_reset_assert();
    wait_cycles(7);
    core_reset_release();
    wait_cycles(90);
    garbage = 1'b0;
    resync(-1, 0, 0, 3);
    mark_case(0, "R6 first block after a core reset and a three-cycle fc_resync");
    run_frames(80);
    drain();
    check_counters("resync");
  endtask

  // A crossing closes once frame t+15 has arrived, so a resynchronization in that frame discards
  // it, and its corrected and uncorrectable words may not be counted.
  task automatic test_resync_cut();
    int block;
    int first;
    start_up(MODE_FUNC);
    resync_now();
    traffic.late_percent = 15;
    traffic.tag_error_percent = 2;
    traffic.max_offset = 5;
    run_frames(40);

    // single errors on chip 6 in crossings first and first + 1, and fc_resync in word 1 of frame
    // first + 15, so that neither crossing closes and neither error may be counted
    case_errors = errors;
    commit(3, with_control(RESET_SETTINGS, 0, 15, 1, 0), block);
    first = block_ahead(1) + 3;
    directed.hold(first - 15, first + 15);
    directed.add(6, first, 0, 70, 0, 0);
    directed.add(6, first + 1, 0, 90, 0, 0);
    resync(-1, 1, first + 15);
    directed.clear();
    commit(3, RESET_SETTINGS, block);
    drain();
    check_counters("single errors in crossings cut by fc_resync");
    $display("CASE resync: single errors on chip 6 in the last two crossings before fc_resync in word 1, none counted, %s",
             verdict(errors - case_errors));
    run_frames(40);
    drain();
    check_counters("resync cut");
  endtask

  // Chip 6 reads a clean word from crossing clean and then a word with a double error from crossing
  // injected. The core reset falls in one of the six link words of frames injected + 14 and
  // injected + 15, while injected closes. In the next stream crossing 0 holds one cluster of chip 6,
  // and fc_resync in word 1 of frame 14 keeps crossing 0 from closing, so nothing may be counted
  // for it.
  task automatic cut_close_after_reset(int delay);
    int block;
    int clean;
    int injected;
    traffic.quiet();
    directed.clear();
    commit(3, RESET_SETTINGS, block);
    clean = frame_crossing + 2;
    directed.add(6, clean, 0, 100, 0, 0);
    wait_crossing(clean + 1);
    commit(3, with_control(RESET_SETTINGS, 0, 15, 2, 0), block);
    injected = BLOCK_CROSSINGS * block;
    if (injected < frame_crossing + 2)
      injected = frame_crossing + 2;
    directed.add(6, injected, 0, 120, 0, 0);
    wait_crossing(injected + 14);
    wait_cycles(delay);
    garbage = 1'b1;
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_cycles(3);
    garbage = 1'b0;
    directed.clear();
    directed.add(6, 0, 0, 140, 0, 0);
    resync_now();
    resync(-1, 1, 14);
    directed.clear();
    run_frames(20);
    drain();
    check_counters($sformatf("close cut by fc_resync after a core reset %0d cycles into frame %0d", delay, injected + 14));
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    int block;
    logic [31:0] data;
    logic [1:0] response;
    settings_t kept_settings;
    int kept_block;
    start_up(MODE_FUNC);
    resync_now();
    kept_settings = random_settings(1'b1, 1'b1, 1'b0);
    commit(1, kept_settings, block);
    kept_block = block;
    stage(0, random_settings(1'b1, 1'b1, 1'b0));
    run_frames(100);

    // R6 and review 6: reset during a block, AXI held off, no blocks or counts without a resync
    garbage = 1'b1;
    while (!(capturing && capture_word == 10))
      wait_cycles(1);
    core_reset_assert();
    case_errors = errors;
    wait_cycles(3);
    fork
      begin
        write_expect(partition_address(ADDRESS_COMMIT, 0), 32'h1, 4'hf, OKAY);
        commit_cycle[0] = last_write_cycle;
        commit_open[0] = 1'b1;
      end
      begin
        wait_cycles(20);
        if (write_phase != 1)
          fail("review 6: COMMIT write accepted while the core is in reset");
        axi_step();
        core_reset_release();
        axi_araddr = ADDRESS_STATUS;
        axi_arvalid = 1'b1;
        axi_read_started(data, response);
        expect_equal("STATUS after core reset", data, 32'h3);
        if (accepted_after < 3 || accepted_after > 9)
          fail($sformatf("acceptance after core reset: read held over the reset accepted at clk_axi edge %0d after rst_n rose", accepted_after));
      end
    join
    unresolved++;
    $display("CASE review 6 (S6): AXI held off in core reset, write and read completed after it, %s", verdict(errors - case_errors));
    wait_cycles(150);
    check_counters("after core reset, before fc_resync");
    $display("CASE R6: no count after a core reset until fc_resync, %s", verdict(counter_errors));
    read_expect(partition_address(ADDRESS_WINDOW, 1), kept_settings.window, OKAY);
    read_expect(partition_address(ADDRESS_CONTROL, 1), {12'h0, kept_settings.control}, OKAY);
    read_expect(partition_address(ADDRESS_COMMIT, 1), 32'(kept_block), OKAY);
    axi_read(partition_address(ADDRESS_COMMIT, 0), data, response);
    if (data[31] != 1'b1)
      fail("commit status: COMMIT_0 not pending after a commit written with no blocks running");
    garbage = 1'b0;
    resync_now();
    commit_resolve(0, block);
    mark_case(0, "R6 first block after fc_resync");
    run_frames(80);

    // a commit cancelled by a core reset
    stage(3, random_settings(1'b1, 1'b1, 1'b0));
    while (frame_crossing % BLOCK_CROSSINGS != 1)
      wait_cycles(1);
    commit_write(3);
    core_reset_assert();
    unresolved--;
    wait_cycles(5);
    core_reset_release();
    wait_cycles(20);
    axi_read(partition_address(ADDRESS_COMMIT, 3), data, response);
    if (data[31] != 1'b0)
      fail("commit status: COMMIT_3 still pending after a core reset cancelled the commit");
    resync_now();
    run_frames(60);

    // a reset between blocks that meets an fc_resync, then a resync at the fifth edge after it
    garbage = 1'b1;
    while (capturing)
      wait_cycles(1);
    lost_resync = 1'b1;
    wait_cycles(1);
    core_reset_assert();
    wait_cycles(2);
    core_reset_release();
    wait_cycles(40);
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_cycles(3);
    garbage = 1'b0;
    resync_now();
    if (current.start_cycle - 1 != rst_rise_cycle + 4)
      fail($sformatf("bench: fc_resync at cycle %0d, rst_n rose in cycle %0d", current.start_cycle - 1, rst_rise_cycle));
    mark_case(0, "reset wins over fc_resync; fc_resync taken at the fifth edge after rst_n rises");
    run_frames(60);

    // commits applied in mid-stream on every partition, then new ones left pending with no stream
    for (int p = 0; p < PARTITIONS; p++) begin
      commit(p, random_settings(1'b1, 1'b1, 1'b0), block);
      if (applied_block[p] == 0)
        fail($sformatf("bench setup of cancelled commits: partition %0d applied from block 0", p));
    end
    garbage = 1'b1;
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_cycles(12);
    for (int p = 0; p < PARTITIONS; p++) begin
      stage(p, random_settings(1'b1, 1'b1, 1'b0));
      commit_write(p);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(partition_address(ADDRESS_COMMIT, p), data, response);
      expect_equal($sformatf("COMMIT_%0d pending with no stream", p), data, {1'b1, 10'h0, 21'(applied_block[p])});
    end

    // a core reset cancels all four, and fc_resync held from it up to the fourth edge after rst_n
    // rises is never taken, because the core takes its inputs from the fifth edge
    case_errors = errors;
    held_resync = 1'b1;
    core_reset_assert();
    unresolved -= PARTITIONS;
    wait_cycles(6);
    core_reset_release();
    wait_cycles(3);
    held_resync = 1'b0;
    wait_cycles(120);
    expect_status(1'b1, 1'b1, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(partition_address(ADDRESS_COMMIT, p), data, response);
      expect_equal($sformatf("COMMIT_%0d after a core reset cancelled its commit", p), data, applied_block[p]);
    end
    check_counters("fc_resync held into the core reset release");
    garbage = 1'b0;
    resync_now();
    mark_case(0, "first block after fc_resync held into a core reset release");
    run_frames(3 * BLOCK_CROSSINGS);
    check_commits("cancelled commits after block 2");
    $display("CASE reset_core: commits cancelled on all partitions, fc_resync up to the fourth edge after rst_n ignored, %s",
             verdict(errors - case_errors));
    run_frames(30);

    // core reset at each word of a frame while crossings close
    traffic.cluster_percent = 90;
    for (int word = 0; word < 3; word++) begin
      run_frames(20);
      while (frame_word != word)
        wait_cycles(1);
      core_reset_assert();
      wait_cycles(2 + word);
      core_reset_release();
      wait_cycles(8);
      resync_now();
      mark_case(0, $sformatf("first block after a core reset at link word %0d during close reads", word));
      run_frames(40);
    end
    traffic = new();
    drain();
    check_counters("reset_core");

    // close reads in flight at the core reset, then a close cut by fc_resync
    case_errors = errors;
    for (int delay = 1; delay <= 6; delay++)
      cut_close_after_reset(delay);
    $display("CASE reset_core: core reset at each word of the last two frames of a close on chip 6, then a close cut by fc_resync, %s",
             verdict(errors - case_errors));
    if (lock_drops == 0 && lock_state == 2)
      $display("CASE R7: pll_lock and the core clock held through every core reset of the run");
  endtask

  // AXI reset alone in mid-traffic
  task automatic test_reset_axi();
    int block;
    int waited;
    bit seen;
    logic [31:0] data;
    logic [1:0] response;
    string first_released;
    start_up(MODE_FUNC);
    resync_now();
    commit(0, random_settings(1'b1, 1'b1, 1'b0), block);
    stage(1, random_settings(1'b1, 1'b1, 1'b0));
    run_frames(60);

    // reset with a read response outstanding
    axi_step();
    axi_araddr = ADDRESS_ID;
    axi_arvalid = 1'b1;
    read_phase = 1;
    waited = 0;
    forever begin
      #(AXI_SETTLE);
      seen = axi_arready === 1'b1;
      axi_step();
      if (seen)
        break;
      if (++waited > AXI_TIMEOUT)
        finish_run();
    end
    axi_arvalid = 1'b0;
    read_phase = 2;
    waited = 0;
    do begin
      axi_step();
      #(AXI_SETTLE);
      if (++waited > AXI_TIMEOUT)
        finish_run();
    end while (axi_rvalid !== 1'b1);
    axi_step();
    axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    read_phase = 0;
    repeat (6) axi_step();
    axi_aresetn = 1'b1;
    read_expect(partition_address(ADDRESS_WINDOW, 1), RESET_SETTINGS.window, OKAY);
    read_expect(partition_address(ADDRESS_CONTROL, 1), {12'h0, RESET_SETTINGS.control}, OKAY);
    read_expect(partition_address(ADDRESS_COMMIT, 0), 32'h0, OKAY);
    axi_reset_taken();
    $display("CASE reset_axi: read response dropped, registers back to reset values, blocks unchanged");

    // reset with a write response outstanding, and an access in the first cycle after it
    axi_step();
    axi_awaddr = partition_address(ADDRESS_WINDOW, 2);
    axi_wdata = 32'h0102_0304;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    write_phase = 1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      #(AXI_SETTLE);
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        axi_step();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end else begin
        axi_step();
      end
      if (++waited > AXI_TIMEOUT)
        finish_run();
    end
    write_phase = 2;
    repeat (3) axi_step();
    axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    write_phase = 0;
    repeat (4) axi_step();
    axi_aresetn = 1'b1;
    axi_araddr = partition_address(ADDRESS_WINDOW, 2);
    axi_arvalid = 1'b1;
    axi_read_started(data, response);
    expect_equal("WINDOW_2 after AXI reset", data, RESET_SETTINGS.window);
    expect_equal("read response after AXI reset", response, OKAY);
    if (accepted_after < 3 || accepted_after > 5)
      fail($sformatf("acceptance after AXI reset: read held over the reset accepted at clk_axi edge %0d after axi_aresetn rose", accepted_after));
    $display("CASE reset_axi: write response dropped, read in the first cycle after the reset");

    commit(1, random_settings(1'b1, 1'b1, 1'b0), block);
    run_frames(200);
    drain();
    check_counters("reset_axi");

    // both resets together, released in either order
    traffic = new();
    for (int axi_first = 1; axi_first >= 0; axi_first--) begin
      first_released = axi_first ? "axi_aresetn" : "rst_n";
      case_errors = errors;
      clock_check = 1'b0;
      core_reset_assert();
      axi_aresetn = 1'b0;
      axi_fall_cycle = cycle;
      axi_reset_taken();
      for (int i = 0; i < 6; i++) begin
        wait_cycles(1);
        if (clk_axi_out !== 1'b0)
          fail("both resets: clk_axi_out not low while rst_n and axi_aresetn are low");
      end
      if (axi_first)
        axi_aresetn = 1'b1;
      else
        core_reset_release();
      for (int edges = 1; edges <= 8; edges++) begin
        wait_cycles(1);
        if (clk_axi_out !== 1'(edges >= 3 && edges % 2 == 1))
          fail($sformatf("both resets: clk_axi_out %b at core edge %0d after the first release", clk_axi_out, edges));
        if (edges == 4 && axi_first)
          core_reset_release();
        else if (edges == 4)
          axi_aresetn = 1'b1;
      end
      clock_check = 1'b1;
      wait_cycles(12);
      expect_status(1'b1, 1'b1, 1'b0);
      read_expect(partition_address(ADDRESS_WINDOW, 3), RESET_SETTINGS.window, OKAY);
      read_expect(partition_address(ADDRESS_COMMIT, 1), 32'h0, OKAY);
      $display("CASE both resets, %s released first: clk_axi_out low, then rising at the third core edge, %s",
               first_released, verdict(errors - case_errors));
      resync_now();
      mark_case(0, $sformatf("first block after both resets, %s released first", first_released));
      commit(2, random_settings(1'b1, 1'b1, 1'b0), block);
      run_frames(60);
    end
    drain();
    check_counters("both resets");
  endtask

  // AR, AW and W offered in one cycle; a read taken in the same cycle as the write sees the old value
  task automatic read_write_together(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value);
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit data_seen;
    int read_edge;
    int write_edge;
    int step;
    int waited;
    axi_step();
    axi_awaddr = address;
    axi_wdata = new_value;
    axi_wstrb = 4'hf;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    write_phase = 1;
    read_phase = 1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_edge = -1;
    write_edge = -1;
    step = 0;
    waited = 0;
    while (!(response_done && read_done)) begin
      #(AXI_SETTLE);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (axi_arvalid && axi_arready === 1'b1) begin
        read_phase = 2;
        read_edge = step;
      end
      if (address_done && data_done && write_phase == 1) begin
        write_phase = 2;
        write_edge = step;
      end
      data_seen = axi_rready && axi_rvalid === 1'b1;
      if (data_seen)
        expect_equal("read of a register written in the same cycle", axi_rdata,
                     read_edge <= write_edge ? old_value : new_value);
      if (axi_bready && axi_bvalid === 1'b1)
        response_done = 1'b1;
      if (data_seen)
        read_done = 1'b1;
      axi_step();
      step++;
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (read_phase == 2)
        axi_arvalid = 1'b0;
      axi_bready = write_phase == 2 && !response_done;
      axi_rready = read_phase == 2 && !read_done;
      if (response_done)
        write_phase = 0;
      if (read_done)
        read_phase = 0;
      if (++waited > AXI_TIMEOUT) begin
        fail("read and write of one register did not complete");
        finish_run();
      end
    end
    if (read_edge != write_edge)
      $display("note: read taken %0d cycles from the write, not in the same cycle", read_edge - write_edge);
    read_expect(address, new_value, OKAY);
  endtask

  // completes the address and data handshakes of a write already offered
  task automatic finish_write_request();
    bit address_done;
    bit data_done;
    int steps;
    address_done = !axi_awvalid;
    data_done = !axi_wvalid;
    steps = 0;
    while (!(address_done && data_done)) begin
      #(AXI_SETTLE);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      axi_step();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (++steps > AXI_TIMEOUT) begin
        fail("write not accepted: second write");
        finish_run();
      end
    end
    write_phase = 2;
  endtask

  // a second write or read offered while the first waits for its response is not taken
  task automatic one_outstanding(logic [31:0] first_value, logic [31:0] second_value);
    logic [31:0] data;
    logic [1:0] response;
    bit seen;
    axi_step();
    axi_awaddr = partition_address(ADDRESS_WINDOW, 1);
    axi_wdata = first_value;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    write_phase = 1;
    finish_write_request();
    axi_awaddr = partition_address(ADDRESS_WINDOW, 2);
    axi_wdata = second_value;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      #(AXI_SETTLE);
      if (axi_awready === 1'b1 || axi_wready === 1'b1)
        fail("second write: accepted before the B handshake of the first");
      axi_step();
    end
    take_response(1'b1, 0, data, response);
    expect_equal("first write response", response, OKAY);
    write_phase = 1;
    finish_write_request();
    take_response(1'b1, 0, data, response);
    expect_equal("second write response", response, OKAY);
    write_phase = 0;

    axi_araddr = ADDRESS_ID;
    axi_arvalid = 1'b1;
    read_phase = 1;
    do begin
      #(AXI_SETTLE);
      seen = axi_arready === 1'b1;
      axi_step();
    end while (!seen);
    read_phase = 2;
    axi_araddr = partition_address(ADDRESS_WINDOW, 1);
    for (int i = 0; i < 4; i++) begin
      #(AXI_SETTLE);
      if (axi_arready === 1'b1)
        fail("second read: accepted before the R handshake of the first");
      axi_step();
    end
    take_response(1'b0, 0, data, response);
    expect_equal("first read", data, ID_VALUE);
    read_phase = 1;
    axi_read_started(data, response);
    expect_equal("second read", data, first_value);
    read_expect(partition_address(ADDRESS_WINDOW, 2), second_value, OKAY);
  endtask

  // every register, errors, strobes and orders
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] update;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    logic [3:0] strobe;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    int block;
    start_up(MODE_FUNC);
    resync_now();
    traffic.late_percent = 25;
    traffic.tag_error_percent = 3;
    traffic.cluster_percent = 80;

    read_expect(ADDRESS_ID | 12'h3, ID_VALUE, OKAY);
    expect_status(1'b1, 1'b1, 1'b1);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_expect(partition_address(ADDRESS_WINDOW, p), RESET_SETTINGS.window, OKAY);
      read_expect(partition_address(ADDRESS_CONTROL, p), {12'h0, RESET_SETTINGS.control}, OKAY);
      read_expect(partition_address(ADDRESS_COMMIT, p), 32'h0, OKAY);
    end

    // byte strobes
    for (int p = 0; p < PARTITIONS; p++) begin
      value = $urandom & 32'hf7f7_f7f7;
      write_expect(partition_address(ADDRESS_WINDOW, p), value, 4'hf, OKAY);
      for (int i = 0; i < 3; i++) begin
        update = $urandom & 32'hf7f7_f7f7;
        strobe = 4'($urandom);
        axi_write(partition_address(ADDRESS_WINDOW, p), update, strobe, response);
        expect_equal("WINDOW write response", response, OKAY);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            value[8 * b +: 8] = update[8 * b +: 8];
        read_expect(partition_address(ADDRESS_WINDOW, p), value, OKAY);
      end
      staged[p].window = value;
      value = $urandom & 32'h000f_0f07;
      write_expect(partition_address(ADDRESS_CONTROL, p), value, 4'hf, OKAY);
      update = $urandom & 32'h000f_0f07;
      strobe = 4'b0101;
      axi_write(partition_address(ADDRESS_CONTROL, p), update, strobe, response);
      value[7:0] = update[7:0];
      value[23:16] = update[23:16];
      read_expect(partition_address(ADDRESS_CONTROL, p), value, OKAY);
      staged[p].control = value[19:0];
    end
    $display("CASE axi: WINDOW and CONTROL byte strobes");

    // address and data in either order
    for (int order = 0; order < 3; order++)
      for (int gap = 1; gap <= 3; gap++) begin
        value = $urandom & 32'hf7f7_f7f7;
        axi_write_ordered(partition_address(ADDRESS_WINDOW, 3), value, 4'hf, response, order, gap, gap - 1);
        expect_equal("ordered write response", response, OKAY);
        read_expect(partition_address(ADDRESS_WINDOW, 3), value, OKAY);
        staged[3].window = value;
      end
    $display("CASE axi: AW and W together, AW first and W first");

    // one write and one read outstanding
    value = $urandom & 32'hf7f7_f7f7;
    update = $urandom & 32'hf7f7_f7f7;
    one_outstanding(value, update);
    staged[1].window = value;
    staged[2].window = update;
    $display("CASE axi: no second write or read taken while a response waits");

    // one register read and written in the same cycle
    value = $urandom & 32'hf7f7_f7f7;
    read_write_together(partition_address(ADDRESS_WINDOW, 0), staged[0].window, value);
    staged[0].window = value;
    $display("CASE axi: read and write of WINDOW_0 together, read returns the old value");

    // unmapped addresses and read-only registers
    unmapped = '{12'h008, 12'h00c, 12'h014, 12'h0fc, 12'h10c, 12'h11c, 12'h180, 12'h1fc, 12'h214, 12'h21c,
                 12'h2f8, 12'h318, 12'h400, 12'hffc};
    foreach (unmapped[i])
      read_expect(unmapped[i], 32'h0, SLVERR);
    foreach (unmapped[i])
      write_expect(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNT, ADDRESS_COUNT + 12'h0e4, ADDRESS_STUB_DROP + 12'h4,
                  ADDRESS_BLOCK_DROP, ADDRESS_BLOCKS};
    foreach (read_only[i])
      write_expect(read_only[i], 32'hffff_ffff, 4'hf, SLVERR);
    read_expect(ADDRESS_ID, ID_VALUE, OKAY);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_expect(partition_address(ADDRESS_WINDOW, p), staged[p].window, OKAY);
      read_expect(partition_address(ADDRESS_CONTROL, p), {12'h0, staged[p].control}, OKAY);
    end
    read_expect(ADDRESS_COUNTER_CLEAR, 32'h0, OKAY);
    $display("CASE axi: SLVERR on unmapped addresses and read-only writes, no effect");

    // commit of what the strobes left, then counters with and without a clear
    for (int p = 0; p < PARTITIONS; p++) begin
      stage(p, staged[p]);
      commit_write(p);
      commit_resolve(p, block);
    end
    run_frames(150);
    drain();
    check_counters("before clear");
    counter_clear();
    check_counters("after clear");
    traffic = new();
    traffic.late_percent = 20;
    run_frames(100);
    drain();
    check_counters("after clear and traffic");
    $display("CASE axi: COUNTER_CLEAR; counters stay far below 65535 in this run, so saturation is not reached");
    $display("CASE review 2 (S2): AXI driven and sampled on clk_axi_out, which had an edge at %0d core edges checked", clock_checks);
  endtask

  // PLL bypass, then functional traffic on the scan clock
  task automatic test_bypass();
    int block;
    logic [31:0] window;
    logic [31:0] data;
    logic [1:0] response;
    start_up(MODE_BYPASS);
    resync_now();
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, random_settings(1'b1, 1'b1, 1'b1), block);
    run_frames(300);
    drain();
    check_counters("bypass");
    $display("CASE bypass: core on clk_ref with the PLL off, blocks match the model");

    // core reset alone in mid-block. A write offered in the reset waits for the release, and a read
    // offered at the release is taken. fc_resync held up to the second edge after rst_n rises is
    // ignored, because in bypass the core takes its inputs from the third edge.
    traffic = new();
    run_frames(40);
    case_errors = errors;
    garbage = 1'b1;
    while (!(capturing && capture_word == 12))
      wait_cycles(1);
    held_resync = 1'b1;
    core_reset_assert();
    wait_cycles(2);
    window = $urandom & 32'hf7f7_f7f7;
    fork
      write_expect(partition_address(ADDRESS_WINDOW, 2), window, 4'hf, OKAY);
      begin
        wait_cycles(12);
        if (write_phase != 1)
          fail("bypass: WINDOW write accepted while the core is in reset");
        axi_step();
        core_reset_release();
        fork
          begin
            wait_cycles(1);
            held_resync = 1'b0;
          end
        join_none
        axi_araddr = ADDRESS_STATUS;
        axi_arvalid = 1'b1;
        axi_read_started(data, response);
        expect_equal("STATUS after core reset in bypass", data, 32'h2);
        if (accepted_after < 3 || accepted_after > 9)
          fail($sformatf("acceptance after core reset: read held over the reset accepted at clk_axi edge %0d after rst_n rose", accepted_after));
      end
    join
    staged[2].window = window;
    wait_cycles(120);
    expect_status(1'b0, 1'b1, 1'b0);
    read_expect(partition_address(ADDRESS_WINDOW, 2), window, OKAY);
    check_counters("bypass, fc_resync held into the core reset release");

    // fc_resync in the third edge after rst_n rises, the first that the core takes
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_cycles(1);
    garbage = 1'b0;
    resync_now();
    if (current.start_cycle - 1 != rst_rise_cycle + 2)
      fail($sformatf("bench: fc_resync at cycle %0d, rst_n rose in cycle %0d", current.start_cycle - 1, rst_rise_cycle));
    mark_case(0, "bypass: first block after fc_resync at the third edge after rst_n rises");
    commit(0, random_settings(1'b1, 1'b1, 1'b1), block);
    run_frames(60);
    drain();
    check_counters("bypass core reset");
    $display("CASE bypass: core reset alone in mid-block, AXI held off, fc_resync ignored up to the second edge and taken at the third, %s",
             verdict(errors - case_errors));

    core_reset_assert();
    axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    test_mode = 1'b1;
    scan_running = 1'b1;
    clock_mode = MODE_SCAN;
    wait_cycles(4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
    clock_check = 1'b1;
    expect_status(1'b0, 1'b1, 1'b0);
    axi_reset_taken();
    traffic = new();
    resync_now();
    commit(1, random_settings(1'b1, 1'b1, 1'b0), block);
    run_frames(80);
    // counter reads are not specified in test_mode, where the AXI and core domains share scan_clk
    drain();
    $display("CASE bypass: functional traffic on scan_clk in test_mode, clk_axi_out follows scan_clk");

    // core reset alone on scan_clk
    case_errors = errors;
    core_reset_assert();
    for (int i = 1; i <= 5; i++) begin
      wait_cycles(1);
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("scan core reset: AXI ready high at scan_clk edge %0d after rst_n fell: aw %b w %b ar %b",
                       i, axi_awready, axi_wready, axi_arready));
    end
    core_reset_release();
    wait_cycles(2);
    expect_status(1'b0, 1'b1, 1'b0);
    $display("CASE bypass: core reset alone on scan_clk, AXI readies low from the first edge after rst_n falls until it rises, %s",
             verdict(errors - case_errors));
  endtask

  // forwarding pairs: crossings c and c+1 each hold `stored` clusters in the ring and forward the
  // next slot, so that the two forwards of a pair are written to the buffers of both parities
  // before c closes. Seeds and outer clusters alternate by slot, each seed with one candidate.
  localparam int FORWARD_PAIRS = 24;
  localparam int FORWARD_SPACING = 22;

  function automatic int forward_address(int crossing, int chip, int slot);
    return 10 + (37 * crossing + 11 * chip) % 140 + (slot >= 2 ? 40 : 0) + slot % 2;
  endfunction

  function automatic void add_forward_pair(int first, int stored, int order);
    int offsets[2];
    int forwarded;
    int crossing;
    int slot;
    // with no stored cluster each crossing forwards two, which leaves no room for both in one frame
    forwarded = stored == 0 ? 2 : 1;
    case (order)
      0: offsets = '{14, 14};
      1: offsets = stored == 0 ? '{14, 15} : '{15, 14};
      default: offsets = stored == 0 ? '{15, 15} : '{15, 14};
    endcase
    for (int chip = 0; chip < CHIPS; chip++) begin
      for (int x = 0; x < 2; x++)
        for (int k = 0; k < stored; k++)
          directed.add(chip, first + x, 0, forward_address(first + x, chip, k), 0, k % 2);

      // order 2 writes the forward of c+1 first in frame c+15
      for (int n = 0; n < 2; n++) begin
        crossing = order == 2 ? first + 1 - n : first + n;
        for (int k = 0; k < forwarded; k++) begin
          slot = stored + k;
          directed.add(chip, crossing, offsets[crossing - first], forward_address(crossing, chip, slot), 0, slot % 2);
        end
      end
    end
  endfunction

  // seeds at and next to the window limits, one per chip in the same slot, all at the low or all
  // at the high chip edge. Each chip sends two outer clusters to the far edge for its neighbour,
  // and one of its own at a bend outside the window, at 5 inside it, or at the negated bend of
  // the neighbour's nearest candidate.
  localparam int LIMIT_SETS = 384;

  function automatic void add_limit_set(int target, int index, settings_t settings);
    bit high;
    int distance;
    int seed_slot;
    int variant;
    int near;
    int half_width;
    int position;
    int neighbour_bend;
    int own_bend;
    int own;
    int outers[$];
    int outer;
    high = index % 2;
    distance = (index / 2) % 8;
    seed_slot = (index / 16) % CLUSTERS;
    variant = (index / 64) % 3;
    near = (index / 192) % 2;
    for (int chip = 0; chip < CHIPS; chip++) begin
      half_width = half_width_of(settings, chip % 2, high);
      position = (high ? LAST_ADDRESS - distance : distance) + offset_of(settings, chip % 2, high);
      neighbour_bend = high ? near + CHIP_SPAN - position : LAST_ADDRESS - near - CHIP_SPAN - position;
      case (variant)
        0: own_bend = high ? -half_width - 1 : half_width + 1;
        1: own_bend = high ? -5 : 5;
        default: own_bend = -neighbour_bend;
      endcase
      own = position + own_bend;
      if (own < 0)
        own = 0;
      if (own > LAST_ADDRESS)
        own = LAST_ADDRESS;
      outers = '{own, high ? near : LAST_ADDRESS - near, high ? near + 2 : LAST_ADDRESS - near - 2};
      outer = 0;
      for (int k = 0; k < CLUSTERS; k++)
        if (k == seed_slot)
          directed.add(chip, target, k / 3, high ? LAST_ADDRESS - distance : distance, 0, 0);
        else
          directed.add(chip, target, k / 3, outers[outer++], 0, 1);
    end
  endfunction

  function automatic settings_t limit_settings(int pass);
    settings_t settings;
    settings = RESET_SETTINGS;
    for (int local_chip = 0; local_chip < 2; local_chip++) begin
      settings = with_window(settings, local_chip, 0, pass == 0 ? 7 : 6, pass == 0 ? 0 : 2);
      settings = with_window(settings, local_chip, 1, pass == 0 ? 7 : 6, pass == 0 ? 0 : -3);
    end
    return settings;
  endfunction

  // ring hazards, stub limits and neighbour matches
  task automatic test_ring();
    int block;
    int first;
    int chip;
    int counts[PARTITIONS];
    int seen[PARTITIONS][STUBS_PER_PARTITION + 1];
    int pair;
    string line;
    settings_t settings;
    start_up(MODE_FUNC);
    resync_now();
    run_frames(30);

    // R1 with no injection, single and double errors
    for (int mode = 0; mode < 3; mode++) begin
      chip = 2 * mode + 1 - mode % 2;
      commit(chip / 2, with_control(RESET_SETTINGS, 0, 15, chip % 2 == 0 ? mode : 0, chip % 2 == 1 ? mode : 0), block);
      first = block_ahead(1) + 2;
      directed.hold(first, first + 29);
      directed.add(chip, first, 0, 100, 0, 0);
      directed.add(chip, first, 0, 140, 0, 1);
      directed.add(chip, first + 14, 0, 60, 0, 0);
      directed.add(chip, first + 12, 2, 70, 0, 0);
      directed.add(chip, first, 14, 102, 0, 1);
      directed.add(chip, first, 15, 141, 0, 0);
      directed.add(chip, first + 14, 1, 61, 0, 1);
      directed.add(chip, first + 12, 3, 71, 0, 1);
      mark_case(first, $sformatf("R1 close read against frames c+14 and c+15, chip %0d, injection %0d", chip, mode));
      wait_checked(first + 14);
      expect_crossing("R1", first, mode == 2 ? 0 : 2, -1, 0);
    end
    commit_all(RESET_SETTINGS);

    // forwards to every slot of both buffers, with the other parity's forward between write and close
    first = block_ahead(1);
    directed.hold(first, first + FORWARD_SPACING * FORWARD_PAIRS + 16);
    for (int j = 0; j < FORWARD_PAIRS; j++)
      add_forward_pair(first + FORWARD_SPACING * j + j / (FORWARD_PAIRS / 2), j % CLUSTERS, (j / CLUSTERS) % 3);
    mark_case(first, "forwarded clusters in slots 0 to 3, both parities, forwards of two crossings interleaved");
    wait_checked(first + FORWARD_SPACING * FORWARD_PAIRS + 1);

    // R2: six seeds on chip 2 reaching both neighbours, bends +6 +7 -2 +2 -1 +3
    settings = with_window(RESET_SETTINGS, 0, 0, 7, -8);
    settings = with_window(settings, 0, 1, 7, 7);
    settings = with_window(settings, 1, 1, 7, 7);
    commit(1, settings, block);
    first = block_ahead(1) + 1;
    directed.hold(first, first + 40);
    directed.add(2, first, 0, 1, 0, 0);
    directed.add(2, first, 0, 0, 0, 0);
    directed.add(2, first, 0, 9, 0, 0);
    directed.add(2, first, 1, 245, 0, 0);
    directed.add(2, first, 1, 248, 0, 0);
    directed.add(2, first, 1, 244, 0, 0);
    directed.add(1, first, 0, 253, 0, 1);
    directed.add(3, first, 0, 0, 0, 1);
    // with CLUSTERS below 6 only the first CLUSTERS of the six seeds are stored
    mark_case(first, "R2 six seeds sent on chip 2, none on chip 3, every stored seed kept");

    // R2: six matching seeds on both chips of partition 1
    for (int i = 0; i < 6; i++) begin
      directed.add(2, first + 3, i / 3, 2 * i, 0, 0);
      directed.add(3, first + 3, i / 3, 253 - 2 * i, 0, 0);
    end
    directed.add(1, first + 3, 0, 253, 0, 1);
    directed.add(1, first + 3, 0, 251, 0, 1);
    directed.add(4, first + 3, 0, 0, 0, 1);
    directed.add(4, first + 3, 0, 2, 0, 1);
    mark_case(first + 3, "R2 six matching seeds sent on both chips, eight stiffest of the stored kept");
    wait_checked(first + 3);
    expect_crossing("R2", first, CLUSTERS, 1, 0);
    expect_crossing("R2", first + 3, 8, 1, 2 * CLUSTERS - 8);
    commit(1, RESET_SETTINGS, block);

    // review 1: as many stubs as the ring holds on every chip in one crossing, then over 40 in a block
    first = block_ahead(1);
    directed.hold(first, first + 30);
    for (int k = 0; k < CHIPS; k++) begin
      add_pair(k, first + 1, 0, 30, 31);
      add_pair(k, first + 1, 1, 90, 88);
    end
    mark_case(first + 1, "review 1 (S1) two stubs on each of eight chips, all 16 in the block");
    for (int k = 0; k < CHIPS; k++) begin
      add_pair(k, first + 8, 0, 20 + k, 21 + k);
      add_pair(k, first + 8, 1, 80, 78);
      add_pair(k, first + 9, 2, 140, 143);
      add_pair(k, first + 9, 3, 200 - k, 200 - k);
      add_pair(k, first + 10, 4, 110, 110);
      add_pair(k, first + 10, 5, 230, 229);
    end
    mark_case(first + 8, "review 1 (S1) 48 stubs in one block, the last eight dropped");
    wait_checked(first + 10);
    expect_crossing("review 1", first + 1, 16, 0, 0);
    expect_crossing("review 1", first + 8, 16, 0, 0);
    expect_crossing("review 1", first + 9, 16, 0, 0);
    expect_crossing("review 1", first + 10, 16, 0, 0);

    // neighbour matches across every chip boundary, export limited to three clusters
    first = block_ahead(1) + 4;
    directed.hold(first, first + 20);
    for (int k = 0; k < CHIPS - 1; k++) begin
      directed.add(k + 1, first, 0, 1, 0, 0);
      directed.add(k, first, 0, 252, 0, 1);
      directed.add(k, first + 1, 0, 252, 0, 0);
      directed.add(k + 1, first + 1, 0, 1, 0, 1);
    end
    mark_case(first, "seeds matching the west neighbour across every chip boundary");
    mark_case(first + 1, "seeds matching the east neighbour across every chip boundary");
    wait_checked(first + 1);
    expect_crossing("neighbours", first, 7, -1, 0);
    expect_crossing("neighbours", first + 1, 7, -1, 0);
    settings = with_window(RESET_SETTINGS, 0, 0, 3, -8);
    commit(2, settings, block);
    first = block_ahead(1) + 2;
    directed.hold(first, first + 20);
    directed.add(4, first, 0, 0, 0, 0);
    directed.add(3, first, 0, 245, 0, 1);
    directed.add(3, first, 0, 250, 0, 1);
    directed.add(3, first, 0, 251, 0, 1);
    directed.add(3, first, 1, 253, 0, 1);
    directed.add(5, first, 0, 253, 0, 0);
    directed.add(6, first, 0, 1, 1, 1);
    mark_case(first, "edge export holds only the three outer clusters nearest each edge");
    wait_checked(first);
    expect_crossing("edge export", first, 1, -1, 0);
    commit(2, RESET_SETTINGS, block);
    $display("CASE ring: seeds matched outer clusters across all seven chip boundaries");

    // each export entry of every chip boundary in both directions, with the seed in each slot
    for (int p = 0; p < PARTITIONS; p++)
      commit(p, edge_settings(), block);
    first = block_ahead(1);
    directed.hold(first, first + 2 * EDGE_SETS + 15);
    for (int i = 0; i < EDGE_SETS; i++) begin
      for (int k = 0; k < CHIPS; k++)
        add_edge_set(k, first + 2 * i, i >= EDGE_SETS / 2, i % 3, (i / 3) % CLUSTERS);
      if (i % 4 == 0)
        mark_case(first + 2 * i, $sformatf("%s export, entries by seed slot, part %0d", i >= EDGE_SETS / 2 ? "west" : "east",
                                           (i % (EDGE_SETS / 2)) / 4 + 1));
    end
    wait_checked(first + 2 * EDGE_SETS);
    for (int i = 0; i < EDGE_SETS; i++)
      expect_crossing("export entries", first + 2 * i, CHIPS - 1, -1, 0);

    // every stub count of each partition, with the clusters of each chip in random slot order
    first = block_ahead(1) + 1;
    directed.hold(first - 1, first + BLOCK_CROSSINGS * COUNT_SETS + 15);
    pair = 0;
    for (int i = 0; i < COUNT_SETS; i++) begin
      if (i % 6 == 5) begin
        add_full_partition(1 + (i / 6) % 2, first + BLOCK_CROSSINGS * i);
      end else begin
        for (int p = 0; p < PARTITIONS; p++)
          add_partition_set(p, first + BLOCK_CROSSINGS * i, (pair + 7 * p) % SPLITS);
        pair++;
      end
    end
    mark_case(first, "stub counts 0 to 8 in each partition");
    wait_checked(first + BLOCK_CROSSINGS * (COUNT_SETS - 1));
    foreach (seen[p, n])
      seen[p][n] = 0;
    for (int i = 0; i < COUNT_SETS; i++) begin
      partition_stub_counts(first + BLOCK_CROSSINGS * i, counts);
      foreach (counts[p])
        seen[p][counts[p]]++;
    end
    // partitions 0 and 3 have one neighbour, which leaves them at most seven stubs
    foreach (seen[p, n])
      if (seen[p][n] == 0 && (n < STUBS_PER_PARTITION || p == 1 || p == 2))
        fail($sformatf("bench setup of stub counts: partition %0d never gave %0d stubs", p, n));
    for (int p = 0; p < PARTITIONS; p++) begin
      line = "";
      for (int n = 0; n <= STUBS_PER_PARTITION; n++)
        line = {line, $sformatf(" %0d", seen[p][n])};
      $display("CASE ring: partition %0d crossings by stub count 0 to 8:%s", p, line);
    end

    // seeds at the window limits and at the edge-distance limits, in every slot of every chip
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PARTITIONS; p++)
        commit(p, limit_settings(pass), block);
      first = block_ahead(1);
      directed.hold(first, first + 2 * LIMIT_SETS + 15);
      for (int i = 0; i < LIMIT_SETS; i++)
        add_limit_set(first + 2 * i, i, limit_settings(pass));
      mark_case(first, $sformatf("seeds at the window limits, pass %0d", pass));
      wait_checked(first + 2 * LIMIT_SETS);
    end
    commit_all(RESET_SETTINGS);

    run_frames(300);
    drain();
    check_counters("ring");
  endtask

  // dense stub sets: one outer cluster serves the seeds of its own chip and of one neighbour, every
  // seed within seven half-strips of it, so a window of 7 with offset 0 matches all 27 seeds
  localparam int DENSE_SEEDS = 27;
  localparam int DENSE_CHIP[DENSE_SEEDS] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 5, 5, 6, 6, 6, 7, 7, 7};
  localparam int DENSE_ADDRESS[DENSE_SEEDS] = '{8, 9, 11, 248, 249, 251, 0, 1, 2, 3, 250, 251, 252, 253, 2, 3, 4,
                                                250, 251, 252, 253, 0, 2, 3, 8, 9, 11};
  localparam int DENSE_OUTER_CHIP[CHIPS] = '{0, 1, 1, 4, 4, 6, 6, 7};
  localparam int DENSE_OUTER_ADDRESS[CHIPS] = '{10, 250, 0, 0, 1, 0, 1, 10};
  localparam int SATURATION_CROSSINGS = 4800;

  function automatic settings_t dense_settings();
    settings_t settings;
    settings = RESET_SETTINGS;
    settings.window = 32'h0707_0707;
    return settings;
  endfunction

  // a cluster of `target` in the first frame from target on with a free word
  function automatic void place(int chip, int target, int address, int layer);
    int offset;
    int k;
    offset = 0;
    k = directed.key(target, chip);
    while (directed.words.exists(k) && directed.words[k].size() >= 3) begin
      offset++;
      k = directed.key(target + offset, chip);
    end
    if (offset >= FORWARDED_FROM)
      $display("ERROR bench setup: no free word for crossing %0d of chip %0d", target, chip);
    directed.add(chip, target, offset, address, 0, layer);
  endfunction

  // the first `count` dense seeds with their outer clusters, at most `per_chip` clusters on each chip
  function automatic int add_dense_set(int target, int count, int per_chip);
    int used[CHIPS];
    bit outer_sent[CHIPS];
    int added;
    int chip;
    int outer;
    int needed;
    foreach (used[k]) begin
      used[k] = 0;
      outer_sent[k] = 1'b0;
    end
    added = 0;
    for (int i = 0; i < DENSE_SEEDS && added < count; i++) begin
      chip = DENSE_CHIP[i];
      outer = DENSE_OUTER_CHIP[chip];
      needed = outer_sent[outer] ? 0 : 1;
      if (used[chip] + 1 + (outer == chip ? needed : 0) > per_chip || used[outer] + needed > per_chip)
        continue;
      if (needed == 1) begin
        place(outer, target, DENSE_OUTER_ADDRESS[outer], 1);
        used[outer]++;
        outer_sent[outer] = 1'b1;
      end
      place(chip, target, DENSE_ADDRESS[i], 0);
      used[chip]++;
      added++;
    end
    return added;
  endfunction

  // a full merger queue, then counter saturation
  task automatic test_saturation();
    int first;
    int sizes[7] = '{13, 27, 27, 4, 1, 1, 2};
    start_up(MODE_FUNC);
    resync_now();
    traffic.quiet();
    commit_all(dense_settings());
    run_frames(10);

    // 13 and 27 stubs closing block b, then 27, 4, 1, 1 and 2 opening block b + 1. The merge engine
    // takes seven cycles for each 27-stub set, so three sets wait in its queue.
    first = block_ahead(1) + 6;
    directed.hold(first - 6, first + 40);
    foreach (sizes[i])
      if (add_dense_set(first + i, sizes[i], CLUSTERS) != sizes[i])
        $display("ERROR bench setup: dense set %0d short of %0d stubs", i, sizes[i]);
    mark_case(first, "13 and 27 stubs, a block filled to exactly 40");
    mark_case(first + 2, "27, 4, 1, 1 and 2 stubs behind a 27-stub set, three sets queued in the merger");
    wait_checked(first + 6);
    foreach (sizes[i])
      expect_crossing("dense sets", first + i, sizes[i], -1, 0);

    // every crossing with 19 stubs, three clusters per chip: 112 stubs beyond 40 in each block
    first = block_ahead(1);
    directed.hold(first, first + SATURATION_CROSSINGS + 15);
    for (int c = first; c < first + SATURATION_CROSSINGS; c++)
      void'(add_dense_set(c, DENSE_SEEDS, 3));
    wait_crossing(first + SATURATION_CROSSINGS + 2);
    drain();
    check_counters("saturated");
    $display("CASE saturation: BLOCK_DROP held at 65535 after %0d stubs beyond 40, %s", 112 * (SATURATION_CROSSINGS / 8),
             verdict(counter_errors));
    counter_clear();
    traffic = new();
    run_frames(60);
    drain();
    check_counters("cleared after saturation");
    $display("CASE saturation: the 24-bit crossing number and COMMIT_p[20] need over 2^20 blocks, %s",
             "run wrap starts them near the wrap in a bench built with WRAP_DEPOSIT");
  endtask

  // block numbers across COMMIT_p[20] and across the wrap of the 24-bit crossing number
  localparam int WRAP_LEAD = 8;

  // the block counters of the merger and the register bridge are deposited 12 cycles after word 0
  // of crossing 0, while both hold 0 and neither is due to count, and the model's stream starts at
  // the same number. Start values are multiples of 8, so the merger's buffer tag in block[1:0]
  // keeps its value. Sign-off bars names inside dut from the bench and the netlists lack them, so
  // the deposit is built only with WRAP_DEPOSIT defined (verilator -DWRAP_DEPOSIT).
  task automatic start_block_number(int number);
`ifdef WRAP_DEPOSIT
    dut.u_stub_merger.block = 21'(number);
    dut.u_register_bridge.arrival_block = 21'(number);
`endif
    current.first_block = number;
  endtask

  task automatic wrap_stream(int start, int first_partition, int bits, string boundary);
    int block;
    int target;
    int partition;
    int number;
    logic [31:0] data;
    logic [1:0] response;
    string line;
    case_errors = errors;
    resync_now();
    traffic = new();
    while (cycle < current.start_cycle + BLOCK_WORDS / 2)
      wait_cycles(1);
    start_block_number(start);

    // header crossing numbers on both sides of the boundary
    for (int i = WRAP_LEAD - 2; i <= WRAP_LEAD + 1; i++)
      header_expected[block_key(current, i)] = 24'(BLOCK_CROSSINGS * ((start + i) % (1 << bits)));

    // commits applied to the last block before the boundary and to the first after it
    for (int k = 0; k < 2; k++)
      stage(first_partition + k, random_settings(1'b1, 1'b1, 1'b0));
    for (int k = 0; k < 2; k++) begin
      target = WRAP_LEAD - 1 + k;
      while (cycle <= block_start_cycle(current, target - 1))
        wait_cycles(1);
      commit_write(first_partition + k);
      if (commit_cycle[first_partition + k] + 8 > block_start_cycle(current, target))
        fail($sformatf("bench setup of wrap: commit for block %0d written %0d cycles before its start", target,
                       block_start_cycle(current, target) - commit_cycle[first_partition + k]));
    end
    line = "";
    for (int k = 0; k < 2; k++) begin
      partition = first_partition + k;
      target = WRAP_LEAD - 1 + k;
      commit_resolve(partition, block);
      number = (start + target) % (1 << bits);
      axi_read(partition_address(ADDRESS_COMMIT, partition), data, response);
      expect_equal($sformatf("read response of COMMIT_%0d", partition), response, OKAY);
      expect_equal($sformatf("COMMIT_%0d applied from block %0d of stream %0d", partition, target, current.number), data, number);
      line = {line, $sformatf(" COMMIT_%0d %06h", partition, data)};
    end
    wait_checked(BLOCK_CROSSINGS * (WRAP_LEAD + 2));
    $display("CASE wrap: %s,%s, %s", boundary, line, verdict(errors - case_errors));
  endtask

  task automatic test_wrap();
    int bits;
`ifndef WRAP_DEPOSIT
    fail("wrap: the block counters start near the wrap only by a deposit inside dut, left out of this build (WRAP_DEPOSIT)");
    return;
`endif
    bits = BLOCK_NUMBER_BITS;
    if ($test$plusargs("wrap_fault")) begin
      bits--;
      $display("wrap: planted fault, block numbers counted in %0d bits", bits);
    end
    start_up(MODE_FUNC);
    wrap_stream((1 << (BLOCK_NUMBER_BITS - 1)) - WRAP_LEAD, 0, bits, "block 0fffff to 100000, crossing 7ffff8 to 800000");
    wrap_stream((1 << BLOCK_NUMBER_BITS) - WRAP_LEAD, 2, bits, "block 1fffff to 000000, crossing fffff8 to 000000");
    drain();
    check_counters("wrap");
  endtask

  // resynchronization against the close of crossing 32, which holds one cluster per chip in each of
  // frames 32, 35, 38 and 41, up to `count`
  localparam int CLOSE_TARGET = 32;
  localparam int CLOSE_PLACES = 6;
  localparam int CLOSE_FRAME[CLOSE_PLACES] = '{14, 14, 15, 15, 15, 16};
  localparam int CLOSE_WORD[CLOSE_PLACES] = '{1, 2, 0, 1, 2, 0};

  // a stream after a core reset, which clears the counters, with `settings` committed before its
  // fc_resync so that they apply from block 0
  task automatic fresh_stream(settings_t settings);
    int block;
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_cycles(12);
    directed.clear();
    if (settings != RESET_SETTINGS) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        stage(p, settings);
        commit_write(p);
      end
      wait_cycles(10);
    end
    resync_now();
    if (settings != RESET_SETTINGS)
      for (int p = 0; p < PARTITIONS; p++)
        commit_resolve(p, block);
  endtask

  task automatic close_cut(int count, int place, string kind);
    string label;
    string outcome;
    case_errors = errors;
    for (int chip = 0; chip < CHIPS; chip++)
      for (int i = 0; i < count; i++)
        directed.add(chip, CLOSE_TARGET, 3 * i, 40 + 100 * (i / 2) + 2 * (i % 2) + chip % 2, 0, i % 2);
    resync(-1, CLOSE_WORD[place], CLOSE_TARGET + CLOSE_FRAME[place]);
    directed.clear();
    label = $sformatf("%s, %0d words per chip in crossing %0d, fc_resync in word %0d of frame %0d", kind, count,
                      CLOSE_TARGET, CLOSE_WORD[place], CLOSE_TARGET + CLOSE_FRAME[place]);
    drain();
    check_counters(label);
    outcome = "not closed, nothing counted";
    if (3 * CLOSE_FRAME[place] + CLOSE_WORD[place] >= 3 * CLOSE_FRAMES + 2)
      outcome = "closed, each word counted at most once";
    $display("CASE resync_close: %s, crossing %s, %s", label, outcome, verdict(errors - case_errors));
  endtask

  // single errors on chip A and double errors on chip B of every partition
  task automatic test_resync_close();
    start_up(MODE_FUNC);
    traffic.quiet();
    for (int place = 0; place < CLOSE_PLACES; place++)
      for (int count = 1; count <= CLUSTERS; count++) begin
        fresh_stream(with_control(RESET_SETTINGS, 0, 15, 1, 2));
        close_cut(count, place, "single errors on chip A, double on chip B");
      end
  endtask

  // three crossings of four clusters in frames x to x + 3 of every chip, all written to the ring
  function automatic void add_full_triple(int first);
    int offsets[12] = '{0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1};
    int targets[12] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2};
    for (int chip = 0; chip < CHIPS; chip++)
      foreach (offsets[i])
        directed.add(chip, first + targets[i], offsets[i], 20 + 17 * i + chip, 0, i % 2);
  endfunction

  // double errors in every slot of every ring address, counted before the next core reset
  task automatic fill_ring();
    int first;
    fresh_stream(with_control(RESET_SETTINGS, 0, 15, 2, 2));
    first = 8;
    for (int sweep = 0; sweep < 2; sweep++)
      for (int group = 0; group < 16; group++)
        add_full_triple(first + 64 * sweep + 4 * group + sweep);
    wait_crossing(first + 128 + CLOSE_FRAMES + 8);
    directed.clear();
    drain();
    check_counters("ring filled with double errors");
  endtask

  // clean words over stale double errors: slots at or above the count are never read
  task automatic test_resync_close_stale();
    start_up(MODE_FUNC);
    traffic.quiet();
    for (int place = 0; place < CLOSE_PLACES; place++) begin
      fill_ring();
      for (int count = 1; count <= CLUSTERS; count++) begin
        fresh_stream(RESET_SETTINGS);
        close_cut(count, place, "clean words over a ring of double errors");
      end
    end
  endtask

  // settings that partition blocks tell apart through add_bend_pairs
  localparam logic [31:0] WINDOW_FIRST = 32'h1515_1515;
  localparam logic [31:0] WINDOW_SECOND = 32'h0707_0707;
  localparam int PAIR_CROSSINGS = 2400;

  // a seed and an outer cluster six half-strips apart on both chips of the partition, in every
  // crossing from `first`: no stub under the reset window, bend 5 under 0x15 and bend 6 under 0x07
  function automatic void add_bend_pairs(int partition, int first, int count);
    int address;
    directed.clear();
    directed.hold(first, first + count - 1);
    for (int c = first; c < first + count; c++)
      for (int chip = 2 * partition; chip < 2 * partition + 2; chip++) begin
        address = 10 + (13 * c + 50 * chip) % 110;
        directed.add(chip, c, 0, address, 0, 0);
        directed.add(chip, c, 0, address + 6, 0, 1);
      end
  endfunction

  // which of `choices` the partition used for a block as sent, -1 for none of them
  function automatic int carried(int block, int partition, settings_t choices[$]);
    logic [767:0] image;
    int drops;
    int count;
    int found;
    found = -1;
    foreach (choices[i]) begin
      current.add_apply(partition, block, choices[i]);
      current.block_image(block, image, drops, count);
      void'(current.apply_block[partition].pop_back());
      void'(current.apply_settings[partition].pop_back());
      if (image === sent_image[block_key(current, block)])
        found = i;
    end
    return found;
  endfunction

  task automatic wait_sent(int block);
    while (!sent_image.exists(block_key(current, block)))
      wait_cycles(1);
  endtask

  function automatic int block_at(int at_cycle);
    return (at_cycle - current.start_cycle) / BLOCK_WORDS;
  endfunction

  function automatic int block_from(int at_cycle);
    int block;
    block = block_at(at_cycle);
    while (block_start_cycle(current, block) < at_cycle)
      block++;
    return block;
  endfunction

  // a write with its response taken at once, so that another can follow closely
  task automatic write_now(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write_ordered(address, data, 4'hf, response, 0, 0, 0);
    expect_equal($sformatf("write response of %03h", address), response, OKAY);
  endtask

  // the same with its AW and W handshake at the clk_axi edge of core cycle `target`
  task automatic write_at(logic [11:0] address, logic [31:0] data, int target);
    while (cycle < target - 4)
      axi_step();
    if (cycle != target - 4)
      fail($sformatf("bench setup: write of %03h for the edge of cycle %0d started at cycle %0d", address, target, cycle));
    write_now(address, data);
    if (last_write_cycle != target)
      fail($sformatf("bench setup: write of %03h taken at cycle %0d, not %0d", address, last_write_cycle, target));
  endtask

  // a read with its data taken at once; `accepted` is the cycle of the AR handshake edge
  task automatic read_now(logic [11:0] address, output logic [31:0] data, output int accepted);
    logic [1:0] response;
    bit seen;
    int waited;
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    read_phase = 1;
    waited = 0;
    do begin
      #(AXI_SETTLE);
      seen = axi_arready === 1'b1;
      axi_step();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read not accepted: %03h", address));
        finish_run();
      end
    end while (!seen);
    axi_arvalid = 1'b0;
    accepted = cycle;
    read_phase = 2;
    take_response(1'b0, 0, data, response);
    read_phase = 0;
    expect_equal($sformatf("read response of %03h", address), response, OKAY);
  endtask

  function automatic string read_summary(logic [31:0] values[$]);
    string text;
    int repeats;
    text = "";
    repeats = 0;
    foreach (values[i]) begin
      repeats++;
      if (i == values.size() - 1 || values[i + 1] !== values[i]) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%08h x%0d", values[i], repeats)};
        repeats = 0;
      end
    end
    return text;
  endfunction

  // the axi master's edges fall on core cycles of one parity for the whole run
  function automatic int start_parity();
    return current.start_cycle % 2;
  endfunction

  // a resync whose stream starts on the other parity, with the bend pairs of `partition` laid again
  task automatic resync_flipped(int partition);
    int frame;
    int word;
    frame = frame_crossing + 3;
    word = (3 * frame + 1) % 2 == 1 ? 0 : 1;
    resync(-1, word, frame);
    add_bend_pairs(partition, 0, PAIR_CROSSINGS);
  endtask

  // commit A `lead` cycles ahead of commit B, whose handshake is `margin` cycles ahead of the start
  // of `block`, while COMMIT_1 is read back to back
  task automatic replace_case(int lead, int margin, int block);
    settings_t choices[$];
    settings_t first;
    settings_t second;
    int start;
    int first_cycle;
    int second_cycle;
    int previous;
    int accepted[$];
    logic [31:0] values[$];
    logic [31:0] data;
    int at;
    int low;
    int high;
    int carrier;
    int last_carrier;
    int first_block;
    int second_block;
    bit reportable;
    logic [31:0] expected[5];
    bit allowed[5];
    int rank;
    int found;
    int wrong;
    string sets;
    string wanted;
    case_errors = errors;
    previous = applied_block[1];
    first = RESET_SETTINGS;
    first.window = WINDOW_FIRST;
    second = RESET_SETTINGS;
    second.window = WINDOW_SECOND;
    start = block_start_cycle(current, block);
    second_cycle = start - margin;
    first_cycle = second_cycle - lead;
    unresolved += 2;
    commit_open[1] = 1'b1;
    while (cycle < first_cycle - 24)
      wait_cycles(1);
    write_now(partition_address(ADDRESS_WINDOW, 1), first.window);
    fork
      begin
        write_at(partition_address(ADDRESS_COMMIT, 1), $urandom, first_cycle);
        write_now(partition_address(ADDRESS_WINDOW, 1), second.window);
        write_at(partition_address(ADDRESS_COMMIT, 1), $urandom, second_cycle);
      end
      begin
        while (cycle < start + 2 * BLOCK_WORDS + 16) begin
          read_now(partition_address(ADDRESS_COMMIT, 1), data, at);
          accepted.push_back(at);
          values.push_back(data);
        end
      end
    join
    staged[1] = second;

    // sets carried from the last block started before commit A to the one after B's window
    choices = '{RESET_SETTINGS, first, second};
    low = block_at(first_cycle);
    high = block_from(second_cycle + 8) + 1;
    wait_sent(high);
    first_block = -1;
    second_block = -1;
    last_carrier = 0;
    sets = "";
    for (int b = low; b <= high; b++) begin
      start = block_start_cycle(current, b);
      carrier = carried(b, 1, choices);
      sets = {sets, carrier < 0 ? "?" : carrier == 0 ? "P" : carrier == 1 ? "A" : "B"};
      if (carrier < 0)
        fail($sformatf("commit replace: block %0d carries none of the reset window, commit A and commit B", b));
      else if (carrier < last_carrier)
        fail($sformatf("commit replace: block %0d went back to an older set", b));
      else if (start <= first_cycle && carrier != 0)
        fail($sformatf("commit replace: block %0d started at cycle %0d before commit A at cycle %0d, yet uses a commit", b, start, first_cycle));
      else if (start >= first_cycle + 8 && carrier == 0)
        fail($sformatf("commit replace: block %0d started %0d cycles after commit A without it", b, start - first_cycle));
      else if (start <= second_cycle && carrier == 2)
        fail($sformatf("commit replace: block %0d started at cycle %0d before commit B at cycle %0d, yet uses it", b, start, second_cycle));
      else if (start >= second_cycle + 8 && carrier != 2)
        fail($sformatf("commit replace: block %0d started %0d cycles after commit B without it", b, start - second_cycle));
      if (carrier == 1 && first_block < 0)
        first_block = b;
      if (carrier == 2 && second_block < 0)
        second_block = b;
      if (carrier >= 0)
        last_carrier = carrier;
    end
    if (second_block < 0)
      second_block = block_from(second_cycle + 8);

    // COMMIT_1 moves only forward through these values. A's block is reported only if A was taken
    // by a block that started before B was written, since otherwise B had replaced it.
    reportable = first_block >= 0 && block_start_cycle(current, first_block) <= second_cycle;
    expected[0] = 32'(previous);
    expected[1] = {1'b1, 31'(previous)};
    expected[2] = 32'(current.block_number(first_block));
    expected[3] = {1'b1, 31'(current.block_number(first_block))};
    expected[4] = 32'(current.block_number(second_block));
    rank = 0;
    wrong = 0;
    foreach (values[i]) begin
      at = accepted[i];
      foreach (allowed[r])
        allowed[r] = 1'b0;
      if (at <= first_cycle) begin
        allowed[0] = 1'b1;
      end else if (at <= second_cycle) begin
        allowed[1] = 1'b1;
        allowed[2] = reportable;
      end else begin
        allowed[1] = 1'b1;
        allowed[3] = reportable;
        allowed[4] = 1'b1;
      end
      found = -1;
      for (int r = rank; r < 5 && found < 0; r++)
        if (allowed[r] && values[i] === expected[r])
          found = r;
      if (found >= 0) begin
        rank = found;
      end else if (wrong++ == 0) begin
        wanted = "";
        for (int r = rank; r < 5; r++)
          if (allowed[r])
            wanted = {wanted, wanted == "" ? "" : " or ", $sformatf("%08h", expected[r])};
        fail($sformatf("commit replace: COMMIT_1 read %08h at cycle %0d, %0d cycles after commit B, expected %s (block %0d took commit B)",
                       values[i], at, at - second_cycle, wanted, current.block_number(second_block)));
      end
    end
    if (wrong > 1)
      fail($sformatf("commit replace: %0d more reads of COMMIT_1 wrong", wrong - 1));
    if (rank != 4)
      fail($sformatf("commit replace: COMMIT_1 never reported block %0d, which took commit B", current.block_number(second_block)));
    if (first_block >= 0)
      current.add_apply(1, first_block, first);
    current.add_apply(1, second_block, second);
    active[1] = second;
    applied_block[1] = current.block_number(second_block);
    commit_open[1] = 1'b0;
    unresolved -= 2;
    $display("CASE commit_replace: commit A %0d and commit B %0d cycles before block %0d, blocks %0d to %0d carry %s, COMMIT_1 reads %s, %s",
             lead + margin, margin, current.block_number(block), current.block_number(low), current.block_number(high), sets,
             read_summary(values), verdict(errors - case_errors));
  endtask

  // commit B of WINDOW_1 = 0x07070707 two, one or no cycles before a block start, after commit A of
  // 0x15151515 at least 20 cycles earlier, at both parities of clk_axi against the block starts
  task automatic test_commit_replace(int mode);
    int leads[3] = '{20, 28, 38};
    bit done[3][3];
    int remaining;
    int block;
    int parity;
    start_up(mode);
    traffic.quiet();
    axi_step();
    parity = cycle % 2;
    resync_now();
    add_bend_pairs(1, 0, PAIR_CROSSINGS);
    foreach (done[i, j])
      done[i][j] = 1'b0;
    remaining = 9;
    while (remaining > 0) begin
      foreach (done[i, margin]) begin
        if (done[i][margin] || (start_parity() + margin) % 2 != parity)
          continue;
        commit(1, RESET_SETTINGS, block);
        block = block_from(cycle + leads[i] + margin + 40);
        replace_case(leads[i], margin, block);
        done[i][margin] = 1'b1;
        remaining--;
      end
      if (remaining > 0)
        resync_flipped(1);
    end
    drain();
    check_counters("commit replace");
  endtask

  // a write whose AW and W handshake falls at the clk_axi edge of cycle `target` with axi_bready
  // high, then axi_aresetn asserted `delay` cycles later and released three cycles after that
  task automatic write_into_axi_reset(logic [11:0] address, logic [31:0] data, int target, int delay);
    bit taken;
    while (cycle < target - 2)
      axi_step();
    if (cycle != target - 2)
      fail($sformatf("bench setup: write of %03h for the edge of cycle %0d started at cycle %0d", address, target, cycle));
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    write_phase = 1;
    #(AXI_SETTLE);
    taken = axi_awready === 1'b1 && axi_wready === 1'b1;
    axi_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!taken || cycle != target)
      fail($sformatf("bench setup: write of %03h not taken at the edge of cycle %0d", address, target));
    last_write_cycle = cycle;
    write_phase = 2;
    #(CONTROL_DELAY - AXI_DRIVE_DELAY);
    if (delay > 0)
      wait_cycles(delay);
    axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    write_phase = 0;
    axi_bready = 1'b0;
    wait_cycles(3);
    axi_aresetn = 1'b1;
  endtask

  // COMMIT_3 of WINDOW_3 = 0x07070707, written `lead` or `lead` + 1 cycles before a block start,
  // cut by an AXI reset `delay` cycles after its write
  task automatic axi_reset_commit_case(settings_t prior, int delay, int lead, int parity);
    settings_t next;
    settings_t choices[$];
    int block;
    int target;
    int release_cycle;
    int low;
    int high;
    int start;
    int carrier;
    int last_carrier;
    int applied;
    int lost;
    int wrong;
    int accepted;
    int recorded;
    logic [31:0] values[$];
    logic [31:0] data;
    string sets;
    case_errors = errors;
    if (active[3] != prior)
      commit(3, prior, block);
    next = prior;
    next.window = WINDOW_SECOND;
    stage(3, next);
    block = block_from(cycle + lead + 12);
    target = block_start_cycle(current, block) - lead;
    if (target % 2 != parity)
      target--;
    unresolved++;
    commit_open[3] = 1'b1;
    write_into_axi_reset(partition_address(ADDRESS_COMMIT, 3), $urandom, target, delay);
    release_cycle = cycle;
    axi_reset_taken();
    commit_cycle[3] = target;

    // COMMIT_3 until the blocks around the write have left
    low = block_at(target);
    high = block_from(target + 8) + 1;
    while (!sent_image.exists(block_key(current, high))) begin
      read_now(partition_address(ADDRESS_COMMIT, 3), data, accepted);
      values.push_back(data);
    end

    choices = '{prior, next};
    if (prior != RESET_SETTINGS)
      choices.push_back(RESET_SETTINGS);
    applied = -1;
    lost = -1;
    last_carrier = 0;
    sets = "";
    for (int b = low; b <= high; b++) begin
      start = block_start_cycle(current, b);
      carrier = carried(b, 3, choices);
      sets = {sets, carrier < 0 ? "?" : carrier == 0 ? "P" : carrier == 1 ? "C" : "R"};
      if (carrier < 0)
        fail($sformatf("commit before an AXI reset: block %0d runs on settings that no commit sent", b));
      else if (carrier == 2)
        fail($sformatf("commit before an AXI reset: block %0d runs on the reset values, which no commit sent", b));
      else if (carrier < last_carrier)
        fail($sformatf("commit before an AXI reset: block %0d went back to the settings before the commit", b));
      else if (start <= target && carrier != 0)
        fail($sformatf("commit before an AXI reset: block %0d started at cycle %0d, before the commit at cycle %0d, yet uses it", b, start, target));
      else if (start >= target + 8 && carrier != 1)
        fail($sformatf("commit before an AXI reset: block %0d started %0d cycles after the commit without it (axi_aresetn %0d cycles after the write)",
                       b, start - target, delay));
      if (carrier == 1 && applied < 0)
        applied = b;
      if (carrier == 2 && lost < 0)
        lost = b;
      if (carrier >= 0)
        last_carrier = carrier;
    end

    // the block number is recorded unless cfg_applied came back within the AXI reset
    recorded = 0;
    wrong = 0;
    foreach (values[i]) begin
      if (values[i] !== 32'h0 && (applied < 0 || values[i] !== 32'(current.block_number(applied)))) begin
        if (wrong++ == 0)
          fail($sformatf("commit before an AXI reset: COMMIT_3 read %08h with axi_aresetn %0d cycles after the commit, expected 00000000 or the block that took the commit%s",
                         values[i], delay, applied < 0 ? ", which no block did" : $sformatf(" (%0d)", current.block_number(applied))));
      end else if (values[i] === 32'h0 && recorded != 0) begin
        fail("commit before an AXI reset: COMMIT_3 cleared again after it recorded a block");
      end
      recorded = int'(values[i][20:0]);
    end
    if (wrong > 1)
      fail($sformatf("commit before an AXI reset: %0d more reads of COMMIT_3 wrong", wrong - 1));
    if (applied >= 0 && recorded == 0 && block_start_cycle(current, applied) >= release_cycle + 8)
      fail($sformatf("commit before an AXI reset: block %0d took the commit %0d cycles after the reset ended, but COMMIT_3 does not record it",
                     current.block_number(applied), block_start_cycle(current, applied) - release_cycle));

    // the model follows the blocks as sent, so that a lost commit fails this case alone
    if (applied >= 0) begin
      current.add_apply(3, applied, next);
      active[3] = next;
    end else if (lost >= 0) begin
      current.add_apply(3, lost, RESET_SETTINGS);
      active[3] = RESET_SETTINGS;
    end
    applied_block[3] = recorded;
    commit_open[3] = 1'b0;
    unresolved--;
    if (prior == RESET_SETTINGS)
      sets = {"reset settings before, blocks carry ", sets};
    else
      sets = {"committed settings before, blocks carry ", sets};
    $display("CASE commit_axi_reset: %s, commit %0d cycles before block %0d, axi_aresetn %0d cycles after it, from block %0d to %0d, COMMIT_3 reads %s, %s",
             sets, block_start_cycle(current, block) - target,
             current.block_number(block), delay, current.block_number(low), current.block_number(high),
             read_summary(values), verdict(errors - case_errors));
  endtask

  // COUNTER_CLEAR followed by an AXI reset after settled counts
  task automatic axi_reset_clear_case(int delay);
    event_counts certain;
    event_counts possible;
    case_errors = errors;
    fresh_stream(RESET_SETTINGS);
    traffic = new();
    traffic.tag_error_percent = 10;
    traffic.late_percent = 20;
    run_frames(40);
    traffic.quiet();
    drain();
    certain = new();
    possible = new();
    model_counts(certain, possible);
    for (int i = 0; i < 45; i++)
      if (certain.by_register(i) != possible.by_register(i))
        fail("bench: counter clear while counts are still open");
    clear_base.add(certain);
    blocks_base_early = blocks_seen;
    axi_step();
    write_into_axi_reset(ADDRESS_COUNTER_CLEAR, $urandom, cycle + 4, delay);
    blocks_base_late = blocks_seen;
    axi_reset_taken();
    wait_cycles(20);
    check_counters($sformatf("COUNTER_CLEAR with axi_aresetn %0d cycles after its write", delay));
    $display("CASE commit_axi_reset: COUNTER_CLEAR with axi_aresetn %0d cycles after its write, %s", delay, verdict(errors - case_errors));
  endtask

  task automatic test_commit_axi_reset(int mode);
    settings_t committed;
    int leads[3] = '{3, 12, 20};
    int parity;
    start_up(mode);
    traffic.quiet();
    axi_step();
    parity = cycle % 2;
    resync_now();
    add_bend_pairs(3, 0, PAIR_CROSSINGS);
    committed = RESET_SETTINGS;
    committed.window = WINDOW_FIRST;
    for (int kind = 0; kind < 2; kind++)
      foreach (leads[i])
        for (int delay = 0; delay < 4; delay++)
          axi_reset_commit_case(kind == 0 ? RESET_SETTINGS : committed, delay, leads[i], parity);
    for (int delay = 0; delay < 4; delay++)
      axi_reset_clear_case(delay);
  endtask

  // a request offered at a clk_axi edge and a core reset `offset` ns after that edge
  task automatic request_into_core_reset(int kind, real offset, real period);
    event_counts certain;
    event_counts possible;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    longint low;
    longint high;
    real offered;
    real fall;
    real taken;
    bit seen;
    int edges;
    string what;
    case_errors = errors;
    if (!in_epoch) begin
      wait_cycles(8);
      resync_now();
    end
    run_frames(32);
    certain = new();
    possible = new();
    model_counts(certain, possible);
    low = certain.by_register(22);
    high = low;
    value = $urandom & 32'hf7f7_f7f7;
    axi_step();
    offered = $realtime - AXI_DRIVE_DELAY;
    case (kind)
      0: begin
        axi_araddr = ADDRESS_ID;
        axi_arvalid = 1'b1;
        read_phase = 1;
        what = "read of ID";
      end
      1: begin
        axi_awaddr = partition_address(ADDRESS_WINDOW, 2);
        axi_wdata = value;
        axi_wstrb = 4'hf;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        write_phase = 1;
        what = "write of WINDOW_2";
      end
      default: begin
        axi_araddr = counter_address(22);
        axi_arvalid = 1'b1;
        read_phase = 1;
        what = "read of COUNT_4_2";
      end
    endcase
    fork
      begin
        #(offset - AXI_DRIVE_DELAY);
        model_counts(certain, possible);
        high = possible.by_register(22);
        fall = $realtime;
        core_reset_assert();
        wait_cycles(6);
        core_reset_release();
      end
      begin
        // readies are sampled just ahead of each edge, where the master takes them
        edges = 0;
        do begin
          #(period - AXI_DRIVE_DELAY - 0.02);
          seen = kind == 1 ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1;
          @(posedge clk_axi_out);
          #(AXI_DRIVE_DELAY);
          if (++edges > AXI_TIMEOUT) begin
            fail($sformatf("%s offered across a core reset never accepted", what));
            finish_run();
          end
        end while (!seen);
        taken = $realtime - AXI_DRIVE_DELAY;
        axi_arvalid = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (kind == 1) begin
          write_phase = 2;
          take_response(1'b1, 0, data, response);
          write_phase = 0;
        end else begin
          read_phase = 2;
          take_response(1'b0, 0, data, response);
          read_phase = 0;
        end
      end
    join
    expect_equal($sformatf("response to the %s across a core reset", what), response, OKAY);
    if (kind == 0)
      expect_equal("read of ID across a core reset", data, ID_VALUE);
    if (kind == 1)
      staged[2].window = value;
    if (kind == 2 && data != 0 && (longint'(data) < low || longint'(data) > high))
      fail($sformatf("counter chip 4 tag error across a core reset: read %0d, model 0 or %0d..%0d", data, low, high));
    wait_cycles(12);
    read_expect(partition_address(ADDRESS_WINDOW, 2), staged[2].window, OKAY);
    $display("CASE reset_core_axi: %s offered, rst_n fell %0.3f ns after a clk_axi edge, taken at the edge %0.3f ns from the fall, %s",
             what, fall - offered, taken - fall, verdict(errors - case_errors));
  endtask

  // rst_n falling at points across the clk_axi period with a request offered; every AXI output
  // must change only at clk_axi edges
  task automatic test_reset_core_axi(int mode);
    real core_period;
    real period;
    real offsets[$];
    start_up(mode);
    core_period = mode == MODE_FUNC ? ref_period / 3.0 : ref_period;
    period = 2.0 * core_period;
    offsets = '{2.6, core_period - 0.5, core_period + 0.1, core_period + 2.1, period - 0.7, period - 0.1,
                period + 0.1, period + core_period - 0.7, period + core_period + 0.1, 2.0 * period - 0.7};
    traffic.tag_error_percent = 10;
    axi_edge_check = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      foreach (offsets[i])
        request_into_core_reset(kind, offsets[i], period);
    wait_cycles(8);
    resync_now();
    run_frames(40);
    drain();
    check_counters("after core resets across the clk_axi period");
  endtask
