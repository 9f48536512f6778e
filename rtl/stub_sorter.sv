module stub_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic [7:0]       selected_valid,
  input  logic [7:0][12:0] selected_key,
  output logic [7:0]       stub_valid,
  output logic [7:0]       stub_chip,
  output logic [63:0]      stub_address,
  output logic [31:0]      stub_bend
);

  // entry {empty, |bend|, chip, address, bend not negative}, sorted ascending
  function automatic logic [7:0][13:0] compare_exchange(input logic [7:0][13:0] entries, input int block, input int distance);
    logic [7:0][13:0] result;
    logic             ascending;
    result = entries;
    for (int i = 0; i < 8; i++) begin
      if ((i ^ distance) > i) begin
        ascending = (i & block) == 0;
        if ((entries[i] > entries[i ^ distance]) == ascending) begin
          result[i] = entries[i ^ distance];
          result[i ^ distance] = entries[i];
        end
      end
    end
    return result;
  endfunction

  localparam logic [13:0] EMPTY = 14'h2000;

  logic             phase0_clk;
  logic             phase1_clk;
  logic             phase2_clk;
  logic [7:0][13:0] entries;
  logic [7:0][13:0] first_stage;
  logic [7:0][13:0] second_stage;
  logic [7:0][13:0] ranked;
  logic [7:0]       next_valid;
  logic [7:0]       next_chip;
  logic [63:0]      next_address;
  logic [31:0]      next_bend;

  clock_gate u_phase0_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (phase0_clk)
  );

  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  clock_gate u_phase2_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (phase2_clk)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entries[i] = {!selected_valid[i], selected_key[i]};
    end
  end

  // two compare-exchange layers per pipeline stage
  // empty entries at reset, so that the first stub set after reset is defined
  always_ff @(posedge phase2_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= {8{EMPTY}};
    end else begin
      first_stage <= compare_exchange(compare_exchange(entries, 2, 1), 4, 2);
    end
  end

  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_stage <= {8{EMPTY}};
    end else begin
      second_stage <= compare_exchange(compare_exchange(first_stage, 4, 1), 8, 4);
    end
  end

  assign ranked = compare_exchange(compare_exchange(second_stage, 8, 2), 8, 1);

  for (genvar i = 0; i < 8; i++) begin : g_output
    assign next_valid[i] = !ranked[i][13];
    assign next_chip[i] = ranked[i][9];
    assign next_address[8*i +: 8] = ranked[i][8:1];
    assign next_bend[4*i +: 4] = ranked[i][0] ? {1'b0, ranked[i][12:10]} : -{1'b0, ranked[i][12:10]};
  end

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= '0;
      stub_chip <= '0;
      stub_address <= '0;
      stub_bend <= '0;
    end else begin
      stub_valid <= next_valid;
      stub_chip <= next_chip;
      stub_address <= next_address;
      stub_bend <= next_bend;
    end
  end

endmodule
