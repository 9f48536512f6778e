module stub_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             resync,
  input  logic             stream_active,
  input  logic [1:0]       stream_block,
  input  logic             stub_strobe,
  input  logic [2:0]       stub_crossing,
  input  logic [3:0][7:0]  stub_valid,
  input  logic [3:0][7:0]  stub_chip,
  input  logic [3:0][63:0] stub_address,
  input  logic [3:0][31:0] stub_bend,
  output logic             crossing_last,
  output logic             block_close,
  output logic [5:0]       close_count,
  output logic             close_overflow,
  output logic [20:0]      close_block,
  output logic [5:0]       drop_count,
  output logic [3:0]       lane_valid,
  output logic [3:0][3:0]  lane_group,
  output logic [3:0][17:0] lane_data,
  output logic             lane_buffer
);

  localparam int SLOTS = 40;

  // input register, loaded with each stub set. It drives register inputs only,
  // so that the placer can put it anywhere along the bus from the partitions.
  logic             input_clk;
  logic [3:0][7:0]  in_valid;
  logic [3:0][7:0]  in_chip;
  logic [3:0][63:0] in_address;
  logic [3:0][31:0] in_bend;
  logic [2:0]       in_crossing;
  logic             fresh;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stub_strobe),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= '0;
      in_chip     <= '0;
      in_address  <= '0;
      in_bend     <= '0;
      in_crossing <= '0;
    end else begin
      in_valid    <= stub_valid;
      in_chip     <= stub_chip;
      in_address  <= stub_address;
      in_bend     <= stub_bend;
      in_crossing <= stub_crossing;
    end
  end

  // a set still leaving the partitions in the resync cycle is stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= stub_strobe & ~resync;
    end
  end

  // count stage
  logic            count_clk;
  logic [3:0][7:0] count_valid;
  logic [2:0]      count_crossing;
  logic            counted;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid    <= '0;
      count_crossing <= '0;
    end else begin
      count_valid    <= in_valid;
      count_crossing <= in_crossing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= fresh & ~resync;
    end
  end

  // block accounting from the valid bits
  logic [3:0][3:0] list_count;
  logic [5:0]      stub_total;
  logic [5:0]      used_before;
  logic [5:0]      slots_free;
  logic            beyond;
  logic [5:0]      set_kept;
  logic [5:0]      used_after;
  logic            overflow_after;
  logic [5:0]      used;
  logic            overflow;
  logic [20:0]     block;
  logic            accept;
  logic            has_stubs;

  // valid entries come first, so a list's count is its last valid entry plus one
  always_comb begin
    stub_total = '0;
    for (int p = 0; p < 4; p++) begin
      list_count[p] = '0;
      for (int j = 0; j < 8; j++) begin
        if (count_valid[p][j]) begin
          list_count[p] = 4'(j + 1);
        end
      end
      stub_total = stub_total + 6'(list_count[p]);
    end
    used_before = (count_crossing == 3'd0) ? 6'd0 : used;
    slots_free = 6'(SLOTS) - used_before;
    beyond = stub_total > slots_free;
    set_kept = beyond ? slots_free : stub_total;
    used_after = beyond ? 6'(SLOTS) : used_before + stub_total;
    overflow_after = ((count_crossing != 3'd0) & overflow) | beyond;
  end

  // the queue decides on has_stubs early in the cycle, so it is taken from the
  // valid bits and the free slots rather than from the count.
  assign accept = counted & ~resync;
  assign has_stubs = accept & (|count_valid) & (slots_free != 6'd0);
  assign crossing_last = accept & (count_crossing == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used           <= '0;
      overflow       <= 1'b0;
      block          <= '0;
      block_close    <= 1'b0;
      close_count    <= '0;
      close_overflow <= 1'b0;
      close_block    <= '0;
      drop_count     <= '0;
    end else begin
      block_close <= crossing_last;
      drop_count  <= counted ? stub_total - set_kept : 6'd0;
      if (resync) begin
        used     <= '0;
        overflow <= 1'b0;
        block    <= '0;
      end else if (counted) begin
        used     <= used_after;
        overflow <= overflow_after;
        if (count_crossing == 3'd7) begin
          block <= block + 21'd1;
        end
      end
      if (counted & (count_crossing == 3'd7)) begin
        close_count    <= used_after;
        close_overflow <= overflow_after;
        close_block    <= block;
      end
    end
  end

  // crossings with more than 12 kept stubs hold the engine for longer than a
  // crossing, so later ones wait here. A set is written to the free entry when it
  // arrives and joins the queue once its count shows kept stubs. With the queue
  // full it waits in the input register until the next strobe, and three entries
  // cover the worst case that the 40-stub limit allows.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0][3:0][7:0]   queue_chip;
  logic [DEPTH-1:0][3:0][63:0]  queue_address;
  logic [DEPTH-1:0][3:0][31:0]  queue_bend;
  logic [DEPTH-1:0][3:0][3:0]   queue_length;
  logic [DEPTH-1:0][2:0]        queue_crossing;
  logic [DEPTH-1:0][5:0]        queue_base;
  logic [DEPTH-1:0][5:0]        queue_kept;
  logic [DEPTH-1:0][1:0]        queue_tag;
  logic [1:0]                   queue_count;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [DEPTH-1:0]             keep;
  logic [1:0]                   keep_count;

  function automatic logic [1:0] later_entry(input logic [1:0] entry, input int distance);
    return 2'((int'(entry) + distance) % DEPTH);
  endfunction

  // arrival of a set in the queue
  logic       pending;
  logic       in_waiting;
  logic [5:0] in_base;
  logic [5:0] in_kept;
  logic [1:0] in_tag;
  logic [5:0] arrival_base;
  logic [5:0] arrival_kept;
  logic [1:0] arrival_tag;
  logic       room;
  logic       write_fresh;
  logic       write_late;
  logic       commit;
  logic       enqueue;
  logic       engine_free;
  logic       take;

  assign room = (queue_count != 2'(DEPTH)) | take;
  assign write_fresh = fresh & ~resync & room;
  assign write_late = ((has_stubs & ~pending) | (in_waiting & ~resync)) & room;
  assign commit = pending & has_stubs;
  assign enqueue = commit | write_late;
  assign take = engine_free & ~resync & ((queue_count != 2'd0) | commit);

  assign arrival_base = in_waiting ? in_base : used_before;
  assign arrival_kept = in_waiting ? in_kept : set_kept;
  assign arrival_tag = in_waiting ? in_tag : block[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      in_waiting <= 1'b0;
      in_base    <= '0;
      in_kept    <= '0;
      in_tag     <= '0;
    end else begin
      pending <= write_fresh;
      if (resync) begin
        in_waiting <= 1'b0;
      end else if (accept) begin
        in_waiting <= has_stubs & ~pending & ~room;
      end else if (write_late) begin
        in_waiting <= 1'b0;
      end
      if (accept) begin
        in_base <= used_before;
        in_kept <= set_kept;
        in_tag  <= block[1:0];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic             data_clk;
    logic             summary_clk;
    logic [3:0][7:0]  chip;
    logic [3:0][63:0] address;
    logic [3:0][31:0] bend;
    logic [3:0][3:0]  length;
    logic [2:0]       crossing;
    logic [5:0]       base;
    logic [5:0]       kept;
    logic [1:0]       tag;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((write_fresh | write_late) & (queue_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    clock_gate u_summary_gate (
      .clk         (clk),
      .enable      (enqueue & (queue_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (summary_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        chip    <= '0;
        address <= '0;
        bend    <= '0;
      end else begin
        chip    <= in_chip;
        address <= in_address;
        bend    <= in_bend;
      end
    end

    always_ff @(posedge summary_clk or negedge rst_n) begin
      if (!rst_n) begin
        length   <= '0;
        crossing <= '0;
        base     <= '0;
        kept     <= '0;
        tag      <= '0;
      end else begin
        length   <= list_count;
        crossing <= count_crossing;
        base     <= arrival_base;
        kept     <= arrival_kept;
        tag      <= arrival_tag;
      end
    end

    assign queue_chip[e] = chip;
    assign queue_address[e] = address;
    assign queue_bend[e] = bend;
    assign queue_length[e] = length;
    assign queue_crossing[e] = crossing;
    assign queue_base[e] = base;
    assign queue_kept[e] = kept;
    assign queue_tag[e] = tag;
  end

  // on resync only the block being streamed goes on; its entries are the oldest.
  always_comb begin
    keep_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = stream_active & (2'(i) < queue_count) & (queue_tag[later_entry(queue_read, i)] == stream_block);
      if (i > 0) begin
        keep[i] = keep[i] & keep[i - 1];
      end
      keep_count = keep_count + 2'(keep[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else if (resync) begin
      queue_count <= keep_count;
      queue_write <= later_entry(queue_read, int'(keep_count));
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(take);
      if (take) begin
        queue_read <= later_entry(queue_read, 1);
      end
      if (enqueue) begin
        queue_write <= later_entry(queue_write, 1);
      end
    end
  end

  // merge engine: one crossing at a time, four stubs per cycle. A set committed
  // in this cycle is taken with its count straight from the count stage.
  logic             bypass;
  logic             engine_busy;
  logic             work_clk;
  logic [3:0][7:0]  work_valid;
  logic [3:0][7:0]  work_chip;
  logic [3:0][63:0] work_address;
  logic [3:0][7:0]  work_sign;
  logic [3:0][23:0] work_magnitude;
  logic [2:0]       work_crossing;
  logic [1:0]       work_tag;
  logic [5:0]       work_slot;
  logic [5:0]       work_left;
  logic [3:0][7:0]  head;
  logic [3:0][3:0]  take_length;
  logic [3:0][31:0] take_bend;

  assign engine_free = ~engine_busy | (work_left <= 6'd4);
  assign bypass = queue_count == 2'd0;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // lists are kept as sign and magnitude, the magnitude being the sort key
  always_comb begin
    take_bend = queue_bend[queue_read];
    for (int p = 0; p < 4; p++) begin
      take_length[p] = bypass ? list_count[p] : queue_length[queue_read][p];
    end
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid     <= '0;
      work_chip      <= '0;
      work_address   <= '0;
      work_sign      <= '0;
      work_magnitude <= '0;
      work_crossing  <= '0;
      work_tag       <= '0;
    end else begin
      work_chip     <= queue_chip[queue_read];
      work_address  <= queue_address[queue_read];
      work_crossing <= bypass ? count_crossing : queue_crossing[queue_read];
      work_tag      <= bypass ? arrival_tag : queue_tag[queue_read];
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 8; j++) begin
          work_valid[p][j]            <= 4'(j) < take_length[p];
          work_sign[p][j]             <= take_bend[p][4*j+3];
          work_magnitude[p][3*j +: 3] <= take_bend[p][4*j+3] ? 3'(-take_bend[p][4*j +: 3]) : take_bend[p][4*j +: 3];
        end
      end
    end
  end

  // candidates: the next four entries of each list. The head is one-hot over the
  // entries and zero once a list is used up, so a candidate is an and-or of entries.
  logic [3:0][3:0]       candidate_valid;
  logic [3:0][3:0][2:0]  candidate_magnitude;
  logic [3:0][3:0][3:0]  candidate_key;
  logic [3:0][3:0][12:0] candidate_stub;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        candidate_valid[p][o] = 1'b0;
        candidate_magnitude[p][o] = '0;
        candidate_stub[p][o] = '0;
        for (int j = 0; j + o < 8; j++) begin
          candidate_valid[p][o] = candidate_valid[p][o] | (head[p][j] & work_valid[p][j + o]);
          candidate_magnitude[p][o] = candidate_magnitude[p][o] | ({3{head[p][j]}} & work_magnitude[p][3*(j + o) +: 3]);
          candidate_stub[p][o] = candidate_stub[p][o] | ({13{head[p][j]}} & {work_chip[p][j + o], work_address[p][8*(j + o) +: 8], work_sign[p][j + o], work_magnitude[p][3*(j + o) +: 3]});
        end
        candidate_key[p][o] = {~candidate_valid[p][o], candidate_magnitude[p][o]};
      end
    end
  end

  // stubs of different partitions never tie, because the chip number follows the
  // partition, so the key is the bend magnitude with the lower partition first.
  // The candidates of another list that are ahead of a candidate form a prefix,
  // so a rank bound is a few terms on the three prefixes and needs no adder.
  logic [3:0][3:0][3:0][3:0] lower_first;
  logic [3:0][3:0][2:0][3:0] ahead;
  logic [3:0][3:0][3:0]      rank_within;

  always_comb begin
    lower_first = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 4; k++) begin
        for (int o = 0; o < 4; o++) begin
          for (int u = 0; u < 4; u++) begin
            lower_first[i][o][k][u] = candidate_key[i][o] <= candidate_key[k][u];
          end
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        for (int n = 0; n < 3; n++) begin
          for (int u = 0; u < 4; u++) begin
            if (n < p) begin
              ahead[p][o][n][u] = lower_first[n][u][p][o];
            end else begin
              ahead[p][o][n][u] = !lower_first[p][o][n + 1][u];
            end
          end
        end
        for (int k = 0; k < 4; k++) begin
          rank_within[p][o][k] = 1'b0;
          for (int i = 0; i + o <= k; i++) begin
            for (int j = 0; i + j + o <= k; j++) begin
              rank_within[p][o][k] = rank_within[p][o][k] | (!ahead[p][o][0][i] & !ahead[p][o][1][j] & !ahead[p][o][2][k - o - i - j]);
            end
          end
        end
      end
    end
  end

  // this cycle's output. The taken candidates of a list are a prefix, and the stub
  // of output position r comes from a candidate at or before r.
  logic [2:0]            output_count;
  logic [3:0]            below_count;
  logic [3:0][3:0]       taken;
  logic [3:0][7:0]       advanced;
  logic [3:0][14:0]      position_stub;
  logic [3:0][1:0]       order;
  logic [3:0][14:0]      lane_stub;
  logic [3:0]            next_valid;
  logic [3:0][3:0]       next_group;
  logic [3:0][17:0]      next_data;

  always_comb begin
    output_count = (work_left >= 6'd4) ? 3'd4 : work_left[2:0];
    for (int k = 0; k < 4; k++) begin
      below_count[k] = 3'(k) < output_count;
    end
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        taken[p][o] = candidate_valid[p][o] & ((rank_within[p][o] & below_count) != 4'd0);
      end
      advanced[p] = taken[p][0] ? '0 : head[p];
      for (int o = 0; o < 4; o++) begin
        if (o == 3) begin
          advanced[p] = advanced[p] | ({8{taken[p][o]}} & (head[p] << (o + 1)));
        end else begin
          advanced[p] = advanced[p] | ({8{taken[p][o] & ~taken[p][o + 1]}} & (head[p] << (o + 1)));
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      position_stub[r] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int o = 0; o <= r; o++) begin
          if (candidate_valid[p][o] & rank_within[p][o][r] & ((r == 0) || !rank_within[p][o][(r + 3) % 4])) begin
            position_stub[r] = position_stub[r] | {2'(p), candidate_stub[p][o]};
          end
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      order[lane] = 2'(lane) - work_slot[1:0];
      lane_stub[lane] = position_stub[order[lane]];
      next_valid[lane] = engine_busy & (3'(order[lane]) < output_count);
      next_group[lane] = work_slot[5:2] + 4'(2'(lane) < work_slot[1:0]);
      next_data[lane] = {work_crossing, lane_stub[lane][14:3], lane_stub[lane][3] ? 3'(-lane_stub[lane][2:0]) : lane_stub[lane][2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      work_slot   <= '0;
      work_left   <= '0;
      head        <= '0;
    end else if (take) begin
      engine_busy <= 1'b1;
      work_slot   <= bypass ? arrival_base : queue_base[queue_read];
      work_left   <= bypass ? arrival_kept : queue_kept[queue_read];
      head        <= {4{8'd1}};
    end else if (engine_busy) begin
      engine_busy <= ~engine_free & ~(resync & ~(stream_active & (work_tag == stream_block)));
      work_slot   <= work_slot + 6'(output_count);
      work_left   <= work_left - 6'(output_count);
      head        <= advanced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      lane_group  <= '0;
      lane_data   <= '0;
      lane_buffer <= 1'b0;
    end else begin
      lane_valid  <= next_valid;
      lane_group  <= next_group;
      lane_data   <= next_data;
      lane_buffer <= work_tag[0];
    end
  end

  queue_room: assert property (@(posedge clk) !enqueue | (queue_count != 2'(DEPTH)) | take)
    else $error("stub queue overflow");

  input_room: assert property (@(posedge clk) !(in_waiting & stub_strobe & ~resync) | write_late)
    else $error("waiting stub set overwritten");

endmodule
