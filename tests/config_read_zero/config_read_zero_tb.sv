// Configuration reads return zero in every data bit above the field read
module config_read_zero_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ifr_model_pkg::*;
  import ifr_frames_pkg::*;

  localparam real    SCAN_PERIOD     = 40.0;
  localparam longint INIT_LIMIT      = 1000;
  localparam longint REPLY_LIMIT     = 2000;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int     TABLES          = 10;
  localparam int     FRAME_COMMANDS  = 4;

  // command set
  localparam logic [3:0] WRITE     = 4'd1;
  localparam logic [3:0] READ      = 4'd2;
  localparam logic [3:0] RAW_WRITE = 4'd3;
  localparam logic [3:0] RAW_READ  = 4'd4;
  localparam logic [7:0] DONE      = 8'h00;
  localparam logic [7:0] ECC_ERROR = 8'h04;
  localparam logic [2:0] EOFT      = 3'd1;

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

  typedef struct {
    int    table_id;
    string text;
  } problem_t;

  // bench state
  longint      cycle;
  bit          init_done;
  ifr_frame    requests [$];
  ifr_frame    replies [$];
  ifr_frame    collecting;
  logic [63:0] stored [int];
  int          reads [TABLES];
  problem_t    problems [$];
  string       reasons [$];

  function automatic string table_name(int table_id);
    case (table_id)
      0, 1, 2, 3: return $sformatf("R2P bank %0d", table_id);
      4, 5:       return $sformatf("P2R bank %0d", table_id - 4);
      6:          return "templates";
      7:          return "contexts";
      8:          return "port default VF_ID";
      default:    return "counters";
    endcase
  endfunction

  // A raw access of tables 6 to 9 is a plain one.
  function automatic int field_bits(int table_id, bit raw);
    case (table_id)
      0, 1, 2, 3: return raw ? 64 : R2P_DATA_BITS;
      4, 5:       return raw ? 48 : P2R_DATA_BITS;
      6:          return 32;
      7:          return 41;
      8:          return 12;
      default:    return 16;
    endcase
  endfunction

  function automatic int address_range(int table_id);
    if (table_id == 7)
      return VF_CONTEXTS;
    return table_id > 7 ? 4 : 256;
  endfunction

  // addresses: written plainly, written raw, never written
  function automatic logic [7:0] address_of(int table_id, int kind);
    case (kind)
      0:       return address_range(table_id) == 4 ? 8'd1 : 8'(5 + table_id);
      1:       return address_range(table_id) == 4 ? 8'd2 : 8'(address_range(table_id) - 2 - table_id / 4);
      default: return address_range(table_id) == 4 ? 8'd3 : 8'(address_range(table_id) / 2 + 1);
    endcase
  endfunction

  // What the write leaves in the table. R2P and P2R keep the stored code word, the
  // other tables the value a read returns.
  function automatic logic [63:0] written_value(int table_id, bit raw, logic [63:0] data);
    case (table_id)
      0, 1, 2, 3: return raw ? data : secded_encode(data, R2P_DATA_BITS);
      4, 5:       return raw ? data & low_mask(48) : secded_encode(data, P2R_DATA_BITS);
      7:          return data & low_mask(41) & ~64'h700;
      default:    return data & low_mask(field_bits(table_id, raw));
    endcase
  endfunction

  function automatic logic [63:0] read_value(int table_id, bit raw, logic [63:0] value, output logic [7:0] status);
    decoded_t decoded;
    status = DONE;
    if (table_id > 5 || raw)
      return value;
    decoded = secded_decode(value, table_id < 4 ? R2P_DATA_BITS : P2R_DATA_BITS);
    if (decoded.uncorrectable)
      status = ECC_ERROR;
    return decoded.data;
  endfunction

  function automatic logic [63:0] table_value(int table_id, logic [7:0] address);
    int key;
    key = 256 * table_id + int'(address);
    return stored.exists(key) ? stored[key] : 64'd0;
  endfunction

  // clocked steps, 1 ns after each rising edge

  initial begin
    cycle = 0;
    forever begin
      @(posedge pll_clk);
      cycle++;
    end
  end

  task automatic next_step();
    @(posedge pll_clk);
    #1;
  endtask

  // egress, always ready
  initial begin
    collecting = null;
    forever begin
      next_step();
      if (init_done && out_valid === 1'b1)
        take_beat();
    end
  end

  function automatic void take_beat();
    int count;
    if (out_start) begin
      if (collecting != null)
        bench_fail($sformatf("out_start inside an open egress frame (cycle %0d)", cycle));
      collecting = new();
      collecting.sof = out_sof;
      collecting.port = out_port;
      collecting.cp = out_cp;
    end else if (collecting == null) begin
      bench_fail($sformatf("egress beat without out_start outside a frame (cycle %0d)", cycle));
    end
    count = out_end ? 16 - 4 * int'(out_empty) : 16;
    for (int lane = 0; lane < count; lane++)
      collecting.data.push_back(out_data[8*lane +: 8]);
    if (out_end) begin
      collecting.eof = out_eof;
      replies.push_back(collecting);
      collecting = null;
    end
  endfunction

  // ingress

  task automatic send(ifr_frame frame);
    int last;
    bit ready;
    last = frame.beats() - 1;
    for (int beat = 0; beat <= last; beat++) begin
      in_valid = 1'b1;
      for (int lane = 0; lane < 16; lane++)
        in_data[8*lane +: 8] = 16 * beat + lane < frame.data.size() ? frame.data[16 * beat + lane] : 8'h00;
      in_start = beat == 0;
      in_end = beat == last;
      in_empty = beat == last ? frame.empty() : 2'd0;
      in_sof = frame.sof;
      in_eof = frame.eof;
      in_port = frame.port;
      in_cp = frame.cp;
      do begin
        #1;
        ready = in_ready === 1'b1;
        next_step();
      end while (!ready);
    end
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
    requests.push_back(frame);
  endtask

  task automatic send_commands(command_t commands[$]);
    command_t part [$];
    foreach (commands[index]) begin
      part.push_back(commands[index]);
      if (part.size() == FRAME_COMMANDS || index == commands.size() - 1) begin
        send(config_frame(part, CP_PORT));
        part.delete();
      end
    end
  endtask

  task automatic wait_replies();
    longint start;
    start = cycle;
    while (replies.size() < requests.size()) begin
      next_step();
      if (cycle - start > REPLY_LIMIT)
        bench_fail($sformatf("%0d of %0d configuration replies seen after %0d cycles", replies.size(),
                             requests.size(), REPLY_LIMIT));
    end
    repeat (4) next_step();
    if (replies.size() != requests.size())
      bench_fail($sformatf("%0d egress frames for %0d configuration frames", replies.size(), requests.size()));
  endtask

  // reply checks

  // A queue per table would lose entries in Verilator 5.046, so the problems of all
  // tables share one queue.
  function automatic void note(int table_id, string text);
    problem_t problem;
    problem.table_id = table_id;
    problem.text = text;
    problems.push_back(problem);
  endfunction

  function automatic void check_read(int table_id, logic [3:0] opcode, logic [7:0] address, logic [7:0] status,
                                     logic [63:0] seen);
    string       access;
    bit          raw;
    logic [63:0] above;
    logic [63:0] expected;
    logic [7:0]  expected_status;
    int          bits;
    raw = opcode == RAW_READ;
    access = $sformatf("plain read of address 0x%02x", address);
    if (raw)
      access = $sformatf("raw read of address 0x%02x", address);
    bits = field_bits(table_id, raw);
    above = seen & ~low_mask(bits);
    expected = read_value(table_id, raw, table_value(table_id, address), expected_status);
    reads[table_id]++;
    $display("note: table %0d %s: status 0x%02x, data 0x%016x", table_id, access, status, seen);
    if (above != '0)
      note(table_id, $sformatf("%s: reply 0x%016x has bits above the field %0d:0 set (0x%016x)", access, seen,
                               bits - 1, above));
    else if (seen != expected)
      note(table_id, $sformatf("%s: reply 0x%016x, expected 0x%016x", access, seen, expected));
    if (status != expected_status)
      note(table_id, $sformatf("%s: status 0x%02x, expected 0x%02x", access, status, expected_status));
  endfunction

  // Every byte but the status bytes, the read data and the CRC word must come back as sent.
  function automatic void check_reply(int number, ifr_frame request, ifr_frame reply);
    int          base;
    int          table_id;
    logic [31:0] command_word;
    logic [7:0]  status;
    bit          merged [int];
    if (reply.data.size() != request.data.size()) begin
      reasons.push_back($sformatf("reply %0d is %0d bytes, its request %0d", number, reply.data.size(),
                                  request.data.size()));
      return;
    end
    if (!reply.cp || reply.eof != EOFT || reply.sof != request.sof || reply.port != request.port)
      reasons.push_back($sformatf("reply %0d has cp %0d, sof %0d, eof %0d, port %0d", number, reply.cp, reply.sof,
                                  reply.eof, reply.port));
    if (!crc_good(reply.data))
      reasons.push_back($sformatf("reply %0d has a bad CRC", number));
    for (base = 32; base + 16 < request.data.size(); base += 16) begin
      command_word = get_word(request.data, base);
      table_id = int'(command_word[27:24]);
      status = reply.data[base + 1];
      merged[base + 1] = 1'b1;
      if (table_id >= TABLES) begin
        reasons.push_back($sformatf("reply %0d: bench error, table %0d", number, table_id));
      end else if (command_word[31:28] == READ || command_word[31:28] == RAW_READ) begin
        check_read(table_id, command_word[31:28], command_word[7:0], status,
                   {get_word(reply.data, base + 4), get_word(reply.data, base + 8)});
        for (int at = base + 4; at < base + 12; at++)
          merged[at] = 1'b1;
      end else if (status != DONE) begin
        note(table_id, $sformatf("write of address 0x%02x: status 0x%02x", command_word[7:0], status));
      end
    end
    for (int at = 0; at < request.data.size() - 4; at++) begin
      if (!merged.exists(at) && reply.data[at] != request.data[at]) begin
        reasons.push_back($sformatf("reply %0d: byte %0d is 0x%02x, sent as 0x%02x", number, at, reply.data[at],
                                    request.data[at]));
        break;
      end
    end
  endfunction

  // frames

  // Every write carries all 64 data bits set, one plain and one raw per table.
  task automatic write_tables();
    command_t    commands [$];
    logic [63:0] ones;
    ones = '1;
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      for (int raw = 0; raw < 2; raw++) begin
        commands.push_back(command(raw ? RAW_WRITE : WRITE, 4'(table_id), address_of(table_id, raw), ones));
        stored[256 * table_id + int'(address_of(table_id, raw))] = written_value(table_id, raw, ones);
      end
    end
    send_commands(commands);
  endtask

  // Read requests carry ones in words 1 and 2, which the reply must overwrite.
  task automatic read_tables();
    command_t    commands [$];
    logic [63:0] ones;
    ones = '1;
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      for (int kind = 0; kind < 2; kind++) begin
        commands.push_back(command(READ, 4'(table_id), address_of(table_id, kind), ones));
        commands.push_back(command(RAW_READ, 4'(table_id), address_of(table_id, kind), ones));
      end
      commands.push_back(command(READ, 4'(table_id), address_of(table_id, 2), ones));
    end
    send_commands(commands);
  endtask

  task automatic power_up();
    longint start;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    repeat (8) next_step();
    rst_n = 1'b1;
    start = cycle;
    while (in_ready !== 1'b1) begin
      next_step();
      if (cycle - start > INIT_LIMIT)
        bench_fail($sformatf("in_ready did not rise within %0d cycles of reset", INIT_LIMIT));
    end
    init_done = 1'b1;
    $display("note: in_ready rose %0d cycles after reset", cycle - start);
  endtask

  // main

  initial begin
    string summary;
    random_seed(1);
    bench_failed = 1'b0;
    init_done = 1'b0;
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

    // watchdog
    fork
      begin
        while (cycle < WATCHDOG_CYCLES)
          @(posedge pll_clk);
        bench_fail($sformatf("watchdog: no result after %0d cycles", WATCHDOG_CYCLES));
      end
    join_none

    power_up();
    write_tables();
    wait_replies();
    read_tables();
    wait_replies();

    foreach (requests[index])
      check_reply(index + 1, requests[index], replies[index]);
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      int count;
      if (reads[table_id] == 0)
        note(table_id, "no read reply checked");
      count = 0;
      foreach (problems[index]) begin
        if (problems[index].table_id == table_id) begin
          $display("table %0d (%s): FAIL %s", table_id, table_name(table_id), problems[index].text);
          reasons.push_back($sformatf("table %0d %s", table_id, problems[index].text));
          count++;
        end
      end
      if (count == 0)
        $display("table %0d (%s): %0d reads, pass", table_id, table_name(table_id), reads[table_id]);
    end

    if (reasons.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      summary = reasons[0];
      for (int index = 1; index < reasons.size(); index++)
        summary = {summary, "; ", reasons[index]};
      bench_fail(summary);
    end
    $finish;
  end

endmodule
