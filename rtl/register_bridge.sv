module register_bridge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fc_resync,
  input  logic            lock,
  input  logic [3:0]      commit_request,
  input  logic [3:0][1:0] commit_tag,
  input  logic            clear_request,
  input  logic [3:0]      cfg_applied,
  output logic            resync,
  output logic            resync_seen,
  output logic            lock_status,
  output logic [3:0]      cfg_commit,
  output logic            counter_clear,
  output logic [3:0]      applied,
  output logic [3:0][1:0] applied_tag,
  output logic [20:0]     arrival_block
);

  logic [3:0]      commit_seen;
  logic            clear_seen;
  logic            running;
  logic [3:0]      applied_first;
  logic [3:0]      applied_second;
  logic [3:0][1:0] pending_tag;
  logic [3:0][1:0] pending_tag_first;
  logic [3:0][1:0] pending_tag_second;
  logic [1:0]      arrival_word;
  logic [2:0]      arrival_crossing;

  // resync input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
    end else begin
      resync <= fc_resync;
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

  // tag of the commit that each partition holds pending. a cfg_applied pulse belongs to
  // the last commit sent at least two cycles before it, since the block load that made
  // it took only the commits captured before that cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (commit_request[p] & ~commit_seen[p]) begin
        pending_tag[p] <= commit_tag[p];
      end
      if (cfg_applied[p]) begin
        applied_tag[p] <= pending_tag_second[p];
      end
    end
    pending_tag_first  <= pending_tag;
    pending_tag_second <= pending_tag_first;
  end

  // registers read by the axi slave. they take the core reset as data, so that they change
  // only at clock edges and the slave never samples an asynchronous clear.
  always_ff @(posedge clk) begin
    running        <= rst_n;
    resync_seen    <= resync | (running & resync_seen);
    lock_status    <= lock;
    applied_first  <= cfg_applied & {4{running}};
    applied_second <= applied_first & {4{running}};
  end

  assign applied = applied_first | applied_second;

  // position of the link word at the pins in this cycle. The register sees
  // fc_resync one cycle late, when word 0 of crossing 0 is already at the pins.
  always_ff @(posedge clk) begin
    if (resync) begin
      arrival_word     <= 2'd1;
      arrival_crossing <= '0;
      arrival_block    <= '0;
    end else if (!running) begin
      arrival_word     <= '0;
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
