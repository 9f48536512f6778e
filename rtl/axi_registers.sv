module axi_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_rst_n,
  input  logic             core_ready,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic [3:0][31:0] cfg_window,
  output logic [3:0][19:0] cfg_control,
  output logic [3:0]       commit_request,
  output logic [3:0][1:0]  commit_tag,
  output logic             clear_request,
  input  logic [3:0]       applied,
  input  logic [3:0][1:0]  applied_tag,
  input  logic [20:0]      arrival_block,
  input  logic             lock,
  input  logic             resync_seen,
  output logic [6:0]       counter_select,
  input  logic [15:0]      counter_value
);

  localparam logic [31:0] IDENTITY = 32'h45564231;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] CLEAR_WORD = 10'h004;
  localparam logic [9:0] BLOCK_DROP_WORD = 10'h0c4;
  localparam logic [9:0] BLOCKS_WORD = 10'h0c5;

  // window byte: W in [2:0], O in [6:3]
  localparam logic [6:0]  WINDOW_RESET = 7'h03;
  localparam logic [10:0] CONTROL_RESET = 11'h078;

  function automatic logic [31:0] window_word(input logic [3:0][6:0] window);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) begin
      word[8 * b +: 8] = {window[b][6:3], 1'b0, window[b][2:0]};
    end
    return word;
  endfunction

  // control: cut [2:0], max_late [6:3], inject [10:7]
  function automatic logic [19:0] control_word(input logic [10:0] control);
    return {control[10:7], 4'd0, control[6:3], 5'd0, control[2:0]};
  endfunction

  // no transfer is accepted while this slave or the core behind it is in reset.
  logic alive;
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign accept = alive & core_ready;

  // write channels, in either order. the write takes place at the edge of the later
  // handshake, so that an axi reset after it cannot cancel it.
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign axi_awready = accept & ~aw_held & ~axi_bvalid;
  assign axi_wready = accept & ~w_held & ~axi_bvalid;
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign write = (aw_held | aw_take) & (w_held | w_take);
  assign write_word = aw_held ? aw_word : axi_awaddr[11:2];
  assign write_data = w_held ? w_data : axi_wdata;
  assign write_strobe = w_held ? w_strobe : axi_wstrb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held  <= 1'b0;
      aw_word  <= '0;
      w_held   <= 1'b0;
      w_data   <= '0;
      w_strobe <= '0;
    end else begin
      if (write) begin
        aw_held <= 1'b0;
      end else if (aw_take) begin
        aw_held <= 1'b1;
        aw_word <= axi_awaddr[11:2];
      end
      if (write) begin
        w_held <= 1'b0;
      end else if (w_take) begin
        w_held   <= 1'b1;
        w_data   <= axi_wdata;
        w_strobe <= axi_wstrb;
      end
    end
  end

  // write decode
  logic [3:0] write_window;
  logic [3:0] write_control;
  logic [3:0] write_commit;
  logic       write_clear;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_window[p] = write & (write_word == 10'h040 + 10'(8 * p));
      write_control[p] = write & (write_word == 10'h041 + 10'(8 * p));
      write_commit[p] = write & (write_word == 10'h042 + 10'(8 * p));
    end
    write_clear = write & (write_word == CLEAR_WORD);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (write) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= (|{write_window, write_control, write_commit, write_clear}) ? OKAY : SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // staging and committed settings of each partition
  logic [3:0][3:0][6:0] staging_window;
  logic [3:0][10:0]     staging_control;
  logic [3:0][3:0][6:0] committed_window;
  logic [3:0][10:0]     committed_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_window  <= {16{WINDOW_RESET}};
      staging_control <= {4{CONTROL_RESET}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_window[p] & write_strobe[b]) begin
            staging_window[p][b] <= {write_data[8 * b + 4 +: 4], write_data[8 * b +: 3]};
          end
        end
        if (write_control[p] & write_strobe[0]) begin
          staging_control[p][2:0] <= write_data[2:0];
        end
        if (write_control[p] & write_strobe[1]) begin
          staging_control[p][6:3] <= write_data[11:8];
        end
        if (write_control[p] & write_strobe[2]) begin
          staging_control[p][10:7] <= write_data[19:16];
        end
      end
    end
  end

  // committed values and requests outlive an axi reset alone, because the partition
  // may capture a commit after the reset has begun
  always_ff @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      committed_window  <= {16{WINDOW_RESET}};
      committed_control <= {4{CONTROL_RESET}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_commit[p]) begin
          committed_window[p]  <= staging_window[p];
          committed_control[p] <= staging_control[p];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cfg_window[p] = window_word(committed_window[p]);
      cfg_control[p] = control_word(committed_control[p]);
    end
  end

  // requests last one clk_axi cycle. Writes are at least two cycles apart, so
  // two requests never merge into one. The tag counts the commits of a partition
  // and comes back with cfg_applied, so that the pulse of a replaced commit is known.
  always_ff @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      commit_request <= '0;
      commit_tag     <= '0;
      clear_request  <= 1'b0;
    end else begin
      commit_request <= write_commit;
      clear_request  <= write_clear;
      for (int p = 0; p < 4; p++) begin
        if (write_commit[p]) begin
          commit_tag[p] <= commit_tag[p] + 2'd1;
        end
      end
    end
  end

  // commit status; a core reset cancels a pending commit
  logic [3:0]        commit_pending;
  logic [3:0][20:0]  commit_block;
  logic [3:0]        commit_taken;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      commit_taken[p] = applied[p] & ~write_commit[p] &
                        (~commit_pending[p] | (applied_tag[p] == commit_tag[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= '0;
      commit_block   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!core_ready) begin
          commit_pending[p] <= 1'b0;
        end else if (write_commit[p]) begin
          commit_pending[p] <= 1'b1;
        end else if (commit_taken[p]) begin
          commit_pending[p] <= 1'b0;
        end
        if (commit_taken[p]) begin
          commit_block[p] <= arrival_block;
        end
      end
    end
  end

  // read channel. registers are sampled at the ar handshake, so that a write at the same
  // edge is not seen, and counters one cycle later, once the counter value has loaded.
  logic        ar_held;
  logic [9:0]  ar_word;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_valid;
  logic        read_counter;
  logic [31:0] register_data;
  logic        register_valid;
  logic        counter_read;

  assign axi_arready = accept & ~ar_held & ~axi_rvalid;
  assign counter_select = ar_word[6:0];
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_data = '0;
    read_valid = 1'b1;
    read_counter = 1'b0;
    if (read_word == ID_WORD) begin
      read_data = IDENTITY;
    end else if (read_word == STATUS_WORD) begin
      read_data = {29'd0, resync_seen, core_ready, lock};
    end else if (read_word == CLEAR_WORD) begin
      read_data = '0;
    end else if ((read_word[9:5] == 5'b00010) & (read_word[2:0] == 3'd0)) begin
      read_data = window_word(staging_window[read_word[4:3]]);
    end else if ((read_word[9:5] == 5'b00010) & (read_word[2:0] == 3'd1)) begin
      read_data = 32'(control_word(staging_control[read_word[4:3]]));
    end else if ((read_word[9:5] == 5'b00010) & (read_word[2:0] == 3'd2)) begin
      read_data = {commit_pending[read_word[4:3]], 10'd0, commit_block[read_word[4:3]]};
    end else if ((read_word[9:6] == 4'b0010) & (read_word[2:0] < 3'd5)) begin
      read_counter = 1'b1;
    end else if ((read_word[9:2] == 8'h30) | (read_word == BLOCK_DROP_WORD) | (read_word == BLOCKS_WORD)) begin
      read_counter = 1'b1;
    end else begin
      read_valid = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held        <= 1'b0;
      ar_word        <= '0;
      register_data  <= '0;
      register_valid <= 1'b0;
      counter_read   <= 1'b0;
      axi_rvalid     <= 1'b0;
      axi_rdata      <= '0;
      axi_rresp      <= OKAY;
    end else begin
      if (axi_arvalid & axi_arready) begin
        ar_held        <= 1'b1;
        ar_word        <= read_word;
        register_data  <= read_data;
        register_valid <= read_valid;
        counter_read   <= read_counter;
      end else if (ar_held) begin
        ar_held <= 1'b0;
      end
      if (ar_held) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= counter_read ? 32'(counter_value) : register_data;
        axi_rresp  <= register_valid ? OKAY : SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
