// Rewrite requests whose listed words lie past the end beat or past frame byte 512
module rewrite_walk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ifr_pkg::*;
  import ifr_model_pkg::*;
  import ifr_frames_pkg::*;

  localparam real    SCAN_PERIOD     = 40.0;
  localparam longint INIT_LIMIT      = 1000;
  localparam longint STUCK_LIMIT     = 400;
  localparam longint WATCHDOG_CYCLES = 200000;

  // template codes of this bench, all free in the traffic's own set
  localparam logic [7:0] CODE_END_FIXED  = 8'h40;
  localparam logic [7:0] CODE_END_FIRST  = 8'h44;
  localparam int         END_TEMPLATES   = 4;
  localparam logic [7:0] CODE_FAR_FIXED  = 8'h42;
  localparam logic [7:0] CODE_FAR_FIRST  = 8'h48;
  localparam int         FAR_TEMPLATES   = 8;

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

  real   period_ns;
  int    seed;
  string part;
  int    only_gap;
  int    only_header;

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

  // bench state
  ifr_model     model;
  ifr_traffic   traffic;
  ifr_record    flight [$];
  ifr_record    current;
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
  longint       last_egress_cycle;
  int           frames_checked;
  int           requests;
  int           requests_payload;
  logic [31:0]  end_templates [END_TEMPLATES];
  logic [31:0]  far_templates [FAR_TEMPLATES];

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
    if (bench_failed)
      return;
    if (in_valid && in_ready_seen)
      ingress_taken();
    if (out_valid_seen && out_ready)
      egress_taken();
    in_ready_seen = in_ready;
    sample_egress();
    if (!rst_n || !init_done) begin
      if (out_valid !== 1'b0)
        fail("out_valid high before the initialization finished");
      return;
    end
    drive_ingress();
    if (flight.size() != 0 && cycle - last_egress_cycle > STUCK_LIMIT)
      fail($sformatf("no egress beat for %0d cycles with %0d frames outstanding, the oldest %s", STUCK_LIMIT,
                     flight.size(), flight[0].name));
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

  function automatic void begin_frame(ifr_record record);
    record.expected = model.process(record.ingress);
    if (record.rewrite) begin
      if (model.last_class == CLASS_FORWARD)
        fail($sformatf("bench error: the model forwards %s", record.name));
      requests++;
      if (model.last_reason == REASON_PAYLOAD)
        requests_payload++;
    end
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
      if (traffic.queue.size() == 0)
        return;
      if (traffic.queue[0].gap > 0) begin
        traffic.queue[0].gap--;
        return;
      end
      begin_frame(traffic.queue.pop_front());
    end
    offer_beat();
  endfunction

  function automatic void ingress_taken();
    if (current == null) begin
      fail("bench lost the frame it was offering");
      return;
    end
    in_valid = 1'b0;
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
    if (collecting.data.size() > 2200) begin
      fail("egress frame runs past the longest frame without out_end");
      return;
    end
    if (seen_end) begin
      collecting.eof = seen_eof;
      finish_frame();
      collecting = null;
    end
  endfunction

  // Counter reads carry 16 defined bits. The data fields of every other command are
  // compared whole.
  function automatic string compare(ifr_record record, ifr_frame seen);
    ifr_frame    expected;
    logic [31:0] command_word;
    logic [63:0] mask;
    logic [63:0] difference;
    bit          skip [int];
    expected = record.expected;
    if (seen.data.size() != expected.data.size())
      return $sformatf("length %0d, expected %0d", seen.data.size(), expected.data.size());
    if (record.ingress.cp) begin
      for (int beat = 2; beat <= expected.beats() - 2; beat++) begin
        command_word = get_word(record.ingress.data, 16 * beat);
        mask = command_word[31:28] == OP_READ && command_word[27:24] == TABLE_COUNTER ? low_mask(16) : '1;
        difference = {get_word(seen.data, 16 * beat + 4), get_word(seen.data, 16 * beat + 8)} ^
                     {get_word(expected.data, 16 * beat + 4), get_word(expected.data, 16 * beat + 8)};
        if ((difference & mask) != '0)
          return $sformatf("command %0d data differs in 0x%016x", beat - 1, difference & mask);
        for (int at = 16 * beat + 4; at < 16 * beat + 12; at++)
          skip[at] = 1'b1;
      end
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
      return $sformatf("out_cp %0d, expected %0d", seen.cp, expected.cp);
    if (!crc_good(seen.data))
      return "egress CRC does not check";
    return "";
  endfunction

  function automatic void finish_frame();
    ifr_record record;
    string     problem;
    if (flight.size() == 0) begin
      fail("egress frame with no frame outstanding");
      return;
    end
    record = flight.pop_front();
    problem = compare(record, collecting);
    if (problem != "") begin
      dump("ingress", record.ingress.data);
      dump("expected", record.expected.data);
      dump("seen", collecting.data);
      fail($sformatf("%s: %s", record.name, problem));
      return;
    end
    frames_checked++;
  endfunction

  // templates

  // A list with a word in the end beat of a 60- or 64-byte request with two extended
  // headers (frame words 12 and 13), the next word one or two beats past that end beat,
  // and the last word within frame byte 95.
  function automatic logic [31:0] end_template();
    int  offset;
    int  stride;
    int  count;
    int  word;
    bit  crosses;
    forever begin
      count = random_range(3, 5);
      stride = random_range(1, 7);
      offset = random_range(0, 3);
      crosses = 1'b0;
      for (int listed = 0; listed < count - 1; listed++) begin
        word = 10 + offset + listed * stride;
        if ((word == 12 || word == 13) && word + stride >= 16)
          crosses = 1'b1;
      end
      if (crosses && 10 + offset + (count - 1) * stride <= 23)
        return template_word(ACTION_REWRITE, offset, stride, count);
    end
  endfunction

  // A list whose last word starts at frame byte 512 or later with every header length.
  function automatic logic [31:0] far_template();
    int offset;
    int stride;
    int count;
    forever begin
      count = random_range(2, 8);
      stride = random_range(1, 15);
      offset = random_range(0, 31);
      if (6 + offset + (count - 1) * stride >= 128)
        return template_word(ACTION_REWRITE, offset, stride, count);
    end
  endfunction

  function automatic void write_templates();
    command_t commands [$];
    end_templates[0] = template_word(ACTION_REWRITE, 0, 2, 2);
    far_templates[0] = template_word(ACTION_REWRITE, 17, 15, 8);
    if (end_templates[0] != 32'h80220000 || far_templates[0] != 32'h91f80000)
      fail("bench error: template words");
    for (int index = 1; index < END_TEMPLATES; index++)
      end_templates[index] = end_template();
    for (int index = 1; index < FAR_TEMPLATES; index++)
      far_templates[index] = far_template();
    for (int index = 0; index < END_TEMPLATES; index++)
      commands.push_back(traffic.template_write(end_code(index), end_templates[index]));
    for (int index = 0; index < FAR_TEMPLATES; index++)
      commands.push_back(traffic.template_write(far_code(index), far_templates[index]));
    traffic.send_commands(commands, "templates");
  endfunction

  function automatic logic [7:0] end_code(int index);
    return index == 0 ? CODE_END_FIXED : 8'(CODE_END_FIRST + index - 1);
  endfunction

  function automatic logic [7:0] far_code(int index);
    return index == 0 ? CODE_FAR_FIXED : 8'(CODE_FAR_FIRST + index - 1);
  endfunction

  // frames

  // A link-service request of the given length whose payload starts with its code and
  // then lists IDs of the conversation.
  function automatic ifr_frame request(int ext, int length, logic [7:0] code);
    ifr_device     source;
    ifr_device     target;
    ifr_frame_spec spec;
    int            payload_words;
    source = traffic.pick_device(traffic.source_fabric(ext));
    target = traffic.pick_device(random_range(0, traffic.fabrics.size() - 1));
    spec = traffic.link_service_spec(source, target, ext, 8'h22);
    spec.add_word({code, 24'h000000});
    payload_words = (length - ext_length(spec.ext) - 24 - 4) / 4 - 1;
    for (int index = 0; index < payload_words; index++)
      spec.add_id(traffic.listed_id(source, target));
    return spec.build();
  endfunction

  function automatic void send_request(ifr_frame frame, string name, int gap);
    traffic.send(frame, name, gap);
    traffic.queue[$].rewrite = 1'b1;
  endfunction

  function automatic void send_behind(int gap, string name);
    traffic.send(traffic.data_frame(traffic.random_ext(), 4 * random_range(0, 128)), name, gap);
  endfunction

  // The 48-byte request of the fixed template and 60- and 64-byte requests of the
  // others, each with a frame 0 to 6 idle cycles behind it. From 4 idle cycles on the
  // request reached its end without a frame behind it before the repair.
  function automatic void past_end_beat();
    int    length;
    int    ext;
    string name;
    for (int gap = 0; gap <= 6; gap++) begin
      if (only_gap >= 0 && gap != only_gap)
        continue;
      for (int order = 0; order < 2; order++) begin
        ext = order == 0 ? EXT_VFT_IFR : EXT_IFR_VFT;
        for (int index = 0; index < END_TEMPLATES; index++) begin
          for (int size = 0; size < 3; size++) begin
            length = size == 0 ? 48 : (size == 1 ? 60 : 64);
            if (index == 0 && size != 0)
              continue;
            if (index != 0 && size == 0)
              continue;
            name = $sformatf("%0d-byte request, template 0x%08x, %0d idle cycles before the next frame", length,
                             end_templates[index], gap);
            send_request(request(ext, length, end_code(index)), name, random_range(4, 8));
            send_behind(gap, {"frame behind a ", name});
          end
        end
      end
    end
  endfunction

  // Requests of 504 and 600 bytes and of random length, with 0, 8 and 16 bytes of
  // extended headers, each alone or with a frame right behind it. The plusargs part,
  // gap and header narrow a run to one case, which shows which of them fails.
  function automatic void past_byte_512();
    int    length;
    int    ext;
    int    index;
    string name;
    for (int round = 0; round < 3 * FAR_TEMPLATES; round++) begin
      for (int header = 0; header < 3; header++) begin
        if (only_header >= 0 && 8 * header != only_header)
          continue;
        index = round % FAR_TEMPLATES;
        ext = header == 0 ? EXT_NONE : (header == 1 ? (random_chance(50) ? EXT_VFT : EXT_IFR) : EXT_VFT_IFR);
        case (round / FAR_TEMPLATES)
          0:       length = 600;
          1:       length = 504;
          default: length = 4 * random_range(16, 528);
        endcase
        name = $sformatf("%0d-byte request with %0d header bytes, template 0x%08x", length, ext_length(ext),
                         far_templates[index]);
        send_request(request(ext, length, far_code(index)), name, random_range(0, 3));
        if (random_chance(50))
          send_behind(0, {"frame behind a ", name});
      end
    end
  endfunction

  // waits

  task automatic wait_steps(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_drain();
    longint start;
    start = cycle;
    while (!bench_failed && (traffic.queue.size() != 0 || current != null || flight.size() != 0 ||
                             collecting != null)) begin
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
    init_done = 1'b1;
  endtask

  // main

  initial begin
    period_ns = 7.272727;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    part = "both";
    void'($value$plusargs("part=%s", part));
    only_gap = -1;
    void'($value$plusargs("gap=%d", only_gap));
    only_header = -1;
    void'($value$plusargs("header=%d", only_header));
    bench_failed = 1'b0;
    model = new();
    traffic = new();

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
    requests = 0;
    requests_payload = 0;

    // watchdog
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * period_ns);
        fail("watchdog: the run did not finish in time");
      end
    join_none

    $display("note: seed %0d, period %.6f ns, part %s, gap %0d, header %0d", seed, period_ns, part, only_gap,
             only_header);
    power_up();
    traffic.configure_topology();
    write_templates();
    traffic.read_counters("counters before");
    wait_drain();
    if (part != "far")
      past_end_beat();
    if (part != "end")
      past_byte_512();
    traffic.read_counters("counters after");
    wait_drain();

    // Most requests must be exceptions for their list alone, as the frames were built
    // to be forwarded otherwise.
    if (!bench_failed && requests_payload < requests * 3 / 4)
      fail($sformatf("bench error: only %0d of %0d requests were exceptions for their payload list",
                     requests_payload, requests));
    if (!bench_failed) begin
      $display("note: %0d frames checked, %0d requests sent to the control processor, %0d for their list",
               frames_checked, requests, requests_payload);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
