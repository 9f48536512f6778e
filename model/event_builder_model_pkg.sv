package event_builder_model_pkg;

  localparam int CHIPS = 8;
  localparam int PARTITIONS = 4;
  localparam int CLUSTERS = 4;
  localparam int STUBS_PER_PARTITION = 8;
  localparam int BLOCK_CROSSINGS = 8;
  localparam int BLOCK_SLOTS = 40;
  localparam int BLOCK_WORDS = 24;
  localparam int CLOSE_FRAMES = 15;
  localparam int FORWARDED_FROM = 14;
  localparam int EDGE_CLUSTERS = 3;
  localparam int CHIP_SPAN = 254;
  localparam int FREE_CYCLES = 20;
  localparam int COUNTER_MAX = 65535;
  localparam int BLOCK_NUMBER_BITS = 21;

  typedef struct packed {
    logic [31:0] window;
    logic [19:0] control;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{window: 32'h0303_0303, control: 20'h00f00};

  typedef struct {
    int address;
    int width;
    int layer;
  } cluster_t;

  typedef struct {
    int chip;
    int address;
    int bend;
  } stub_t;

  // field access
  function automatic int cut_of(settings_t settings);
    return int'(settings.control[2:0]);
  endfunction

  function automatic int max_late_of(settings_t settings);
    return int'(settings.control[11:8]);
  endfunction

  function automatic int inject_of(settings_t settings, int local_chip);
    return local_chip == 0 ? int'(settings.control[17:16]) : int'(settings.control[19:18]);
  endfunction

  function automatic int half_width_of(settings_t settings, int local_chip, int half);
    return int'(settings.window[8 * (2 * local_chip + half) +: 3]);
  endfunction

  function automatic int offset_of(settings_t settings, int local_chip, int half);
    logic signed [3:0] offset;
    offset = settings.window[8 * (2 * local_chip + half) + 4 +: 4];
    return int'(offset);
  endfunction

  function automatic bit passes_cut(int width, int cut);
    if (cut == 0 || cut >= 5)
      return 1'b1;
    return width + 1 <= cut;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // smaller key is stiffer
  function automatic int stub_key(stub_t stub);
    return (magnitude(stub.bend) << 12) | (stub.chip << 9) | (stub.address << 1) | (stub.bend >= 0 ? 1 : 0);
  endfunction

  function automatic void sort_stubs(ref stub_t stubs[$]);
    stub_t held;
    int j;
    for (int i = 1; i < stubs.size(); i++) begin
      held = stubs[i];
      j = i - 1;
      while (j >= 0 && stub_key(stubs[j]) > stub_key(held)) begin
        stubs[j + 1] = stubs[j];
        j--;
      end
      stubs[j + 1] = held;
    end
  endfunction

  function automatic logic [47:0] make_frame(int crossing, logic [14:0] first, logic [14:0] second, logic [14:0] third);
    logic [2:0] tag;
    tag = crossing[2:0];
    return {tag, first, second, third};
  endfunction

  function automatic logic [14:0] make_cluster(int address, int width, int layer, int offset);
    logic [7:0] address_bits;
    logic [1:0] width_bits;
    logic [3:0] offset_bits;
    address_bits = address[7:0];
    width_bits = width[1:0];
    offset_bits = offset[3:0];
    return {address_bits, width_bits, layer[0], offset_bits};
  endfunction

  // event counters as the registers show them
  class event_counts;
    longint late[CHIPS];
    longint overflow[CHIPS];
    longint tag[CHIPS];
    longint corrected[CHIPS];
    longint uncorrectable[CHIPS];
    longint stub_drop[PARTITIONS];
    longint block_drop;

    function void clear();
      foreach (late[i]) begin
        late[i] = 0;
        overflow[i] = 0;
        tag[i] = 0;
        corrected[i] = 0;
        uncorrectable[i] = 0;
      end
      foreach (stub_drop[i])
        stub_drop[i] = 0;
      block_drop = 0;
    endfunction

    function new();
      clear();
    endfunction

    function void add(event_counts other);
      foreach (late[i]) begin
        late[i] += other.late[i];
        overflow[i] += other.overflow[i];
        tag[i] += other.tag[i];
        corrected[i] += other.corrected[i];
        uncorrectable[i] += other.uncorrectable[i];
      end
      foreach (stub_drop[i])
        stub_drop[i] += other.stub_drop[i];
      block_drop += other.block_drop;
    endfunction

    function void subtract(event_counts other);
      foreach (late[i]) begin
        late[i] -= other.late[i];
        overflow[i] -= other.overflow[i];
        tag[i] -= other.tag[i];
        corrected[i] -= other.corrected[i];
        uncorrectable[i] -= other.uncorrectable[i];
      end
      foreach (stub_drop[i])
        stub_drop[i] -= other.stub_drop[i];
      block_drop -= other.block_drop;
    endfunction

    function void copy_from(event_counts other);
      clear();
      add(other);
    endfunction

    // register order: five counters of each chip, then stub drops, then block drops
    function longint by_register(int index);
      if (index < 5 * CHIPS) begin
        case (index % 5)
          0: return late[index / 5];
          1: return overflow[index / 5];
          2: return tag[index / 5];
          3: return corrected[index / 5];
          default: return uncorrectable[index / 5];
        endcase
      end
      if (index < 5 * CHIPS + PARTITIONS)
        return stub_drop[index - 5 * CHIPS];
      return block_drop;
    endfunction
  endclass

  // one stretch of traffic from an fc_resync to the next resync or core reset. Frames are held
  // as driven, and every block, stub and count is derived from them on demand.
  class epoch;
    int number;
    int first_block;
    int start_cycle;
    int end_cycle;
    bit cut_by_reset;
    int emitted_blocks;
    int first_header_cycle;
    int last_header_cycle;
    logic [47:0] frames[CHIPS][$];
    settings_t first_settings[PARTITIONS];
    int apply_block[PARTITIONS][$];
    settings_t apply_settings[PARTITIONS][$];

    function new(int index, int start);
      number = index;
      first_block = 0;
      start_cycle = start;
      end_cycle = -1;
      cut_by_reset = 1'b0;
      emitted_blocks = 0;
      first_header_cycle = -1;
      last_header_cycle = -1;
      foreach (first_settings[p])
        first_settings[p] = RESET_SETTINGS;
    endfunction

    // block numbers wrap with the 24-bit crossing number
    function int block_number(int block);
      return (first_block + block) % (1 << BLOCK_NUMBER_BITS);
    endfunction

    function int frame_count();
      return frames[CHIPS - 1].size();
    endfunction

    function void push_frame(int chip, logic [47:0] frame);
      frames[chip].push_back(frame);
    endfunction

    function void add_apply(int partition, int block, settings_t settings);
      apply_block[partition].push_back(block);
      apply_settings[partition].push_back(settings);
    endfunction

    function settings_t settings_for(int partition, int block);
      settings_t chosen;
      chosen = first_settings[partition];
      for (int i = 0; i < apply_block[partition].size(); i++)
        if (apply_block[partition][i] <= block)
          chosen = apply_settings[partition][i];
      return chosen;
    endfunction

    function bit closed(int crossing);
      return crossing + CLOSE_FRAMES < frame_count();
    endfunction

    function int close_cycle(int crossing);
      return start_cycle + 3 * (crossing + CLOSE_FRAMES) + 2;
    endfunction

    // tag and late counts of one frame
    function void frame_events(int chip, int crossing, ref int tag_errors, ref int late);
      logic [47:0] frame;
      logic [14:0] cluster;
      int offset;
      int target;
      settings_t settings;
      frame = frames[chip][crossing];
      tag_errors = 0;
      late = 0;
      if (frame[47:45] != crossing[2:0]) begin
        tag_errors = 1;
        return;
      end
      for (int i = 0; i < 3; i++) begin
        cluster = frame[44 - 15 * i -: 15];
        if (cluster[14:7] >= 8'd254)
          continue;
        offset = int'(cluster[3:0]);
        target = crossing - offset;
        if (target < 0) begin
          late++;
          continue;
        end
        settings = settings_for(chip / 2, target / BLOCK_CROSSINGS);
        if (offset > max_late_of(settings))
          late++;
      end
    endfunction

    // the clusters of one chip that reach the correlator for a crossing, with the ring's events
    function void crossing_clusters(int crossing, int chip, ref cluster_t kept[$], ref int overflow, ref int corrected, ref int uncorrectable);
      settings_t settings;
      logic [47:0] frame;
      logic [14:0] word;
      cluster_t cluster;
      int last;
      int slots;
      int offset;
      int inject;
      kept.delete();
      overflow = 0;
      corrected = 0;
      uncorrectable = 0;
      settings = settings_for(chip / 2, crossing / BLOCK_CROSSINGS);
      inject = inject_of(settings, chip % 2);
      slots = 0;
      last = crossing + CLOSE_FRAMES;
      if (last > frame_count() - 1)
        last = frame_count() - 1;
      for (int frame_crossing = crossing; frame_crossing <= last; frame_crossing++) begin
        frame = frames[chip][frame_crossing];
        if (frame[47:45] != frame_crossing[2:0])
          continue;
        for (int i = 0; i < 3; i++) begin
          word = frame[44 - 15 * i -: 15];
          if (word[14:7] >= 8'd254)
            continue;
          offset = int'(word[3:0]);
          if (frame_crossing - offset != crossing)
            continue;
          if (offset > max_late_of(settings))
            continue;
          if (slots >= CLUSTERS) begin
            overflow++;
            continue;
          end
          slots++;
          cluster.address = int'(word[14:7]);
          cluster.width = int'(word[6:5]);
          cluster.layer = int'(word[4]);
          if (offset < FORWARDED_FROM && inject == 1)
            corrected++;
          if (offset < FORWARDED_FROM && inject == 2) begin
            uncorrectable++;
            continue;
          end
          kept.push_back(cluster);
        end
      end
    endfunction

    // stubs of a closed crossing over all partitions, stiffest first
    function void crossing_stubs(int crossing, ref stub_t merged[$], ref int drops[PARTITIONS], ref int corrected[CHIPS], ref int uncorrectable[CHIPS]);
      cluster_t kept[$];
      int outer[CHIPS][$];
      int seeds[CHIPS][$];
      int west_export[CHIPS][$];
      int east_export[CHIPS][$];
      int candidates[$];
      stub_t partition_stubs[$];
      stub_t stub;
      settings_t settings;
      int overflow;
      int cut;
      int half;
      int bend;
      int best_bend;
      bit found;

      merged.delete();
      foreach (drops[p])
        drops[p] = 0;

      // stored and forwarded clusters after the cut
      for (int chip = 0; chip < CHIPS; chip++) begin
        settings = settings_for(chip / 2, crossing / BLOCK_CROSSINGS);
        cut = cut_of(settings);
        crossing_clusters(crossing, chip, kept, overflow, corrected[chip], uncorrectable[chip]);
        foreach (kept[i]) begin
          if (!passes_cut(kept[i].width, cut))
            continue;
          if (kept[i].layer == 1)
            outer[chip].push_back(kept[i].address);
          else
            seeds[chip].push_back(kept[i].address);
        end
        outer[chip].sort();
        for (int i = 0; i < outer[chip].size() && i < EDGE_CLUSTERS; i++)
          west_export[chip].push_back(outer[chip][i]);
        for (int i = outer[chip].size() - 1; i >= 0 && i >= outer[chip].size() - EDGE_CLUSTERS; i--)
          east_export[chip].push_back(outer[chip][i]);
      end

      // window match
      for (int p = 0; p < PARTITIONS; p++) begin
        settings = settings_for(p, crossing / BLOCK_CROSSINGS);
        partition_stubs.delete();
        for (int chip = 2 * p; chip < 2 * p + 2; chip++) begin
          candidates.delete();
          for (int i = 0; i < outer[chip].size(); i++)
            candidates.push_back(outer[chip][i]);
          if (chip > 0)
            for (int i = 0; i < east_export[chip - 1].size(); i++)
              candidates.push_back(east_export[chip - 1][i] - CHIP_SPAN);
          if (chip < CHIPS - 1)
            for (int i = 0; i < west_export[chip + 1].size(); i++)
              candidates.push_back(west_export[chip + 1][i] + CHIP_SPAN);
          for (int s = 0; s < seeds[chip].size(); s++) begin
            half = seeds[chip][s] >= 127 ? 1 : 0;
            found = 1'b0;
            best_bend = 0;
            foreach (candidates[c]) begin
              bend = candidates[c] - seeds[chip][s] - offset_of(settings, chip % 2, half);
              if (magnitude(bend) > half_width_of(settings, chip % 2, half))
                continue;
              if (!found || magnitude(bend) < magnitude(best_bend) || (magnitude(bend) == magnitude(best_bend) && bend < best_bend)) begin
                best_bend = bend;
                found = 1'b1;
              end
            end
            if (found) begin
              stub.chip = chip;
              stub.address = seeds[chip][s];
              stub.bend = best_bend;
              partition_stubs.push_back(stub);
            end
          end
        end
        sort_stubs(partition_stubs);
        while (partition_stubs.size() > STUBS_PER_PARTITION) begin
          void'(partition_stubs.pop_back());
          drops[p]++;
        end
        foreach (partition_stubs[i])
          merged.push_back(partition_stubs[i]);
      end
      sort_stubs(merged);
    endfunction

    // the 768-bit image of a block, built from its closed crossings
    function void block_image(int block, output logic [767:0] image, output int block_drops, output int stub_count);
      stub_t merged[$];
      stub_t all_stubs[$];
      int crossing_of[$];
      int drops[PARTITIONS];
      int corrected[CHIPS];
      int uncorrectable[CHIPS];
      logic [23:0] first_crossing;
      logic [17:0] slot;
      logic [3:0] bend_bits;
      bit finder_overflow;
      int crossing;

      finder_overflow = 1'b0;
      for (int i = 0; i < BLOCK_CROSSINGS; i++) begin
        crossing = BLOCK_CROSSINGS * block + i;
        if (!closed(crossing))
          continue;
        crossing_stubs(crossing, merged, drops, corrected, uncorrectable);
        foreach (drops[p])
          if (drops[p] != 0)
            finder_overflow = 1'b1;
        foreach (merged[s]) begin
          all_stubs.push_back(merged[s]);
          crossing_of.push_back(i);
        end
      end

      stub_count = all_stubs.size() > BLOCK_SLOTS ? BLOCK_SLOTS : all_stubs.size();
      block_drops = all_stubs.size() - stub_count;
      first_crossing = 24'(BLOCK_CROSSINGS * block_number(block));
      image = '0;
      image[767:744] = first_crossing;
      image[743:738] = 6'(stub_count);
      image[737] = block_drops != 0;
      image[736] = finder_overflow;
      for (int s = 0; s < stub_count; s++) begin
        bend_bits = 4'(all_stubs[s].bend);
        slot = {3'(crossing_of[s]), 3'(all_stubs[s].chip), 8'(all_stubs[s].address), bend_bits};
        image[719 - 18 * s -: 18] = slot;
      end
    endfunction

    // counts of this epoch up to cycle `now`. An event goes to `certain` when the rules fix it,
    // and to `possible` alone when the counters are free to show it or not (close events in the
    // last FREE_CYCLES before the end, blocks that were never sent).
    function void tally(int now, event_counts certain, event_counts possible);
      cluster_t kept[$];
      stub_t merged[$];
      int drops[PARTITIONS];
      int corrected[CHIPS];
      int uncorrectable[CHIPS];
      int tag_errors;
      int late;
      int overflow;
      int correct_count;
      int uncorrectable_count;
      int limit;
      int block_drops;
      int stub_count;
      logic [767:0] image;
      bit sure;

      limit = end_cycle >= 0 ? end_cycle : now;
      for (int chip = 0; chip < CHIPS; chip++)
        for (int c = 0; c < frame_count(); c++) begin
          frame_events(chip, c, tag_errors, late);
          certain.tag[chip] += tag_errors;
          certain.late[chip] += late;
          possible.tag[chip] += tag_errors;
          possible.late[chip] += late;
          crossing_clusters(c, chip, kept, overflow, correct_count, uncorrectable_count);
          certain.overflow[chip] += overflow;
          possible.overflow[chip] += overflow;
        end

      for (int c = 0; closed(c); c++) begin
        crossing_stubs(c, merged, drops, corrected, uncorrectable);
        sure = close_cycle(c) + FREE_CYCLES < limit;
        for (int chip = 0; chip < CHIPS; chip++) begin
          possible.corrected[chip] += corrected[chip];
          possible.uncorrectable[chip] += uncorrectable[chip];
          if (sure) begin
            certain.corrected[chip] += corrected[chip];
            certain.uncorrectable[chip] += uncorrectable[chip];
          end
        end
        foreach (drops[p]) begin
          possible.stub_drop[p] += drops[p];
          if (sure)
            certain.stub_drop[p] += drops[p];
        end
      end

      for (int b = 0; closed(BLOCK_CROSSINGS * b); b++) begin
        block_image(b, image, block_drops, stub_count);
        possible.block_drop += block_drops;
        if (b < emitted_blocks)
          certain.block_drop += block_drops;
      end
    endfunction
  endclass

endpackage
