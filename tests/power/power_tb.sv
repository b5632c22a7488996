// Idle and paced-load runs of ifr_engine for power measurement
`timescale 1ns / 1fs

// The bench powers the engine up in the rate that +rate= names and, after the
// initialization, leaves the stream idle or offers the frames of +frames= at
// +line_mbps= line bytes a second. Power is counted over a window that it
// prints as two figures. Inputs change at the falling edge of the engine's PLL
// clock and outputs are read 0.2 ns before the rising edge, so the same bench
// runs on the zero-delay netlist and on the routed one with SDF delays.
module power_tb;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 0.2;
  localparam int  INIT_LIMIT = 1000;
  localparam int  DRAIN_LIMIT = 4000;
  localparam int  WARMUP_CYCLES = 200;
  localparam int  LINE_OVERHEAD = 32;
  localparam int  MAX_BEATS = 16384;

  logic         pll_clk;
  logic         pll_div2_clk;
  logic         scan_clk;
  logic         rate_sel;
  logic         rst_n;
  logic [15:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_start;
  logic         in_end;
  logic [1:0]   in_empty;
  logic [3:0]   in_sof;
  logic [2:0]   in_eof;
  logic [1:0]   in_port;
  logic         in_cp;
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
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_empty     (in_empty),
    .in_sof       (in_sof),
    .in_eof       (in_eof),
    .in_port      (in_port),
    .in_cp        (in_cp),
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

  // Run settings
  real   period_ns;
  string test_name;
  string rate_name;
  bit    slow;
  real   line_mbps;
  int    window_cycles;

  // PLL clocks, edge-aligned
  initial begin
    period_ns = 7.272727;
    void'($value$plusargs("period_ns=%f", period_ns));
    pll_clk = 1'b0;
    pll_div2_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      pll_clk = 1'b1;
      pll_div2_clk = ~pll_div2_clk;
      #(period_ns / 2.0);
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

  wire engine_clk = slow ? pll_div2_clk : pll_clk;

  function automatic real engine_period();
    return slow ? 2.0 * period_ns : period_ns;
  endfunction

  // Failures
  int misses = 0;

  function automatic void miss(input string reason);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    misses++;
  endfunction

  // Frames
  // Each beat is the 152-bit word of the frame writer: batch, start, end,
  // empty, SOF, EOF, port, CP, two zero bits and the data.
  logic [151:0] ingress_beats [MAX_BEATS];
  logic [151:0] egress_beats [MAX_BEATS];
  int ingress_total = 0;
  int egress_total = 0;

  // Icarus takes no unpacked array as a task argument, hence the selector.
  task automatic read_beats(input string path, input bit egress, output int total);
    int           file;
    logic [151:0] word;
    total = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot read %0s", path));
      return;
    end
    while ($fscanf(file, "%h", word) == 1) begin
      if (total == MAX_BEATS) begin
        miss($sformatf("more than %0d beats in %0s", MAX_BEATS, path));
        break;
      end
      if (egress) begin
        egress_beats[total] = word;
      end else begin
        ingress_beats[total] = word;
      end
      total++;
    end
    $fclose(file);
  endtask

  function automatic int batch_of(logic [151:0] word);
    return int'(word[151:144]);
  endfunction

  function automatic int bytes_of(logic [151:0] word);
    return word[142] ? 16 - 4 * int'(word[141:140]) : 16;
  endfunction

  // Stream state
  int     next_ingress = 0;
  int     next_egress = 0;
  int     open_batch = -1;
  bit     in_frame = 1'b0;
  bit     paced = 1'b0;
  bit     stop_offering = 1'b0;
  real    credit = 0.0;
  int     sent_frames = 0;
  int     egress_frames = 0;
  int     egress_misses = 0;
  bit     moved = 1'b0;
  bit     ready_seen = 1'b0;
  bit     window_open = 1'b0;
  longint window_bytes = 0;

  // Line bytes of the frame that starts at an ingress beat
  function automatic int line_bytes_from(int first);
    int total;
    total = LINE_OVERHEAD;
    for (int index = first; index < ingress_total; index++) begin
      total += bytes_of(ingress_beats[index]);
      if (ingress_beats[index][142]) begin
        break;
      end
    end
    return total;
  endfunction

  function automatic void drive_beat(logic [151:0] word);
    {in_start, in_end, in_empty, in_sof, in_eof, in_port, in_cp} = word[143:130];
    in_data = word[127:0];
    in_valid = 1'b1;
  endfunction

  function automatic void drive_idle();
    in_valid = 1'b0;
    {in_start, in_end, in_empty, in_sof, in_eof, in_port, in_cp, in_data} = '0;
  endfunction

  // At the falling edge the bench moves past the beat taken at the rising edge
  // and offers the next one. A paced frame starts only once the credit covers
  // its line bytes, and a frame once started is sent without gaps.
  function automatic void drive();
    if (moved) begin
      in_frame = !ingress_beats[next_ingress][142];
      next_ingress++;
    end
    moved = 1'b0;
    if (paced) begin
      credit += line_mbps * engine_period() / 1000.0;
    end
    if (next_ingress >= ingress_total || batch_of(ingress_beats[next_ingress]) > open_batch
        || !in_frame && stop_offering) begin
      drive_idle();
      return;
    end
    if (!in_frame && paced) begin
      if (credit < 0.0) begin
        drive_idle();
        return;
      end
      credit -= real'(line_bytes_from(next_ingress));
    end
    if (!in_frame) begin
      sent_frames++;
    end
    in_frame = 1'b1;
    drive_beat(ingress_beats[next_ingress]);
  endfunction

  // Beats that move at the coming rising edge
  function automatic void sample();
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      moved = 1'b1;
      if (in_end && window_open) begin
        window_bytes += longint'(line_bytes_from(next_ingress - frame_beats_before(next_ingress)));
      end
    end
    ready_seen |= in_ready === 1'b1;
    if (out_valid === 1'b1) begin
      take_egress();
    end else if (out_valid !== 1'b0 && ready_seen) begin
      miss($sformatf("out_valid is %b", out_valid));
    end
  endfunction

  // Beats of the frame ahead of the end beat at an index
  function automatic int frame_beats_before(int index);
    int count;
    count = 0;
    while (index - count > 0 && !ingress_beats[index - count][143]) begin
      count++;
    end
    return count;
  endfunction

  function automatic void take_egress();
    logic [151:0] word;
    int           lanes;
    bit           differs;
    if (next_egress >= egress_total) begin
      miss($sformatf("egress beat %0d with no frame expected", next_egress));
      return;
    end
    word = egress_beats[next_egress];
    lanes = bytes_of(word);
    differs = out_start !== word[143] || out_end !== word[142] || out_port !== word[132:131] || out_cp !== word[130];
    differs |= word[143] && out_sof !== word[139:136];
    differs |= word[142] && (out_eof !== word[135:133] || out_empty !== word[141:140]);
    for (int lane = 0; lane < lanes; lane++) begin
      differs |= out_data[8*lane +: 8] !== word[8*lane +: 8];
    end
    if (differs) begin
      if (egress_misses == 0) begin
        miss($sformatf("egress beat %0d differs from the reference model: data %032x, expected %032x", next_egress,
                       out_data, word[127:0]));
      end
      egress_misses++;
    end
    egress_frames += word[142];
    next_egress++;
  endfunction

  // One engine cycle
  task automatic step();
    @(negedge engine_clk);
    if (rst_n === 1'b1) begin
      drive();
    end
    #(engine_period() / 2.0 - SAMPLE_LEAD);
    if (rst_n === 1'b1) begin
      sample();
    end
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // Frames in flight have left when the egress reaches the last beat of the
  // last frame sent.
  function automatic int expected_egress_beats();
    int frames;
    int beats;
    frames = 0;
    beats = 0;
    while (beats < egress_total && frames < sent_frames) begin
      frames += egress_beats[beats][142];
      beats++;
    end
    return beats;
  endfunction

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((in_frame || next_egress < expected_egress_beats()) && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (waited == DRAIN_LIMIT) begin
      miss($sformatf("%0s not through in %0d cycles, egress beat %0d of %0d", what, DRAIN_LIMIT, next_egress,
                     expected_egress_beats()));
    end
  endtask

  // Window
  real window_from;
  real window_to;

  task automatic measure();
    @(posedge engine_clk);
    window_from = $realtime;
    window_open = 1'b1;
    steps(window_cycles);
    @(posedge engine_clk);
    window_to = $realtime;
    window_open = 1'b0;
  endtask

  // Sequence
  initial begin
    string folder;
    int    waited;
    test_name = "idle";
    void'($value$plusargs("test=%s", test_name));
    rate_name = "high";
    void'($value$plusargs("rate=%s", rate_name));
    line_mbps = 850.0;
    void'($value$plusargs("line_mbps=%f", line_mbps));
    window_cycles = 3000;
    void'($value$plusargs("window_cycles=%d", window_cycles));
    slow = rate_name == "low";
    if (rate_name != "low" && rate_name != "high") begin
      miss($sformatf("unknown rate %0s", rate_name));
    end
    if (test_name != "idle" && test_name != "load") begin
      miss($sformatf("unknown test %0s", test_name));
    end
    if (test_name == "load") begin
      if (!$value$plusargs("frames=%s", folder)) begin
        miss("no +frames= folder for the loaded run");
      end else begin
        read_beats({folder, "/ingress.hex"}, 1'b0, ingress_total);
        read_beats({folder, "/egress.hex"}, 1'b1, egress_total);
        if (ingress_total == 0 || egress_total == 0) begin
          miss($sformatf("no frames read from %0s", folder));
        end
      end
    end
    $display("power_tb: test %0s, rate %0s, period %0.6f ns, window of %0d engine cycles", test_name, rate_name,
             period_ns, window_cycles);

    // power-up in the chosen rate
    rate_sel = slow;
    rst_n = 1'b0;
    drive_idle();
    repeat (8) @(posedge engine_clk);
    #(0.4 * engine_period());
    rst_n = 1'b1;

    // initialization
    waited = 0;
    while (in_ready !== 1'b1 && waited < INIT_LIMIT) begin
      step();
      waited++;
    end
    if (waited == INIT_LIMIT) begin
      miss($sformatf("in_ready low %0d cycles after reset", INIT_LIMIT));
    end
    $display("power_tb: in_ready after %0d cycles", waited);

    if (misses == 0 && test_name == "idle") begin
      steps(16);
      measure();
      steps(4);
    end

    if (misses == 0 && test_name == "load") begin
      open_batch = 0;
      drain("setup");
      credit = 0.0;
      paced = 1'b1;
      open_batch = 1;
      steps(WARMUP_CYCLES);
      measure();
      stop_offering = 1'b1;
      drain("traffic");
      if (next_ingress >= ingress_total) begin
        miss("the frames ran out before the window closed");
      end
      $display("power_tb: %0d frames sent, %0d egress frames checked, %0d beats differ", sent_frames, egress_frames,
               egress_misses);
      $display("FIGURE window_line_mbps %0.1f", real'(window_bytes) * 1000.0 / (window_to - window_from));
    end

    if (misses == 0) begin
      $display("FIGURE window_from_ns %0.3f", window_from);
      $display("FIGURE window_to_ns %0.3f", window_to);
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "power_tb: %0d misses", misses);
    end
  end
endmodule
