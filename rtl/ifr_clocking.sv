module ifr_clocking (
  input  logic pll_clk,
  input  logic pll_div2_clk,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk,
  output logic rst_n_engine
);
endmodule
