// config is a keyword in SystemVerilog, so the pin is written as an escaped name
(* blackbox *)
module clock_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [7:0] \config ,
  output logic       clk_out,
  output logic       lock
);
endmodule
