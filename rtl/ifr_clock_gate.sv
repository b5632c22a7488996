// Engine clock gate, the test enable forces the clock on
// The test enable is scan_mode, so the gate stays open through test mode,
// where the engine still runs frames. A register behind a gate must therefore
// keep its own load condition unless it loads every cycle it is clocked.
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
