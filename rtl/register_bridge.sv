module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fc_resync,
  input  logic [3:0]  commit_request,
  input  logic        clear_request,
  input  logic [3:0]  cfg_applied,
  output logic        resync,
  output logic        resync_seen,
  output logic [3:0]  cfg_commit,
  output logic        counter_clear,
  output logic [3:0]  applied,
  output logic [20:0] arrival_block
);

  logic [3:0]  commit_seen;
  logic        clear_seen;
  logic [3:0]  applied_first;
  logic [3:0]  applied_second;
  logic [1:0]  arrival_word;
  logic [2:0]  arrival_crossing;

  // resync input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync      <= 1'b0;
      resync_seen <= 1'b0;
    end else begin
      resync      <= fc_resync;
      resync_seen <= resync_seen | resync;
    end
  end

  // requests from the axi domain are held for one clk_axi cycle, which is two core
  // cycles, so a rising edge gives exactly one core pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen   <= '0;
      cfg_commit    <= '0;
      clear_seen    <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      commit_seen   <= commit_request;
      cfg_commit    <= commit_request & ~commit_seen;
      clear_seen    <= clear_request;
      counter_clear <= clear_request & ~clear_seen;
    end
  end

  // applied pulses stretched to two core cycles, so one clk_axi edge sees each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_first  <= '0;
      applied_second <= '0;
    end else begin
      applied_first  <= cfg_applied;
      applied_second <= applied_first;
    end
  end

  assign applied = applied_first | applied_second;

  // position of the link word at the pins in this cycle. The register sees
  // fc_resync one cycle late, when word 0 of crossing 0 is already at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_word     <= '0;
      arrival_crossing <= '0;
      arrival_block    <= '0;
    end else if (resync) begin
      arrival_word     <= 2'd1;
      arrival_crossing <= '0;
      arrival_block    <= '0;
    end else if (arrival_word == 2'd2) begin
      arrival_word     <= '0;
      arrival_crossing <= arrival_crossing + 3'd1;
      if (arrival_crossing == 3'd7) begin
        arrival_block <= arrival_block + 21'd1;
      end
    end else begin
      arrival_word <= arrival_word + 2'd1;
    end
  end

endmodule
