package event_builder_tb_pkg;

  import event_builder_model_pkg::*;

  localparam int LAST_ADDRESS = 253;

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // empty words carry random low bits, which the decoders must ignore
  function automatic logic [14:0] empty_word();
    logic [14:0] word;
    word = 15'($urandom);
    word[14:7] = chance(30) ? 8'd254 : 8'd255;
    return word;
  endfunction

  function automatic logic [47:0] idle_frame(int crossing);
    return make_frame(crossing, empty_word(), empty_word(), empty_word());
  endfunction

  // errors by kind, the text before the first colon of each message
  class error_log;
    int errors;
    int kinds[string];
    int reported = 40;

    function void add(string message, realtime now, int cycle);
      string kind;
      errors++;
      kind = message;
      for (int i = 0; i < message.len(); i++)
        if (message[i] == ":") begin
          kind = message.substr(0, i - 1);
          break;
        end
      if (kinds.exists(kind))
        kinds[kind]++;
      else
        kinds[kind] = 1;
      if (errors <= reported || kinds[kind] <= 3)
        $display("ERROR %0.3f ns cycle %0d: %s", now, cycle, message);
    endfunction

    function void summary();
      foreach (kinds[kind])
        $display("errors of kind '%s': %0d", kind, kinds[kind]);
    endfunction
  endclass

  class traffic_generator;
    int cluster_percent = 45;
    int pair_percent = 50;
    int late_percent = 4;
    int max_offset = 3;
    int tag_error_percent = 0;
    int edge_percent = 12;
    int wide_percent = 20;
    int spread = 8;

    function void quiet();
      cluster_percent = 0;
      tag_error_percent = 0;
    endfunction

    function int random_address();
      if (chance(edge_percent))
        return chance(50) ? random_between(0, 12) : random_between(LAST_ADDRESS - 12, LAST_ADDRESS);
      return random_between(0, LAST_ADDRESS);
    endfunction

    function int random_width();
      return chance(wide_percent) ? random_between(2, 3) : random_between(0, 1);
    endfunction

    function int random_offset();
      return chance(late_percent) ? random_between(0, 15) : random_between(0, max_offset);
    endfunction

    function logic [47:0] frame(int crossing);
      logic [14:0] words[3];
      logic [47:0] result;
      int address;
      int partner;
      int offset;
      int i;
      i = 0;
      while (i < 3) begin
        if (!chance(cluster_percent)) begin
          words[i] = empty_word();
          i++;
          continue;
        end
        address = random_address();
        offset = random_offset();
        if (i < 2 && chance(pair_percent)) begin
          partner = address + random_between(-spread, spread);
          if (partner < 0)
            partner = 0;
          if (partner > LAST_ADDRESS)
            partner = LAST_ADDRESS;
          words[i] = make_cluster(address, random_width(), 0, offset);
          words[i + 1] = make_cluster(partner, random_width(), 1, offset);
          i += 2;
        end else begin
          words[i] = make_cluster(address, random_width(), int'($urandom_range(1)), offset);
          i++;
        end
      end
      result = make_frame(crossing, words[0], words[1], words[2]);
      if (chance(tag_error_percent))
        result[47:45] = result[47:45] ^ 3'(random_between(1, 7));
      return result;
    endfunction
  endclass

  // frames laid down ahead of the link driver, by crossing of the current epoch. A crossing
  // named here is sent exactly as built, with idle frames on chips that have no entry.
  class directed_frames;
    logic [14:0] words[int][$];
    bit bad_tag[int];
    bit held[int];

    function int key(int crossing, int chip);
      return crossing * CHIPS + chip;
    endfunction

    function void hold(int first, int last);
      for (int c = first; c <= last; c++)
        held[c] = 1'b1;
    endfunction

    function bit holds(int crossing);
      return held.exists(crossing);
    endfunction

    // a cluster of `target`, sent in frame target + offset
    function void add(int chip, int target, int offset, int address, int width, int layer);
      int frame_crossing;
      frame_crossing = target + offset;
      held[frame_crossing] = 1'b1;
      words[key(frame_crossing, chip)].push_back(make_cluster(address, width, layer, offset));
      if (words[key(frame_crossing, chip)].size() > 3)
        $display("ERROR bench setup: more than three clusters in frame %0d of chip %0d", frame_crossing, chip);
    endfunction

    function void add_word(int chip, int frame_crossing, logic [14:0] word);
      held[frame_crossing] = 1'b1;
      words[key(frame_crossing, chip)].push_back(word);
    endfunction

    function void corrupt_tag(int chip, int frame_crossing);
      held[frame_crossing] = 1'b1;
      bad_tag[key(frame_crossing, chip)] = 1'b1;
    endfunction

    function logic [47:0] frame(int crossing, int chip);
      logic [14:0] slots[3];
      logic [47:0] result;
      int k;
      k = key(crossing, chip);
      for (int i = 0; i < 3; i++)
        slots[i] = empty_word();
      if (words.exists(k))
        for (int i = 0; i < words[k].size() && i < 3; i++)
          slots[i] = words[k][i];
      result = make_frame(crossing, slots[0], slots[1], slots[2]);
      if (bad_tag.exists(k))
        result[47:45] = ~result[47:45];
      return result;
    endfunction

    function void clear();
      words.delete();
      bad_tag.delete();
      held.delete();
    endfunction
  endclass

endpackage
