// Scan capture through the register clock gates on the final netlist
`timescale 1ns / 1ps

module scan_capture_tb #(
  // Evidence needed for a pass
  // Only a flop whose D differs from its Q ahead of the edge tells a hold
  // from a load. A gate counts as seen low or high once it has such a flop
  // in some pattern with that enable value.
  parameter int MIN_RTL_GATES = 15,
  parameter int MIN_FLOPS = 1000
);
  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 40.0;
  localparam real FAST_PERIOD = 7.272727;
  localparam int PATTERNS = 4;
  localparam int SHOWN_MISSES = 10;

  logic              pll_clk = 1'b0;
  logic              pll_div2_clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;

  ifr_engine dut (
    .pll_clk      (pll_clk),
    .pll_div2_clk (pll_div2_clk),
    .scan_clk     (scan_clk),
    .rate_sel     (1'b0),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      ({128{1'b0}}),
    .in_start     (1'b0),
    .in_end       (1'b0),
    .in_empty     (2'b00),
    .in_sof       (4'h0),
    .in_eof       (3'h0),
    .in_port      (2'b00),
    .in_cp        (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (),
    .out_start    (),
    .out_end      (),
    .out_empty    (),
    .out_sof      (),
    .out_eof      (),
    .out_port     (),
    .out_cp       ()
  );

  // Gates and flops of the netlist
  // The include is written by the bank generator for the netlist under test.
  // It holds the names, the gate of every flop, the longest chain, and the
  // functions that sample GATE, D and Q through hierarchical references.
  `include "gate_banks.svh"

  // Miss bookkeeping
  // Only the first few misses are printed, because a netlist with open gates
  // misses on thousands of flops.
  int misses = 0;
  string first_miss = "";

  function automatic void miss(input string reason);
    if (misses < SHOWN_MISSES) begin
      $display("MISS %0.3f ns: %s", $realtime, reason);
    end
    if (misses == 0) begin
      first_miss = reason;
    end
    misses++;
  endfunction

  // One scan_clk cycle
  task automatic shift_cycle(input logic [CHAINS-1:0] data_in);
    scan_in = data_in;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // Chain streams
  logic [31:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] next_random();
    logic [CHAINS-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word[chain] = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
    end
    return word;
  endfunction

  task automatic seed_streams(input int round);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h2468_ace1 ^ (32'h9e37_79b9 * (chain + 1)) ^ (32'h0001_0000 * round) | 32'h1;
    end
  endtask

  // PLL clocks
  // They run only in the power-on reset and stop with both clocks low.
  logic pll_run = 1'b1;

  initial begin
    forever begin
      wait (pll_run);
      while (pll_run || pll_div2_clk) begin
        #(FAST_PERIOD / 2.0);
        pll_clk = 1'b1;
        pll_div2_clk = ~pll_div2_clk;
        #(FAST_PERIOD / 2.0);
        pll_clk = 1'b0;
      end
    end
  end

  // Evidence
  logic seen_low [GATES];
  logic seen_high [GATES];
  int flops_held = 0;
  int flops_loaded = 0;

  // Check one capture
  // A flop behind a gate with its enable low must keep Q, and one behind an
  // open gate must take the D it had ahead of the edge.
  function automatic void check_capture(input int pattern);
    int gate;
    int low = 0;

    for (int index = 0; index < GATES; index++) begin
      low += int'(gate_enable[index] === 1'b0);
    end
    $display("pattern %0d: %0d of %0d gates with enable low", pattern, low, GATES);

    for (int flop = 0; flop < FLOPS; flop++) begin
      gate = FLOP_GATE[flop];
      if ($isunknown({gate_enable[gate], flop_d[flop], flop_q[flop], flop_after[flop]})) begin
        miss($sformatf("pattern %0d: %s behind %s has enable %b, D %b, Q %b to %b", pattern, FLOP_NAME[flop],
                       GATE_NAME[gate], gate_enable[gate], flop_d[flop], flop_q[flop], flop_after[flop]));
      end else if (flop_d[flop] == flop_q[flop]) begin
        if (flop_after[flop] != flop_q[flop]) begin
          miss($sformatf("pattern %0d: %s behind %s changed with D equal to Q", pattern, FLOP_NAME[flop],
                         GATE_NAME[gate]));
        end
      end else if (!gate_enable[gate]) begin
        seen_low[gate] = 1'b1;
        flops_held++;
        if (flop_after[flop] != flop_q[flop]) begin
          miss($sformatf("pattern %0d: bank %s with enable low loaded %s (Q %b to %b)", pattern,
                         GATE_NAME[gate], FLOP_NAME[flop], flop_q[flop], flop_after[flop]));
        end
      end else begin
        seen_high[gate] = 1'b1;
        flops_loaded++;
        if (flop_after[flop] != flop_d[flop]) begin
          miss($sformatf("pattern %0d: bank %s with enable high held %s (D %b, Q stays %b)", pattern,
                         GATE_NAME[gate], FLOP_NAME[flop], flop_d[flop], flop_after[flop]));
        end
      end
    end
  endfunction

  // Sequence
  task automatic run_checks();
    logic rtl_low [RTL_GATES];
    logic rtl_high [RTL_GATES];
    int gates_low = 0;
    int gates_high = 0;
    int rtl_gates_low = 0;
    int rtl_gates_high = 0;

    $display("%0d clock gates (%0d in the RTL) with %0d flops, longest chain %0d flops", GATES, RTL_GATES,
             FLOPS, LONGEST_CHAIN);
    for (int index = 0; index < GATES; index++) begin
      seen_low[index] = 1'b0;
      seen_high[index] = 1'b0;
    end

    // power-on reset
    repeat (8) @(posedge pll_div2_clk);
    pll_run = 1'b0;
    wait (!pll_div2_clk);
    #(FAST_PERIOD);

    // test mode, where rst_n reaches the engine directly
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) begin
      shift_cycle('0);
    end
    rst_n = 1'b1;

    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      // load every flop with a random value
      seed_streams(pattern);
      repeat (LONGEST_CHAIN) begin
        shift_cycle(next_random());
      end

      // capture pulse
      // The enables, D and Q are sampled with scan_clk low after scan_en has
      // settled, and Q again once the edge has passed.
      #(SCAN_PERIOD / 4.0);
      scan_en = 1'b0;
      #(SCAN_PERIOD / 4.0);
      sample_banks();
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4.0);
      sample_after();
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
      scan_en = 1'b1;
      #(SCAN_PERIOD / 4.0);
      check_capture(pattern);
    end

    // evidence
    for (int index = 0; index < RTL_GATES; index++) begin
      rtl_low[index] = 1'b0;
      rtl_high[index] = 1'b0;
    end
    for (int index = 0; index < GATES; index++) begin
      gates_low += int'(seen_low[index]);
      gates_high += int'(seen_high[index]);
      rtl_low[GATE_ORIGIN[index]] |= seen_low[index];
      rtl_high[GATE_ORIGIN[index]] |= seen_high[index];
    end
    for (int index = 0; index < RTL_GATES; index++) begin
      rtl_gates_low += int'(rtl_low[index]);
      rtl_gates_high += int'(rtl_high[index]);
    end
    $display("FIGURE scan_capture_gates_low %0d", gates_low);
    $display("FIGURE scan_capture_gates_high %0d", gates_high);
    $display("FIGURE scan_capture_rtl_gates_low %0d", rtl_gates_low);
    $display("FIGURE scan_capture_rtl_gates_high %0d", rtl_gates_high);
    $display("FIGURE scan_capture_flops_held %0d", flops_held);
    $display("FIGURE scan_capture_flops_loaded %0d", flops_loaded);
    if (rtl_gates_low < MIN_RTL_GATES || rtl_gates_high < MIN_RTL_GATES) begin
      miss($sformatf("too few gates seen: %0d RTL gates with enable low and %0d with enable high, %0d of each needed",
                     rtl_gates_low, rtl_gates_high, MIN_RTL_GATES));
    end
    if (flops_held < MIN_FLOPS || flops_loaded < MIN_FLOPS) begin
      miss($sformatf("too few flops checked: %0d held and %0d loaded, %0d of each needed", flops_held,
                     flops_loaded, MIN_FLOPS));
    end
  endtask

  initial begin
    run_checks();

    // $finish returns under Verilator, hence the else.
    if (misses == 0) begin
      $display("CHECK PASS scan_capture");
      $finish;
    end else begin
      $display("CHECK FAIL scan_capture: %s (%0d misses)", first_miss, misses);
      $fatal(1, "scan capture missed");
    end
  end
endmodule
