// Rate switch of ifr_engine, measured at the rate mux output
`timescale 1ns / 1fs

module rate_switch_tb;
  localparam real FAST_PERIOD = 7.272727;
  localparam real SLOW_PERIOD = 14.545454;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SWITCH_LIMIT = 8.0;
  localparam real PHASE_LIMIT = 3.6;
  localparam real PERIOD_TOLERANCE = 0.05;
  localparam real HALF_TOLERANCE = 0.2;
  localparam int INIT_TIMEOUT = 600;
  localparam int DWELL_CYCLES = 24;
  localparam int SWITCHES = 12;

  logic         pll_clk;
  logic         pll_div2_clk;
  logic         scan_clk;
  logic         rate_sel;
  logic         rst_n;
  logic [15:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_start;
  logic         out_end;
  logic [1:0]   out_empty;
  logic [3:0]   out_sof;
  logic [2:0]   out_eof;
  logic [1:0]   out_port;
  logic         out_cp;

  ifr_engine dut (
    .pll_clk      (pll_clk),
    .pll_div2_clk (pll_div2_clk),
    .scan_clk     (scan_clk),
    .rate_sel     (rate_sel),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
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
    .out_data     (out_data),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_empty    (out_empty),
    .out_sof      (out_sof),
    .out_eof      (out_eof),
    .out_port     (out_port),
    .out_cp       (out_cp)
  );

  // Probes
  // The RTL copy and the netlist are both flat, so the cell pins carry the
  // same escaped instance names in either.
  wire eng_clk = dut.\u_clocking.u_rate_nand.u_cell .Y;
  wire fast_gated = dut.\u_clocking.u_fast_gate.u_cell .GCLK;
  wire slow_gated = dut.\u_clocking.u_slow_gate.u_cell .GCLK;

  // PLL clocks, edge-aligned
  initial begin
    pll_clk = 1'b0;
    pll_div2_clk = 1'b0;
    forever begin
      #(FAST_PERIOD / 2.0);
      pll_clk = 1'b1;
      pll_div2_clk = ~pll_div2_clk;
      #(FAST_PERIOD / 2.0);
      pll_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Miss bookkeeping
  int misses = 0;
  string first_miss = "";

  function automatic void miss(input string reason);
    $display("MISS %0.3f ns: %s", $realtime, reason);
    if (misses == 0) begin
      first_miss = reason;
    end
    misses++;
  endfunction

  // Phases of eng_clk
  real last_rise = -1.0;
  real last_fall = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  int overlaps = 0;

  always @(eng_clk) begin
    if (eng_clk === 1'b1) begin
      if (last_fall >= 0.0 && $realtime - last_fall < shortest_low) begin
        shortest_low = $realtime - last_fall;
      end
      last_rise = $realtime;
    end else if (eng_clk === 1'b0) begin
      if (last_rise >= 0.0 && $realtime - last_rise < shortest_high) begin
        shortest_high = $realtime - last_rise;
      end
      last_fall = $realtime;
    end
  end

  // Both gated clocks high at once
  always @(fast_gated or slow_gated) begin
    if (fast_gated === 1'b1 && slow_gated === 1'b1) begin
      overlaps++;
      if (overlaps == 1) begin
        miss("pulses from both PLL clocks at once");
      end
    end
  end

  // Switch tracking
  // The switch ends at the first rising edge from the new source that is
  // followed only by regular edges, so a later irregular edge moves it on.
  logic want_slow = 1'b0;
  logic tracking = 1'b0;
  real  change_time = 0.0;
  real  settled_rise = -1.0;
  real  previous_new_rise = -1.0;
  real  worst_to_low = 0.0;
  real  worst_to_high = 0.0;

  always @(posedge eng_clk) begin
    if (tracking) begin
      if (fast_gated === 1'b1 && slow_gated === 1'b0 && !want_slow
          || slow_gated === 1'b1 && fast_gated === 1'b0 && want_slow) begin
        if (settled_rise < 0.0) begin
          settled_rise = $realtime;
        end else if ($realtime - previous_new_rise > (want_slow ? SLOW_PERIOD : FAST_PERIOD) + PERIOD_TOLERANCE
                     || $realtime - previous_new_rise < (want_slow ? SLOW_PERIOD : FAST_PERIOD) - PERIOD_TOLERANCE) begin
          settled_rise = $realtime;
        end
        previous_new_rise = $realtime;
      end else if (fast_gated !== 1'b1 && slow_gated !== 1'b1) begin
        miss("eng_clk rose with neither gated clock high");
      end else begin
        settled_rise = -1.0;
      end
    end
  end

  always @(negedge eng_clk) begin
    if (tracking && settled_rise >= 0.0 && $realtime > settled_rise) begin
      if ($realtime - last_rise > (want_slow ? SLOW_PERIOD : FAST_PERIOD) / 2.0 + HALF_TOLERANCE
          || $realtime - last_rise < (want_slow ? SLOW_PERIOD : FAST_PERIOD) / 2.0 - HALF_TOLERANCE) begin
        settled_rise = -1.0;
      end
    end
  end

  task automatic close_switch();
    real cycles;
    if (settled_rise < 0.0) begin
      miss($sformatf("no regular %0s clock after the change at %0.3f ns", want_slow ? "slow" : "fast",
                     change_time));
      return;
    end
    cycles = (settled_rise - change_time) / SLOW_PERIOD;
    $display("switch to %0s at %0.3f ns, first new edge at %0.3f ns, %0.2f slow cycles",
             want_slow ? "LOW" : "HIGH", change_time, settled_rise, cycles);
    if (want_slow && cycles > worst_to_low) begin
      worst_to_low = cycles;
    end
    if (!want_slow && cycles > worst_to_high) begin
      worst_to_high = cycles;
    end
  endtask

  // Change offsets after a pll_div2_clk rising edge, spread over both
  // phases of both clocks
  real offsets [SWITCHES] = '{0.5, 1.8, 3.0, 4.1, 5.2, 6.6, 7.9, 9.3, 10.6, 12.0, 13.4, 14.2};

  // Sequence
  initial begin
    rate_sel = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(posedge pll_div2_clk);
    #1.3;
    rst_n = 1'b1;

    // initialization
    fork
      begin
        wait (in_ready === 1'b1);
      end
      begin
        repeat (INIT_TIMEOUT) @(posedge pll_clk);
        miss("in_ready stayed low after reset");
      end
    join_any
    disable fork;
    $display("in_ready at %0.3f ns", $realtime);
    repeat (DWELL_CYCLES) @(posedge pll_div2_clk);

    // switches, HIGH and LOW in turn
    for (int index = 0; index < SWITCHES; index++) begin
      @(posedge pll_div2_clk);
      #(offsets[index]);
      if (tracking) begin
        close_switch();
      end
      rate_sel = ~rate_sel;
      want_slow = rate_sel;
      change_time = $realtime;
      settled_rise = -1.0;
      previous_new_rise = -1.0;
      tracking = 1'b1;
      repeat (DWELL_CYCLES) @(posedge pll_div2_clk);
    end
    close_switch();

    // figures
    $display("FIGURE switch_high_to_low_cycles %0.2f", worst_to_low);
    $display("FIGURE switch_low_to_high_cycles %0.2f", worst_to_high);
    $display("FIGURE shortest_phase_ns %0.3f", shortest_high < shortest_low ? shortest_high : shortest_low);
    $display("shortest high phase %0.3f ns, shortest low phase %0.3f ns, %0d overlaps", shortest_high,
             shortest_low, overlaps);

    if (worst_to_low > SWITCH_LIMIT) begin
      miss($sformatf("switch to LOW took %0.2f slow cycles", worst_to_low));
    end
    if (worst_to_high > SWITCH_LIMIT) begin
      miss($sformatf("switch to HIGH took %0.2f slow cycles", worst_to_high));
    end
    if (shortest_high < PHASE_LIMIT || shortest_low < PHASE_LIMIT) begin
      miss($sformatf("eng_clk phase of %0.3f ns", shortest_high < shortest_low ? shortest_high : shortest_low));
    end

    if (misses == 0) begin
      $display("CHECK PASS rate_switch");
      $finish;
    end
    $display("CHECK FAIL rate_switch: %s (%0d misses)", first_miss, misses);
    $fatal(1, "rate switch missed");
  end
endmodule
