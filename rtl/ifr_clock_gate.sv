// Engine clock gate, the test enable forces the clock on
// The test enable is scan_en, so the gate is open while the chains shift and
// follows its enable in a capture cycle, where the scan patterns test it.
module ifr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );
endmodule
