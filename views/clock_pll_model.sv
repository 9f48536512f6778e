// config is a keyword in SystemVerilog, so the pin is written as an escaped name
module clock_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [7:0] \config ,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 64;

  realtime last_edge;
  realtime period;
  int      cycles;
  logic    measured;
  logic    pulse;

  initial begin
    last_edge = 0.0;
    period = 0.0;
    cycles = 0;
    measured = 1'b0;
    pulse = 1'b0;
    lock = 1'b0;
  end

  // enable low stops the output and drops lock at once
  always @(negedge enable) begin
    cycles = 0;
    measured = 1'b0;
    lock = 1'b0;
  end

  // reference period and lock count
  always @(posedge ref_clk) begin
    if (enable === 1'b1) begin
      if (cycles > 0) begin
        period = $realtime - last_edge;
        measured = 1'b1;
      end
      last_edge = $realtime;
      cycles = cycles + 1;
      if (cycles >= LOCK_CYCLES) begin
        lock = 1'b1;
      end
    end
  end

  // three output periods in each reference period, the first rising with ref_clk
  always @(posedge ref_clk) begin
    if ((enable === 1'b1) && measured) begin
      pulse = 1'b1;
      #(period / 6.0);
      pulse = 1'b0;
      #(period / 6.0);
      pulse = 1'b1;
      #(period / 6.0);
      pulse = 1'b0;
      #(period / 6.0);
      pulse = 1'b1;
      #(period / 6.0);
      pulse = 1'b0;
    end
  end

  assign clk_out = pulse & (enable === 1'b1) & measured;

  // config is a loop filter trim and must stay still while the loop is locked
  config_stable: assert property (@(posedge ref_clk) (enable && lock && $past(enable) && $past(lock)) |-> $stable(\config ))
    else $error("clock_pll: config changed while enabled and locked");

endmodule
