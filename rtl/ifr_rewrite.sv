// Payload rewrite of link-service and name-server requests.
// The command code is taken while its beat is the next beat, and the template
// action flops give its action in the same cycle. A rewrite template is then
// read while the frame waits at PA from its code beat, and the listed words are
// walked in order with one listed-ID lookup a cycle from the parse window. The
// results come back into a queue that belongs to one frame until its first beat
// leaves MT.
module ifr_rewrite
  import ifr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        next_valid,
  input  entry_t                      next,
  input  logic [2:0]                  next_index,
  input  logic                        pa_valid,
  input  entry_t                      pa,
  input  logic [2:0]                  pa_index,
  input  logic                        end_taken,

  input  logic                        accept,
  input  logic                        frame_accepted,
  input  logic                        frame_candidate,
  input  logic                        frame_name_server,
  input  logic [1:0]                  frame_old_ext,

  output logic                        hold_pa,

  output logic [7:0]                  action_index,
  input  logic [1:0]                  action,
  output logic                        tp_valid,
  output logic [7:0]                  tp_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 tp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        commit_busy,

  output logic                        listed_request,
  output logic [23:0]                 listed_id,
  output logic [2:0]                  listed_tag,

  input  logic                        res_valid,
  input  lookup_kind_t                res_kind,
  input  logic [2:0]                  res_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  header_result_t              res_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  payload_result_t             res_payload,

  output logic                        outcome_push,
  output logic                        outcome_cp,
  output logic                        outcome_walked,
  output logic [3:0]                  outcome_count,
  output listed_id_t [MAX_LISTED-1:0] listed,
  output logic [MAX_LISTED-1:0]       listed_fail,
  output logic [3:0]                  results_in,
  input  logic                        release_queue
);
  typedef enum logic [2:0] {
    IDLE,
    CODE,
    TEMPLATE,
    WAIT,
    DECODE,
    WALK
  } state_t;

  state_t state;

  // The code position is loaded at accept and used from flops, so the class
  // compare stays off the code select. In the accept cycle itself only a
  // link-service request without extended headers can have its code in the next
  // beat (beat 1, upper half). A name-server payload can start in the beat before
  // the code (early_payload).
  logic       layout_name_server_q;
  logic [2:0] layout_code_beat;
  logic       layout_upper;
  logic       layout_early;
  logic       layout_name_server;
  logic [2:0] code_beat;
  logic       code_upper;
  logic       early_payload;

  always_comb begin
    case ({frame_name_server, frame_old_ext})
      3'b0_00: begin
        layout_code_beat = 3'd1;
        layout_upper     = 1'b1;
        layout_early     = 1'b0;
      end
      3'b0_01: begin
        layout_code_beat = 3'd2;
        layout_upper     = 1'b0;
        layout_early     = 1'b0;
      end
      3'b1_00: begin
        layout_code_beat = 3'd2;
        layout_upper     = 1'b0;
        layout_early     = 1'b1;
      end
      3'b1_01: begin
        layout_code_beat = 3'd2;
        layout_upper     = 1'b1;
        layout_early     = 1'b0;
      end
      3'b1_10: begin
        layout_code_beat = 3'd3;
        layout_upper     = 1'b0;
        layout_early     = 1'b1;
      end
      default: begin
        layout_code_beat = 3'd2;
        layout_upper     = 1'b1;
        layout_early     = 1'b0;
      end
    endcase
  end

  logic [2:0] code_beat_q;
  logic       code_upper_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layout_name_server_q <= 1'b0;
      code_beat_q          <= 3'd1;
      code_upper_q         <= 1'b1;
      early_payload        <= 1'b0;
    end else if (accept) begin
      layout_name_server_q <= frame_name_server;
      code_beat_q          <= layout_code_beat;
      code_upper_q         <= layout_upper;
      early_payload        <= layout_early;
    end
  end

  assign layout_name_server = frame_accepted && layout_name_server_q;
  assign code_beat          = frame_accepted ? code_beat_q : 3'd1;
  assign code_upper         = frame_accepted ? code_upper_q : 1'b1;

  // command code from the next beat
  logic [15:0][7:0] next_byte;
  logic [7:0]       code_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       code_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             next_in_frame;
  logic             code_here;
  logic             code_missing;
  logic             response;

  assign next_byte     = next.beat.data;
  assign code_high     = code_upper ? next_byte[8] : next_byte[0];
  assign code_low      = code_upper ? next_byte[9] : next_byte[1];
  assign next_in_frame = next_valid && !next.slot && !next.beat.first && !end_taken;

  assign code_here = (state == CODE
                     || (accept && frame_candidate && !frame_name_server && frame_old_ext == 2'd0))
                  && next_in_frame
                  && next_index == code_beat;

  // The code word is the CRC word or lies beyond it in a frame that is too short.
  assign code_missing = next.beat.last
                     && ({1'b0, code_upper, 1'b0} + {1'b0, next.beat.empty}) >= 3'd3;
  assign response     = layout_name_server && code_high[7];

  always_comb begin
    if (layout_name_server) begin
      action_index = {1'b1, code_high[1:0] ^ code_low[6:5], code_low[4:0]};
    end else begin
      action_index = {1'b0, code_high[6:0]};
    end
  end

  // The action is only stored when the code is taken, because the action mux sits
  // behind the code select in the same cycle. It is acted on one cycle later.
  logic       queue_owned;
  logic [7:0] template_index;
  logic [1:0] code_action;
  logic       code_skipped;
  logic       template_rewrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_index <= 8'd0;
      code_action    <= ACTION_CP;
      code_skipped   <= 1'b0;
    end else if (code_here) begin
      template_index <= action_index;
      code_action    <= action;
      code_skipped   <= code_missing || response;
    end
  end

  assign template_rewrite = code_action == ACTION_REWRITE && !code_skipped;

  assign tp_valid = state == TEMPLATE && template_rewrite && !commit_busy && !queue_owned;
  assign tp_index = template_index;

  // template decode
  logic [4:0] offset;
  logic [3:0] stride;
  logic [3:0] count;
  logic [5:0] first_word;
  logic [2:0] count_less_one;
  logic [6:0] span;
  logic [7:0] last_word;
  logic       list_too_long;

  assign offset         = tp_data[28:24];
  assign stride         = tp_data[23:20];
  assign count          = tp_data[19:16];
  assign count_less_one = 3'(count - 4'd1);
  assign first_word     = {3'd0, frame_old_ext, 1'b0} + 6'd6 + {1'b0, offset};
  assign span           = {4'd0, count_less_one} * {3'd0, stride};
  assign last_word      = {2'd0, first_word} + {1'b0, span};

  // A count of 0 is a pass, whatever the offset and stride say. The last word
  // reaches frame word 146, so its sum takes eight bits.
  assign list_too_long = count != 4'd0
                      && (count > 4'd8 || (stride == 4'd0 && count > 4'd1) || last_word > 8'd23);

  // listed-word walk
  logic [4:0] word;
  logic [5:0] next_word;
  logic [3:0] step;
  logic [3:0] remaining;
  logic [2:0] issued;
  logic [2:0] word_beat;
  logic       in_pa;
  logic       in_next;
  logic       in_early;
  logic       beyond_pa;
  logic       beyond_next;
  logic       walk_issue;
  logic       walk_cut;
  logic       walk_done;
  logic       same_beat_next;
  logic [15:0][7:0] pa_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][7:0] window_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_beat   = word[4:2];
  assign in_pa       = state == WALK && pa_valid && !pa.slot && word_beat == pa_index;
  assign in_next     = state == WALK && next_in_frame && word_beat == next_index;
  assign beyond_pa   = pa.beat.last && ({1'b0, word[1:0]} + {1'b0, pa.beat.empty}) >= 3'd3;
  assign beyond_next = next.beat.last && ({1'b0, word[1:0]} + {1'b0, next.beat.empty}) >= 3'd3;

  // The list ends with the control-processor action when a listed word is the CRC
  // word or would lie in a beat after the end beat.
  assign walk_cut   = (in_pa && beyond_pa)
                   || (in_next && beyond_next)
                   || (state == WALK && end_taken && word_beat > pa_index);
  assign walk_issue = (in_pa && !beyond_pa) || (in_next && !beyond_next) || in_early;
  assign walk_done  = walk_cut || (walk_issue && remaining == 4'd1);

  assign same_beat_next = next_word[5:2] == {1'b0, word_beat};

  assign pa_byte     = pa.beat.data;
  assign window_byte = word_beat == pa_index ? pa_byte : next_byte;

  // Payload words 0 and 1 of a name-server frame with an early payload are kept as
  // their beat passes PA, so that beat moves on before the action is known.
  logic [1:0][23:0] early_id;
  logic             early_load;
  logic             early_clk;

  assign early_load = pa_valid && !pa.slot && pa_index == code_beat - 3'd1;

  // early word gate
  ifr_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_load),
    .test_enable (test_enable),
    .gclk        (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_id[0] <= {pa_byte[9], pa_byte[10], pa_byte[11]};
    early_id[1] <= {pa_byte[13], pa_byte[14], pa_byte[15]};
  end

  assign in_early = state == WALK && early_payload && word_beat == code_beat - 3'd1 && !in_pa;

  always_comb begin
    if (in_early) begin
      listed_id = early_id[word[0]];
    end else begin
      case (word[1:0])
        2'd0:    listed_id = {window_byte[1], window_byte[2], window_byte[3]};
        2'd1:    listed_id = {window_byte[5], window_byte[6], window_byte[7]};
        2'd2:    listed_id = {window_byte[9], window_byte[10], window_byte[11]};
        default: listed_id = {window_byte[13], window_byte[14], window_byte[15]};
      endcase
    end
  end

  assign listed_request = walk_issue;
  assign listed_tag     = issued;

  // PA holds from the code beat until the walk has started, then while early
  // words are issued, and then while a listed word in the PA beat is still to be
  // issued. The end beat also stays at PA until the walk is done, because the
  // cut of a list past the end beat reads its index, and a frame right behind
  // it would load PA with its own index.
  logic waiting;
  logic early_hold;
  logic end_hold;

  assign waiting    = (state == TEMPLATE && template_rewrite) || state == WAIT || state == DECODE;
  assign early_hold = state == WALK && pa_valid && !pa.slot
                   && word_beat < pa_index && remaining != 4'd1;
  assign end_hold   = state == WALK && pa_valid && !pa.slot && pa.beat.last && !walk_done;
  assign hold_pa    = (waiting && pa_valid && !pa.slot && pa_index >= code_beat)
                   || early_hold
                   || end_hold
                   || (in_pa && !beyond_pa && remaining != 4'd1 && same_beat_next);

  // frame resolution
  logic       resolve;
  logic       resolve_cp;
  logic       resolve_walked;
  logic [3:0] resolve_count;
  logic       pa_end;

  assign pa_end = pa_valid && !pa.slot && pa.beat.last;

  always_comb begin
    resolve        = 1'b0;
    resolve_cp     = 1'b0;
    resolve_walked = 1'b0;
    resolve_count  = {1'b0, issued};
    if (state == TEMPLATE) begin
      resolve    = !template_rewrite;
      resolve_cp = code_skipped || code_action != ACTION_PASS;
    end else if (state == CODE && pa_end) begin
      resolve    = 1'b1;
      resolve_cp = 1'b1;
    end else if (state == DECODE) begin
      resolve    = count == 4'd0 || list_too_long;
      resolve_cp = list_too_long;
    end else if (state == WALK) begin
      resolve        = walk_done;
      resolve_cp     = walk_cut;
      resolve_walked = 1'b1;
      if (!walk_cut) begin
        resolve_count = {1'b0, issued} + 4'd1;
      end
    end
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      if (code_here) begin
        state <= TEMPLATE;
      end else if (accept) begin
        state <= frame_candidate ? CODE : IDLE;
      end else if (resolve) begin
        state <= IDLE;
      end else begin
        case (state)
          TEMPLATE: begin
            if (tp_valid) begin
              state <= WAIT;
            end
          end
          WAIT: begin
            state <= DECODE;
          end
          DECODE: begin
            state <= WALK;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // walk position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word      <= 5'd0;
      next_word <= 6'd0;
      step      <= 4'd0;
      remaining <= 4'd0;
      issued    <= 3'd0;
    end else if (state == DECODE) begin
      word      <= first_word[4:0];
      next_word <= first_word + {2'd0, stride};
      step      <= stride;
      remaining <= count;
      issued    <= 3'd0;
    end else if (walk_issue) begin
      word      <= next_word[4:0];
      next_word <= next_word + {2'd0, step};
      remaining <= remaining - 4'd1;
      issued    <= issued + 3'd1;
    end
  end

  // The outcome goes straight into the decision queue, a cycle ahead of a flop here.
  assign outcome_push   = resolve;
  assign outcome_cp     = resolve_cp;
  assign outcome_walked = resolve_walked;
  assign outcome_count  = resolve_count;

  // egress fields of the walking frame, from its header result
  logic [11:0] frame_dest_vf;
  logic [7:0]  egress_domain;
  logic [6:0]  egress_area;
  logic        header_return;
  logic        egress_clk;

  assign header_return = res_valid && res_kind == LK_HEADER;

  // egress field gate
  ifr_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (header_return),
    .test_enable (test_enable),
    .gclk        (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    frame_dest_vf <= res_header.dest_vf;
    egress_domain <= res_header.egress.domain;
    egress_area   <= res_header.egress.area;
  end

  // result queue
  logic [MAX_LISTED-1:0] received;
  logic                  payload_return;
  logic                  payload_fail;
  logic [23:0]           payload_id;

  assign payload_return = res_valid && res_kind == LK_PAYLOAD;
  assign payload_fail   = !res_payload.hit
                       || res_payload.uncorrectable
                       || (res_payload.proxy && res_payload.dest_vf != frame_dest_vf);
  assign payload_id     = res_payload.proxy ? res_payload.value
                                            : {egress_domain, egress_area, res_payload.value[8:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_owned <= 1'b0;
      received    <= '0;
      results_in  <= 4'd0;
    end else begin
      if (release_queue) begin
        queue_owned <= 1'b0;
      end else if (state == DECODE && !resolve) begin
        queue_owned <= 1'b1;
      end

      if (release_queue) begin
        received   <= '0;
        results_in <= 4'd0;
      end else if (payload_return) begin
        received[res_tag] <= 1'b1;
        results_in        <= results_in + 4'd1;
      end
    end
  end

  logic [MAX_LISTED-1:0][4:0]  listed_body_word;
  logic [MAX_LISTED-1:0][23:0] listed_new_id;
  logic                        word_clk;
  logic                        result_clk;

  // listed word gate
  // Words are only issued in WALK, and walk_issue stays the load condition
  // behind the gate.
  ifr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (state == WALK),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  // listed result gate
  ifr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (payload_return),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < MAX_LISTED; k++) begin
      if (walk_issue && issued == 3'(k)) begin
        listed_body_word[k] <= word - {2'd0, frame_old_ext, 1'b0};
      end
    end
  end

  always_ff @(posedge result_clk) begin
    for (int k = 0; k < MAX_LISTED; k++) begin
      if (payload_return && res_tag == 3'(k)) begin
        listed_new_id[k] <= payload_id;
        listed_fail[k]   <= payload_fail;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < MAX_LISTED; k++) begin
      listed[k].valid     = received[k];
      listed[k].body_word = listed_body_word[k];
      listed[k].id        = listed_new_id[k];
    end
  end
endmodule
