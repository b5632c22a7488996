// Configuration read replies held at the egress port while the pipeline behind them is stalled
module config_stall_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ifr_pkg::*;
  import ifr_model_pkg::*;
  import ifr_frames_pkg::*;

  localparam real    SCAN_PERIOD     = 40.0;
  localparam longint INIT_LIMIT      = 1000;
  localparam longint STUCK_LIMIT     = 400;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int     READ_FRAMES     = 60;
  localparam int     FOURTH_BEAT     = 5;
  localparam int     PORT_TO_PORT    = 8;

  // ports
  logic         pll_clk;
  logic         pll_div2_clk;
  logic         scan_clk;
  logic         rate_sel;
  logic         rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
  logic         out_ready;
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
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_empty    (out_empty),
    .out_sof      (out_sof),
    .out_eof      (out_eof),
    .out_port     (out_port),
    .out_cp       (out_cp)
  );

  real period_ns;
  int  seed;

  // clocks
  initial begin
    pll_clk = 1'b0;
    pll_div2_clk = 1'b0;
    period_ns = 7.272727;
    void'($value$plusargs("period_ns=%f", period_ns));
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
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // one configuration frame and the egress stall planned around it
  class stall_record;
    string    name;
    ifr_frame ingress;
    ifr_frame expected;
    int       gap;
    int       stall_start;
    int       stall_cycles;
    longint   fourth_taken;
    bit       fourth_late;

    function new(ifr_frame ingress, string name);
      this.ingress = ingress;
      this.name = name;
      expected = null;
      gap = 0;
      stall_start = -1;
      stall_cycles = 0;
      fourth_taken = 0;
      fourth_late = 1'b0;
    endfunction
  endclass

  typedef struct packed {
    logic [3:0] table_id;
    logic [7:0] address;
  } location_t;

  // bench state
  ifr_model     model;
  stall_record  queue [$];
  stall_record  flight [$];
  stall_record  current;
  int           beat_index;
  ifr_frame     collecting;
  longint       cycle;
  event         step_done;
  bit           init_done;
  longint       release_cycle;
  bit           in_ready_seen;
  bit           out_valid_seen;
  logic [127:0] seen_data;
  logic         seen_start;
  logic         seen_end;
  logic [1:0]   seen_empty;
  logic [3:0]   seen_sof;
  logic [2:0]   seen_eof;
  logic [1:0]   seen_port;
  logic         seen_cp;
  bit           egress_stopped [longint];
  longint       last_egress_cycle;
  location_t    written [$];
  bit           used [int];
  int           frames_checked;
  int           replies_read;
  int           fourth_late_count;

  function automatic void fail(string reason);
    bench_fail($sformatf("%s (seed %0d, cycle %0d)", reason, seed, cycle));
  endfunction

  function automatic void dump(string label, byte unsigned data[$]);
    string line;
    for (int base = 0; base < data.size(); base += 16) begin
      line = $sformatf("  %s %4d:", label, base);
      for (int index = base; index < base + 16 && index < data.size(); index++)
        line = {line, $sformatf(" %02x", data[index])};
      $display("%s", line);
    end
  endfunction

  // Each step takes the transfers of the edge just passed, then reads the outputs and
  // drives the inputs, 1 ns after the edge.
  initial begin
    cycle = 0;
    forever begin
      @(posedge pll_clk);
      cycle++;
      #1;
      step();
      ->step_done;
    end
  end

  function automatic void step();
    bit fresh;
    if (bench_failed)
      return;
    if (in_valid && in_ready_seen)
      ingress_taken();
    fresh = !out_valid_seen || out_ready;
    if (out_valid_seen && out_ready)
      egress_taken();
    else if (out_valid_seen)
      check_held();
    in_ready_seen = in_ready;
    sample_egress();
    if (fresh && out_valid_seen)
      egress_loaded();
    if (!rst_n || !init_done) begin
      if (out_valid !== 1'b0)
        fail("out_valid high before the initialization finished");
      return;
    end
    out_ready = !egress_stopped.exists(cycle);
    drive_ingress();
    if (flight.size() != 0 && cycle - last_egress_cycle > STUCK_LIMIT)
      fail($sformatf("no egress beat for %0d cycles with %0d frames outstanding", STUCK_LIMIT, flight.size()));
  endfunction

  // ingress

  function automatic void offer_beat();
    ifr_frame frame;
    int       last;
    int       at;
    frame = current.ingress;
    last = frame.beats() - 1;
    in_valid = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      at = 16 * beat_index + lane;
      in_data[8*lane +: 8] = at < frame.data.size() ? frame.data[at] : 8'h00;
    end
    in_start = beat_index == 0;
    in_end = beat_index == last;
    in_empty = beat_index == last ? frame.empty() : 2'd0;
    in_sof = frame.sof;
    in_eof = frame.eof;
    in_port = frame.port;
    in_cp = frame.cp;
  endfunction

  // The stalls of successive frames may overlap.
  function automatic void plan_stall(stall_record record);
    longint start;
    if (record.stall_start < 0)
      return;
    start = cycle + longint'(record.stall_start);
    for (longint stalled = start; stalled < start + longint'(record.stall_cycles); stalled++)
      egress_stopped[stalled] = 1'b1;
  endfunction

  function automatic void begin_frame(stall_record record);
    record.expected = model.process(record.ingress);
    if (model.last_class != CLASS_CONFIG)
      fail($sformatf("bench error: %s is not a configuration frame for the model", record.name));
    if (flight.size() == 0)
      last_egress_cycle = cycle;
    flight.push_back(record);
    current = record;
    beat_index = 0;
  endfunction

  function automatic void drive_ingress();
    if (in_valid && current != null)
      return;
    in_valid = 1'b0;
    if (current == null) begin
      if (queue.size() == 0)
        return;
      if (queue[0].gap > 0) begin
        queue[0].gap--;
        return;
      end
      begin_frame(queue.pop_front());
    end
    offer_beat();
  endfunction

  function automatic void ingress_taken();
    if (current == null) begin
      fail("bench lost the frame it was offering");
      return;
    end
    in_valid = 1'b0;
    if (beat_index == 0)
      plan_stall(current);
    if (beat_index == FOURTH_BEAT)
      current.fourth_taken = cycle;
    if (beat_index == current.ingress.beats() - 1)
      current = null;
    else
      beat_index++;
  endfunction

  // egress

  function automatic void sample_egress();
    out_valid_seen = out_valid;
    seen_data = out_data;
    seen_start = out_start;
    seen_end = out_end;
    seen_empty = out_empty;
    seen_sof = out_sof;
    seen_eof = out_eof;
    seen_port = out_port;
    seen_cp = out_cp;
  endfunction

  function automatic void check_held();
    if (!out_valid)
      fail("out_valid fell before its beat was taken");
    else if (out_data != seen_data || out_start != seen_start || out_end != seen_end || out_port != seen_port ||
             out_cp != seen_cp || (out_start && out_sof != seen_sof) ||
             (out_end && (out_eof != seen_eof || out_empty != seen_empty)))
      fail("egress beat changed while out_ready was low");
  endfunction

  // A fourth command beat that reaches OUT more than eight cycles after IN took it has
  // waited somewhere in the pipeline.
  function automatic void egress_loaded();
    if (flight.size() != 0 && egress_beat() == FOURTH_BEAT && flight[0].ingress.beats() > FOURTH_BEAT + 1 &&
        cycle - flight[0].fourth_taken > PORT_TO_PORT)
      flight[0].fourth_late = 1'b1;
  endfunction

  function automatic int egress_beat();
    if (seen_start || collecting == null)
      return 0;
    return collecting.data.size() / 16;
  endfunction

  function automatic void egress_taken();
    int count;
    last_egress_cycle = cycle;
    if (seen_start) begin
      if (collecting != null) begin
        fail("out_start inside an open egress frame");
        return;
      end
      collecting = new();
      collecting.sof = seen_sof;
      collecting.port = seen_port;
      collecting.cp = seen_cp;
    end else if (collecting == null) begin
      fail("egress beat without out_start outside a frame");
      return;
    end else if (seen_port != collecting.port || seen_cp != collecting.cp) begin
      fail("out_port or out_cp changed inside an egress frame");
      return;
    end
    count = seen_end ? 16 - 4 * int'(seen_empty) : 16;
    for (int lane = 0; lane < count; lane++)
      collecting.data.push_back(seen_data[8*lane +: 8]);
    if (collecting.data.size() > 256) begin
      fail("egress frame runs past the longest configuration frame without out_end");
      return;
    end
    if (seen_end) begin
      collecting.eof = seen_eof;
      finish_frame();
      collecting = null;
    end
  endfunction

  // Read data bits above a field's width are not defined by the interface description,
  // so they are left out of the comparison.
  function automatic logic [63:0] read_mask(logic [3:0] opcode, logic [3:0] table_id);
    if (opcode == OP_RAW_READ) begin
      if (table_id <= TABLE_R2P3)
        return '1;
      if (table_id <= TABLE_P2R1)
        return low_mask(48);
      return low_mask(32);
    end
    if (table_id <= TABLE_R2P3)
      return low_mask(R2P_DATA_BITS);
    case (table_id)
      TABLE_P2R0,
      TABLE_P2R1:     return low_mask(P2R_DATA_BITS);
      TABLE_TEMPLATE: return low_mask(32);
      TABLE_CONTEXT:  return '1;
      TABLE_PORT_VF:  return low_mask(12);
      default:        return low_mask(16);
    endcase
  endfunction

  function automatic string describe(int command_index, logic [31:0] command_word);
    return $sformatf("command %0d (opcode %0d, table %0d, address 0x%02x)", command_index + 1, command_word[31:28],
                     command_word[27:24], command_word[7:0]);
  endfunction

  // The status and data of every command first, then every other byte of the reply.
  function automatic string compare_reply(stall_record record, ifr_frame seen);
    ifr_frame    expected;
    int          beats;
    int          base;
    logic [31:0] command_word;
    logic [63:0] mask;
    logic [63:0] seen_value;
    logic [63:0] expected_value;
    bit          skip [int];
    expected = record.expected;
    if (seen.data.size() != expected.data.size())
      return $sformatf("length %0d, expected %0d", seen.data.size(), expected.data.size());
    beats = expected.beats();
    for (int beat = 2; beat <= beats - 2; beat++) begin
      base = 16 * beat;
      command_word = get_word(record.ingress.data, base);
      if (seen.data[base + 1] != expected.data[base + 1])
        return $sformatf("%s status 0x%02x, expected 0x%02x", describe(beat - 2, command_word), seen.data[base + 1],
                         expected.data[base + 1]);
      mask = '1;
      if (command_word[31:28] == OP_READ || command_word[31:28] == OP_RAW_READ) begin
        mask = read_mask(command_word[31:28], command_word[27:24]);
        replies_read++;
      end
      seen_value = {get_word(seen.data, base + 4), get_word(seen.data, base + 8)};
      expected_value = {get_word(expected.data, base + 4), get_word(expected.data, base + 8)};
      if (((seen_value ^ expected_value) & mask) != '0)
        return $sformatf("%s data 0x%016x, expected 0x%016x", describe(beat - 2, command_word), seen_value & mask,
                         expected_value & mask);
      for (int at = base + 4; at < base + 12; at++)
        skip[at] = 1'b1;
    end
    foreach (seen.data[index]) begin
      if (!skip.exists(index) && seen.data[index] != expected.data[index])
        return $sformatf("byte %0d is %02x, expected %02x", index, seen.data[index], expected.data[index]);
    end
    if (seen.sof != expected.sof)
      return $sformatf("sof %0d, expected %0d", seen.sof, expected.sof);
    if (seen.eof != expected.eof)
      return $sformatf("eof %0d, expected %0d", seen.eof, expected.eof);
    if (seen.port != expected.port)
      return $sformatf("port %0d, expected %0d", seen.port, expected.port);
    if (seen.cp != expected.cp)
      return $sformatf("cp %0d, expected %0d", seen.cp, expected.cp);
    if (!crc_good(seen.data))
      return "egress CRC does not check";
    return "";
  endfunction

  function automatic void finish_frame();
    stall_record record;
    string       problem;
    if (flight.size() == 0) begin
      fail("egress frame with no configuration frame outstanding");
      return;
    end
    record = flight.pop_front();
    problem = compare_reply(record, collecting);
    if (problem != "") begin
      dump("ingress", record.ingress.data);
      dump("expected", record.expected.data);
      dump("seen", collecting.data);
      fail($sformatf("%s: %s", record.name, problem));
      return;
    end
    frames_checked++;
    if (record.fourth_late)
      fourth_late_count++;
  endfunction

  // table contents

  function automatic logic [7:0] free_address(logic [3:0] table_id, int range);
    logic [7:0] address;
    do
      address = 8'(random_range(0, range - 1));
    while (used.exists({table_id, address}));
    used[{table_id, address}] = 1'b1;
    return address;
  endfunction

  function automatic logic [31:0] nonzero32();
    logic [31:0] value;
    do
      value = random32();
    while (value == '0);
    return value;
  endfunction

  function automatic void add_write(ref command_t commands[$], input logic [3:0] opcode, input logic [3:0] table_id,
                                    input int range, input logic [63:0] data);
    location_t location;
    location.table_id = table_id;
    location.address = free_address(table_id, range);
    written.push_back(location);
    commands.push_back(command(opcode, table_id, location.address, data));
  endfunction

  function automatic logic [63:0] random_r2p();
    return r2p_entry(12'(random32()), 24'(random32()), 9'(random32()), 11'(random32()));
  endfunction

  function automatic logic [63:0] random_p2r();
    return p2r_entry(12'(random32()), 24'(random32()), 4'(random32()));
  endfunction

  function automatic logic [63:0] random_context();
    context_t value;
    value.valid = 1'b1;
    value.vf_id = 12'(random32());
    value.domain = 8'(random32());
    value.area = 7'(random32());
    value.tag_vft = random_chance(50);
    value.tag_ifr = random_chance(50);
    value.hop_limit = 8'(random32());
    return context_word(value);
  endfunction

  // Every entry written is nonzero in its defined bits. A raw write with two flipped
  // bits gives a plain read status 0x04, and one with a single flip reads back corrected.
  function automatic void queue_writes();
    command_t    commands [$];
    ifr_frame    frame;
    stall_record record;
    logic [3:0]  bank;
    for (int index = 0; index < 4; index++)
      add_write(commands, OP_WRITE, 4'(index), 256, random_r2p());
    bank = 4'(random_range(0, 3));
    add_write(commands, OP_RAW_WRITE, bank, 256, flip(secded_encode(random_r2p(), R2P_DATA_BITS), R2P_DATA_BITS,
                                                       3, 9));
    bank = 4'(random_range(0, 3));
    add_write(commands, OP_RAW_WRITE, bank, 256, flip(secded_encode(random_r2p(), R2P_DATA_BITS), R2P_DATA_BITS,
                                                       12));
    for (int index = 0; index < 4; index++)
      add_write(commands, OP_WRITE, index % 2 == 0 ? TABLE_P2R0 : TABLE_P2R1, 256, random_p2r());
    add_write(commands, OP_RAW_WRITE, TABLE_P2R1, 256, flip(secded_encode(random_p2r(), P2R_DATA_BITS),
                                                              P2R_DATA_BITS, 5, 6));
    for (int index = 0; index < 2; index++)
      add_write(commands, OP_WRITE, TABLE_TEMPLATE, 256, {32'd0, nonzero32()});
    for (int index = 0; index < 3; index++)
      add_write(commands, OP_WRITE, TABLE_CONTEXT, VF_CONTEXTS, random_context());
    for (int index = 0; index < 2; index++)
      add_write(commands, OP_WRITE, TABLE_PORT_VF, 4, {52'd0, 12'(random_range(1, 4095))});
    for (int index = 0; index < 2; index++)
      add_write(commands, OP_WRITE, TABLE_COUNTER, 4, {48'd0, 16'(random_range(1, 65535))});
    for (int first = 0; first < commands.size(); first += MAX_COMMANDS) begin
      command_t part [$];
      for (int index = first; index < first + MAX_COMMANDS && index < commands.size(); index++)
        part.push_back(commands[index]);
      frame = config_frame(part, CP_PORT);
      record = new(frame, $sformatf("table writes %0d", first / MAX_COMMANDS + 1));
      queue.push_back(record);
    end
  endfunction

  function automatic command_t read_of(location_t location, bit raw);
    logic [3:0] opcode;
    opcode = raw && location.table_id <= TABLE_TEMPLATE ? OP_RAW_READ : OP_READ;
    return command(opcode, location.table_id, location.address, {random32(), random32()});
  endfunction

  // an entry that was never written, so reads zero
  function automatic location_t unwritten();
    location_t location;
    int        range;
    location.table_id = 4'(random_range(0, 9));
    range = location.table_id == TABLE_CONTEXT ? VF_CONTEXTS : (location.table_id > TABLE_CONTEXT ? 4 : 256);
    do
      location.address = 8'(random_range(0, range - 1));
    while (used.exists({location.table_id, location.address}));
    return location;
  endfunction

  // Four reads a frame. The fourth goes through every written entry in turn, plainly
  // and then raw, so each table kind has its reply wait in the fourth place. The egress
  // stops in the cycle after the start beat is taken, or up to nine cycles later, about
  // when the reply's first beat reaches OUT. Every fourth frame meets its stall later,
  // while its reply beats are on the way out.
  function automatic void queue_reads();
    command_t    commands [$];
    ifr_frame    frame;
    stall_record record;
    location_t   location;
    for (int frame_index = 0; frame_index < READ_FRAMES; frame_index++) begin
      commands.delete();
      for (int index = 0; index < MAX_COMMANDS - 1; index++) begin
        location = random_chance(80) ? written[random_range(0, written.size() - 1)] : unwritten();
        commands.push_back(read_of(location, random_chance(30)));
      end
      commands.push_back(read_of(written[frame_index % written.size()], (frame_index / written.size()) % 2 == 1));
      frame = config_frame(commands, CP_PORT);
      record = new(frame, $sformatf("reads %0d", frame_index + 1));
      record.gap = random_chance(50) ? 0 : random_range(1, 4);
      case (frame_index % 4)
        0: begin
          record.stall_start = 0;
          record.stall_cycles = random_range(16, 40);
        end
        3: begin
          record.stall_start = random_range(10, 16);
          record.stall_cycles = random_range(1, 12);
        end
        default: begin
          record.stall_start = random_range(1, 9);
          record.stall_cycles = random_range(3, 20);
        end
      endcase
      queue.push_back(record);
    end
  endfunction

  // waits

  task automatic wait_steps(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_drain();
    longint start;
    start = cycle;
    while (!bench_failed && (queue.size() != 0 || current != null || flight.size() != 0 || collecting != null)) begin
      @(step_done);
      if (cycle - start > WATCHDOG_CYCLES)
        fail("frames still outstanding");
    end
    wait_steps(2);
  endtask

  task automatic power_up();
    longint start;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    wait_steps(8);
    #(0.4 * period_ns);
    release_cycle = cycle;
    rst_n = 1'b1;
    start = cycle;
    while (!bench_failed && in_ready !== 1'b1) begin
      @(step_done);
      if (cycle - start > INIT_LIMIT)
        fail($sformatf("in_ready did not rise within %0d cycles of reset", INIT_LIMIT));
    end
    if (cycle - release_cycle < 256)
      fail($sformatf("in_ready rose %0d cycles after reset, before the 256-cycle initialization",
                     cycle - release_cycle));
    init_done = 1'b1;
    $display("note: in_ready rose %0d cycles after reset", cycle - release_cycle);
  endtask

  // main

  initial begin
    period_ns = 7.272727;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    bench_failed = 1'b0;
    model = new();

    rate_sel = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_empty = '0;
    in_sof = '0;
    in_eof = '0;
    in_port = '0;
    in_cp = 1'b0;
    out_ready = 1'b1;
    current = null;
    collecting = null;
    beat_index = 0;
    init_done = 1'b0;
    release_cycle = 0;
    in_ready_seen = 1'b0;
    out_valid_seen = 1'b0;
    last_egress_cycle = 0;
    frames_checked = 0;
    replies_read = 0;
    fourth_late_count = 0;

    // watchdog
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * period_ns);
        fail("watchdog: the run did not finish in time");
      end
    join_none

    $display("note: seed %0d, period %.6f ns", seed, period_ns);
    power_up();
    queue_writes();
    wait_drain();
    queue_reads();
    wait_drain();

    // The fourth reply must have waited in most frames for the run to mean anything.
    if (!bench_failed && fourth_late_count < READ_FRAMES / 2)
      fail($sformatf("bench error: the fourth command beat was late at the egress port in only %0d frames",
                     fourth_late_count));
    if (!bench_failed) begin
      $display("note: %0d frames checked, %0d read replies, the fourth command beat late in %0d of %0d read frames",
               frames_checked, replies_read, fourth_late_count, READ_FRAMES);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
