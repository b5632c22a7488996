// Rate mux, test mux and reset synchronizers of the engine.
// Each PLL clock passes a latch clock gate whose enable is synchronized on the
// rising edge and then retimed on the falling edge of that same clock. A side may
// only ask for its clock once the other side's enable is low, so the running clock
// stops low before the other one starts, and the NAND of the two inverted gated
// clocks gives eng_clk. The scan mux then picks eng_clk or scan_clk as the tree root.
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
  logic sync_clear_n;
  logic fast_rst_n;
  logic slow_rst_n;
  logic engine_sync_rst_n;

  logic fast_request;
  logic fast_select_sync;
  logic fast_enable;
  logic slow_request;
  logic slow_select_sync;
  logic slow_enable;

  logic fast_gated;
  logic slow_gated;
  logic fast_gated_n;
  logic slow_gated_n;
  logic eng_clk;

  // Reset synchronizers
  // Test mode holds both stages of every synchronizer cleared, so leaving it
  // always passes through reset.
  assign sync_clear_n = rst_n & ~scan_mode;

  ifr_sync u_fast_reset_sync (
    .clk     (pll_clk),
    .clear_n (sync_clear_n),
    .d       (1'b1),
    .q       (fast_rst_n)
  );

  ifr_sync u_slow_reset_sync (
    .clk     (pll_div2_clk),
    .clear_n (sync_clear_n),
    .d       (1'b1),
    .q       (slow_rst_n)
  );

  ifr_sync u_engine_reset_sync (
    .clk     (clk),
    .clear_n (sync_clear_n),
    .d       (1'b1),
    .q       (engine_sync_rst_n)
  );

  assign rst_n_engine = scan_mode ? rst_n : engine_sync_rst_n;

  // Fast side, on after reset
  assign fast_request = ~rate_sel & ~slow_enable;

  always_ff @(posedge pll_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_select_sync <= 1'b1;
    end else begin
      fast_select_sync <= fast_request;
    end
  end

  always_ff @(negedge pll_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_enable <= 1'b1;
    end else begin
      fast_enable <= fast_select_sync;
    end
  end

  // Slow side, off after reset
  assign slow_request = rate_sel & ~fast_enable;

  always_ff @(posedge pll_div2_clk or negedge slow_rst_n) begin
    if (!slow_rst_n) begin
      slow_select_sync <= 1'b0;
    end else begin
      slow_select_sync <= slow_request;
    end
  end

  always_ff @(negedge pll_div2_clk or negedge slow_rst_n) begin
    if (!slow_rst_n) begin
      slow_enable <= 1'b0;
    end else begin
      slow_enable <= slow_select_sync;
    end
  end

  // Clock gates
  ifr_cell_gate u_fast_gate (
    .clk    (pll_clk),
    .enable (fast_enable),
    .gclk   (fast_gated)
  );

  ifr_cell_gate u_slow_gate (
    .clk    (pll_div2_clk),
    .enable (slow_enable),
    .gclk   (slow_gated)
  );

  // Rate combine
  // Inverters and a NAND2 instead of an OR2 because the OR2 delays its falling
  // edge more than its rising edge and shortens the low phase of pll_clk.
  ifr_cell_inv u_fast_inv (
    .a (fast_gated),
    .y (fast_gated_n)
  );

  ifr_cell_inv u_slow_inv (
    .a (slow_gated),
    .y (slow_gated_n)
  );

  ifr_cell_nand2 u_rate_nand (
    .a (fast_gated_n),
    .b (slow_gated_n),
    .y (eng_clk)
  );

  // Test clock mux, root of the clock tree
  ifr_cell_mux2 u_test_mux (
    .a0     (eng_clk),
    .a1     (scan_clk),
    .select (scan_mode),
    .x      (clk)
  );
endmodule
