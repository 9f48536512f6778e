module event_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [3:0][3:0] late,
  input  logic [3:0][3:0] overflow,
  input  logic [3:0][1:0] tag,
  input  logic [3:0][3:0] corrected,
  input  logic [3:0][3:0] uncorrectable,
  input  logic [3:0][2:0] stub_drop,
  input  logic [5:0]      block_drop,
  input  logic            block_sent,
  input  logic [6:0]      read_select,
  output logic [15:0]     read_value
);

  localparam int CHIPS = 8;
  localparam int EVENTS = 5;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [5:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // partition counts registered next to the counters
  logic [3:0][3:0] late_q;
  logic [3:0][3:0] overflow_q;
  logic [3:0][1:0] tag_q;
  logic [3:0][3:0] corrected_q;
  logic [3:0][3:0] uncorrectable_q;
  logic [3:0][2:0] stub_drop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q          <= '0;
      overflow_q      <= '0;
      tag_q           <= '0;
      corrected_q     <= '0;
      uncorrectable_q <= '0;
      stub_drop_q     <= '0;
    end else begin
      late_q          <= late;
      overflow_q      <= overflow;
      tag_q           <= tag;
      corrected_q     <= corrected;
      uncorrectable_q <= uncorrectable;
      stub_drop_q     <= stub_drop;
    end
  end

  // step of each counter in this cycle; chip 2p+a is local chip a of partition p
  logic [CHIPS-1:0][EVENTS-1:0][5:0] chip_step;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      chip_step[c][0] = 6'(late_q[c / 2][2 * (c % 2) +: 2]);
      chip_step[c][1] = 6'(overflow_q[c / 2][2 * (c % 2) +: 2]);
      chip_step[c][2] = 6'(tag_q[c / 2][c % 2]);
      chip_step[c][3] = 6'(corrected_q[c / 2][2 * (c % 2) +: 2]);
      chip_step[c][4] = 6'(uncorrectable_q[c / 2][2 * (c % 2) +: 2]);
    end
  end

  // counters; a clear wins over an increment in the same cycle
  logic [CHIPS-1:0][EVENTS-1:0][15:0] chip_count;
  logic [3:0][15:0]                   stub_drop_count;
  logic [15:0]                        block_drop_count;
  logic [15:0]                        block_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count       <= '0;
      stub_drop_count  <= '0;
      block_drop_count <= '0;
      block_count      <= '0;
    end else if (clear) begin
      chip_count       <= '0;
      stub_drop_count  <= '0;
      block_drop_count <= '0;
      block_count      <= '0;
    end else begin
      for (int c = 0; c < CHIPS; c++) begin
        for (int e = 0; e < EVENTS; e++) begin
          chip_count[c][e] <= saturate(chip_count[c][e], chip_step[c][e]);
        end
      end
      for (int p = 0; p < 4; p++) begin
        stub_drop_count[p] <= saturate(stub_drop_count[p], 6'(stub_drop_q[p]));
      end
      block_drop_count <= saturate(block_drop_count, block_drop);
      block_count      <= saturate(block_count, 6'(block_sent));
    end
  end

  // read port for the axi slave: the select comes from clk_axi and the value is
  // sampled on clk_axi one core cycle after this register loads. it has no reset, so
  // that a core reset changes it only at a clock edge.
  always_ff @(posedge clk) begin
    if (!read_select[6]) begin
      read_value <= (read_select[2:0] < 3'(EVENTS)) ? chip_count[read_select[5:3]][read_select[2:0]] : 16'd0;
    end else begin
      case (read_select[2:0])
        3'd0, 3'd1, 3'd2, 3'd3: read_value <= stub_drop_count[read_select[1:0]];
        3'd4:                   read_value <= block_drop_count;
        3'd5:                   read_value <= block_count;
        default:                read_value <= 16'd0;
      endcase
    end
  end

endmodule
