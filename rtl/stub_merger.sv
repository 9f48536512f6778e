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

  // input register, loaded with each stub set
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

  // block accounting from the valid bits
  logic [3:0][3:0] list_count;
  logic [5:0]      stub_total;
  logic [5:0]      used_before;
  logic [6:0]      used_sum;
  logic [5:0]      used_after;
  logic            overflow_after;
  logic [5:0]      used;
  logic            overflow;
  logic [20:0]     block;
  logic            accept;

  always_comb begin
    stub_total = '0;
    for (int p = 0; p < 4; p++) begin
      list_count[p] = '0;
      for (int j = 0; j < 8; j++) begin
        list_count[p] = list_count[p] + 4'(in_valid[p][j]);
      end
      stub_total = stub_total + 6'(list_count[p]);
    end
    used_before = (in_crossing == 3'd0) ? 6'd0 : used;
    used_sum = 7'(used_before) + 7'(stub_total);
    used_after = (used_sum > 7'(SLOTS)) ? 6'(SLOTS) : used_sum[5:0];
    overflow_after = ((in_crossing != 3'd0) & overflow) | (used_sum > 7'(SLOTS));
  end

  assign accept = fresh & ~resync;
  assign crossing_last = accept & (in_crossing == 3'd7);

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
      drop_count  <= accept ? 6'(used_sum - 7'(used_after)) : 6'd0;
      if (resync) begin
        used     <= '0;
        overflow <= 1'b0;
        block    <= '0;
      end else if (fresh) begin
        used     <= used_after;
        overflow <= overflow_after;
        if (in_crossing == 3'd7) begin
          block <= block + 21'd1;
        end
      end
      if (fresh & (in_crossing == 3'd7)) begin
        close_count    <= used_after;
        close_overflow <= overflow_after;
        close_block    <= block;
      end
    end
  end

  // waiting crossing in the input register
  logic       in_waiting;
  logic [5:0] in_base;
  logic [5:0] in_kept;
  logic [1:0] in_tag;

  // engine control, decided further down
  logic engine_free;
  logic take_queue;
  logic take_input;
  logic push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_waiting <= 1'b0;
      in_base    <= '0;
      in_kept    <= '0;
      in_tag     <= '0;
    end else if (resync) begin
      in_waiting <= 1'b0;
    end else if (fresh) begin
      in_waiting <= (used_after != used_before);
      in_base    <= used_before;
      in_kept    <= used_after - used_before;
      in_tag     <= block[1:0];
    end else if (take_input | push) begin
      in_waiting <= 1'b0;
    end
  end

  // crossings with more than 12 kept stubs hold the engine for longer than a
  // crossing, so later ones wait here. A waiting set must leave the input register
  // at the next strobe, and three entries cover the worst case that the 40-stub
  // limit allows.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0][3:0][7:0]   queue_valid;
  logic [DEPTH-1:0][3:0][7:0]   queue_chip;
  logic [DEPTH-1:0][3:0][63:0]  queue_address;
  logic [DEPTH-1:0][3:0][31:0]  queue_bend;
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

  // the set in the input register is overwritten at the next strobe
  assign push = in_waiting & stub_strobe & ~take_input & ~resync;

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic             entry_clk;
    logic [3:0][7:0]  valid;
    logic [3:0][7:0]  chip;
    logic [3:0][63:0] address;
    logic [3:0][31:0] bend;
    logic [2:0]       crossing;
    logic [5:0]       base;
    logic [5:0]       kept;
    logic [1:0]       tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid    <= '0;
        chip     <= '0;
        address  <= '0;
        bend     <= '0;
        crossing <= '0;
        base     <= '0;
        kept     <= '0;
        tag      <= '0;
      end else begin
        valid    <= in_valid;
        chip     <= in_chip;
        address  <= in_address;
        bend     <= in_bend;
        crossing <= in_crossing;
        base     <= in_base;
        kept     <= in_kept;
        tag      <= in_tag;
      end
    end

    assign queue_valid[e] = valid;
    assign queue_chip[e] = chip;
    assign queue_address[e] = address;
    assign queue_bend[e] = bend;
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
      queue_count <= queue_count + 2'(push) - 2'(take_queue);
      if (take_queue) begin
        queue_read <= later_entry(queue_read, 1);
      end
      if (push) begin
        queue_write <= later_entry(queue_write, 1);
      end
    end
  end

  // merge engine: one crossing at a time, four stubs per cycle
  logic             engine_busy;
  logic             work_clk;
  logic             load;
  logic [3:0][7:0]  work_valid;
  logic [3:0][7:0]  work_chip;
  logic [3:0][63:0] work_address;
  logic [3:0][31:0] work_bend;
  logic [2:0]       work_crossing;
  logic [1:0]       work_tag;
  logic [5:0]       work_slot;
  logic [5:0]       work_left;
  logic [3:0][3:0]  head;

  assign engine_free = ~engine_busy | (work_left <= 6'd4);
  assign take_queue = engine_free & ~resync & (queue_count != 2'd0);
  assign take_input = engine_free & ~resync & (queue_count == 2'd0) & in_waiting;
  assign load = take_queue | take_input;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid    <= '0;
      work_chip     <= '0;
      work_address  <= '0;
      work_bend     <= '0;
      work_crossing <= '0;
      work_tag      <= '0;
    end else if (take_queue) begin
      work_valid    <= queue_valid[queue_read];
      work_chip     <= queue_chip[queue_read];
      work_address  <= queue_address[queue_read];
      work_bend     <= queue_bend[queue_read];
      work_crossing <= queue_crossing[queue_read];
      work_tag      <= queue_tag[queue_read];
    end else begin
      work_valid    <= in_valid;
      work_chip     <= in_chip;
      work_address  <= in_address;
      work_bend     <= in_bend;
      work_crossing <= in_crossing;
      work_tag      <= in_tag;
    end
  end

  // candidates: the next four entries of each list
  logic [3:0][3:0][3:0]  position;
  logic [3:0][3:0]       candidate_valid;
  logic [3:0][3:0]       candidate_chip;
  logic [3:0][3:0][7:0]  candidate_address;
  logic [3:0][3:0][3:0]  candidate_bend;
  logic [3:0][3:0][3:0]  candidate_magnitude;
  logic [3:0][3:0][3:0]  candidate_key;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        position[p][o] = head[p] + 4'(o);
        candidate_valid[p][o] = ~position[p][o][3] & work_valid[p][position[p][o][2:0]];
        candidate_chip[p][o] = work_chip[p][position[p][o][2:0]];
        candidate_address[p][o] = work_address[p][8*position[p][o][2:0] +: 8];
        candidate_bend[p][o] = work_bend[p][4*position[p][o][2:0] +: 4];
        candidate_magnitude[p][o] = candidate_bend[p][o][3] ? -candidate_bend[p][o] : candidate_bend[p][o];
        candidate_key[p][o] = {~candidate_valid[p][o], candidate_magnitude[p][o][2:0]};
      end
    end
  end

  // stubs of different partitions never tie, because the chip number follows the
  // partition, so the key is the bend magnitude with the lower partition first.
  logic [3:0][3:0][3:0][3:0] lower_first;
  logic [3:0][3:0][3:0]      rank;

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
    for (int i = 0; i < 4; i++) begin
      for (int o = 0; o < 4; o++) begin
        rank[i][o] = 4'(o);
        for (int k = 0; k < 4; k++) begin
          for (int u = 0; u < 4; u++) begin
            if (k < i) begin
              rank[i][o] = rank[i][o] + 4'(lower_first[k][u][i][o]);
            end else if (k > i) begin
              rank[i][o] = rank[i][o] + 4'(!lower_first[i][o][k][u]);
            end
          end
        end
      end
    end
  end

  // this cycle's output, placed on lanes by slot modulo four
  logic [2:0]       output_count;
  logic [3:0][3:0]  taken;
  logic [3:0][1:0]  order;
  logic [3:0]       next_valid;
  logic [3:0][3:0]  next_group;
  logic [3:0][17:0] next_data;

  always_comb begin
    output_count = (work_left >= 6'd4) ? 3'd4 : work_left[2:0];
    for (int p = 0; p < 4; p++) begin
      taken[p] = '0;
      for (int o = 0; o < 4; o++) begin
        if (candidate_valid[p][o] & (rank[p][o] < 4'(output_count))) begin
          taken[p] = taken[p] + 4'd1;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      order[lane] = 2'(lane) - work_slot[1:0];
      next_valid[lane] = engine_busy & (3'(order[lane]) < output_count);
      next_group[lane] = work_slot[5:2] + 4'(2'(lane) < work_slot[1:0]);
      next_data[lane] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int o = 0; o < 4; o++) begin
          if (candidate_valid[p][o] & (rank[p][o] == 4'(order[lane]))) begin
            next_data[lane] = next_data[lane] | {work_crossing, 2'(p), candidate_chip[p][o], candidate_address[p][o], candidate_bend[p][o]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      work_slot   <= '0;
      work_left   <= '0;
      head        <= '0;
    end else if (load) begin
      engine_busy <= 1'b1;
      work_slot   <= take_queue ? queue_base[queue_read] : in_base;
      work_left   <= take_queue ? queue_kept[queue_read] : in_kept;
      head        <= '0;
    end else if (engine_busy) begin
      engine_busy <= ~engine_free & ~(resync & ~(stream_active & (work_tag == stream_block)));
      work_slot   <= work_slot + 6'(output_count);
      work_left   <= work_left - 6'(output_count);
      for (int p = 0; p < 4; p++) begin
        head[p] <= head[p] + taken[p];
      end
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

  queue_room: assert property (@(posedge clk) !push | (queue_count != 2'(DEPTH)) | take_queue)
    else $error("stub queue overflow");

  input_room: assert property (@(posedge clk) !fresh | !in_waiting)
    else $error("waiting stub set overwritten");

endmodule
