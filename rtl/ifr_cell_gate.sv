// Latch clock gate cell
module ifr_cell_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);
  sg13g2_lgcp_1 u_cell (
    .GCLK (gclk),
    .CLK  (clk),
    .GATE (enable)
  );
endmodule
