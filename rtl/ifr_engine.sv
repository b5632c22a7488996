module ifr_engine #(
  parameter int VF_CONTEXTS = 32
) (
  input  logic         pll_clk,
  input  logic         pll_div2_clk,
  input  logic         scan_clk,
  input  logic         rate_sel,
  input  logic         rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [1:0]   in_empty,
  input  logic [3:0]   in_sof,
  input  logic [2:0]   in_eof,
  input  logic [1:0]   in_port,
  input  logic         in_cp,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [1:0]   out_empty,
  output logic [3:0]   out_sof,
  output logic [2:0]   out_eof,
  output logic [1:0]   out_port,
  output logic         out_cp
);
endmodule
