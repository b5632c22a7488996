// Header rebuild, ID replacement and EOF marking in front of the CRC generator.
// Egress beat j is built while ingress beat j sits in MT, from 8-byte halves of the
// new header, MT, EC (a shrinking frame) or the previous MT beat (a growing frame),
// chosen by the shift O - N. D_ID, S_ID and the listed IDs are then written by
// egress word, and a grown frame sends its extra beat in place of the slot behind it.
module ifr_aligner
  import ifr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          mt_valid,
  input  entry_t        mt,
  input  logic          ec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t        ec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          mt_release,
  input  frame_params_t params,
  input  reply_t [MAX_COMMANDS-1:0] replies,
  output logic          mt_consume,

  input  logic          crc_valid,
  input  logic          crc_bad,
  output logic          crc_pop,

  output logic          out_valid,
  output beat_t         out_beat,
  input  logic          out_ready
);
  // Shift O - N in halves, one-hot
  localparam int SHIFT_MINUS_2 = 0;
  localparam int SHIFT_MINUS_1 = 1;
  localparam int SHIFT_ZERO    = 2;
  localparam int SHIFT_PLUS_1  = 3;
  localparam int SHIFT_PLUS_2  = 4;

  // Frame state
  logic                         frame_pass;
  logic                         frame_config;
  logic                         frame_cp;
  logic [4:0]                   frame_shift;
  logic [1:0]                   frame_new_ext;
  logic [23:0]                  frame_did;
  logic [23:0]                  frame_sid;
  logic [3:0]                   frame_sof;
  logic [1:0]                   frame_port;
  logic [MAX_LISTED-1:0]        listed_valid;
  logic [MAX_LISTED-1:0][5:0]   listed_word;
  logic [MAX_LISTED-1:0][23:0]  listed_id;
  logic [3:0]                   beat_index;
  logic                         ended;
  logic                         extra_pending;
  logic [127:0]                 residue_data;
  logic [1:0]                   residue_empty;
  logic [2:0]                   residue_eof;

  // Current position
  logic        mt_beat;
  logic        mt_slot;
  logic        mt_first;
  logic        mt_end;
  logic        params_pass;
  logic [4:0]  params_shift;
  logic        pass_now;
  logic [4:0]  shift_now;
  logic [1:0]  new_ext_now;
  logic        shrink;
  logic        ec_needed;
  logic        early_last;
  logic        extra_needed;
  logic        emit_last;
  logic        emit;
  logic        silent;
  logic        al_free;
  logic        ready;

  // Beat building
  logic [5:0]   low_select;
  logic [5:0]   high_select;
  logic [63:0]  low_half;
  logic [63:0]  high_half;
  logic [127:0] shifted;
  logic [3:0]   id_beat;
  logic [23:0]  did_now;
  logic [23:0]  sid_now;
  logic [3:0]   id_hit;
  logic [3:0][23:0] id_value;
  logic [127:0] replaced;
  logic [127:0] merged;
  logic [1:0]   end_empty;
  logic [2:0]   end_eof;
  logic [2:0]   eof_marked;
  beat_t        built;

  reply_t       reply;
  logic         reply_beat;
  logic         skipped_beat;

  // Shift of a frame
  always_comb begin
    params_pass  = params.cp | params.config_frame;
    params_shift = 5'b00100;
    if (!params_pass) begin
      unique case ({params.old_ext, params.new_ext})
        4'b00_01: params_shift = 5'b00010;
        4'b00_10: params_shift = 5'b00001;
        4'b01_00: params_shift = 5'b01000;
        4'b01_10: params_shift = 5'b00010;
        4'b10_00: params_shift = 5'b10000;
        4'b10_01: params_shift = 5'b01000;
        default:  params_shift = 5'b00100;
      endcase
    end
  end

  // Position at MT
  // The first beat brings its frame's parameters in the same cycle, later beats
  // use the copy taken with the first beat.
  assign mt_beat      = mt_valid & ~mt.slot;
  assign mt_slot      = mt_valid & mt.slot;
  assign mt_first     = mt_beat & mt.beat.first;
  assign mt_end       = mt.beat.last;
  assign pass_now     = mt_first ? params_pass : frame_pass;
  assign shift_now    = mt_first ? params_shift : frame_shift;
  assign new_ext_now  = mt_first ? (params_pass ? 2'd0 : params.new_ext) : frame_new_ext;

  assign shrink       = shift_now[SHIFT_PLUS_1] | shift_now[SHIFT_PLUS_2];
  assign ec_needed    = shrink & ~mt_end;
  assign early_last   = ec_needed & ec.beat.last & (shift_now[SHIFT_PLUS_2] | ec.beat.empty[1]);
  assign extra_needed = mt_end & (shift_now[SHIFT_MINUS_2] | (shift_now[SHIFT_MINUS_1] & ~mt.beat.empty[1]));

  // Taking MT
  // A shrinking frame has sent its last beat while its end beat was in EC, and a
  // slot without an extra beat to carry, so both go with no output.
  assign al_free   = ~out_valid | out_ready;
  assign silent    = mt_slot ? ~extra_pending : ended;
  assign emit_last = mt_slot | early_last | (mt_end & ~extra_needed);

  always_comb begin
    ready = al_free & (~emit_last | crc_valid);
    if (mt_beat) begin
      ready = ready & (~mt_first | mt_release) & (~ec_needed | ec_valid);
    end
    mt_consume = mt_valid & (silent | ready);
  end

  assign emit    = mt_consume & ~silent;
  assign crc_pop = emit & emit_last;

  // Half selection
  // EC holds ingress beat j + 1 and the residue beat j - 1.
  always_comb begin
    low_select  = '0;
    high_select = '0;
    if (mt_first & (new_ext_now != 2'd0)) begin
      low_select[0] = 1'b1;
    end else begin
      low_select[1] = shift_now[SHIFT_ZERO];
      low_select[2] = shift_now[SHIFT_PLUS_1];
      low_select[3] = shift_now[SHIFT_PLUS_2];
      low_select[4] = shift_now[SHIFT_MINUS_1];
      low_select[5] = shift_now[SHIFT_MINUS_2];
    end
    if (mt_first & (new_ext_now == 2'd2)) begin
      high_select[0] = 1'b1;
    end else begin
      high_select[1] = shift_now[SHIFT_ZERO];
      high_select[2] = shift_now[SHIFT_PLUS_1];
      high_select[3] = shift_now[SHIFT_PLUS_2];
      high_select[4] = shift_now[SHIFT_MINUS_1];
      high_select[5] = shift_now[SHIFT_MINUS_2];
    end
  end

  assign low_half  = ({64{low_select[0]}}  & params.new_header[63:0])
                   | ({64{low_select[1]}}  & mt.beat.data[63:0])
                   | ({64{low_select[2]}}  & mt.beat.data[127:64])
                   | ({64{low_select[3]}}  & ec.beat.data[63:0])
                   | ({64{low_select[4]}}  & residue_data[127:64])
                   | ({64{low_select[5]}}  & residue_data[63:0]);

  assign high_half = ({64{high_select[0]}} & params.new_header[127:64])
                   | ({64{high_select[1]}} & mt.beat.data[127:64])
                   | ({64{high_select[2]}} & ec.beat.data[63:0])
                   | ({64{high_select[3]}} & ec.beat.data[127:64])
                   | ({64{high_select[4]}} & mt.beat.data[63:0])
                   | ({64{high_select[5]}} & residue_data[127:64]);

  assign shifted = {high_half, low_half};

  // ID replacement
  // Egress word 4j + i holds body word 4j + i - 2N. D_ID and S_ID are body words
  // 0 and 1, and listed IDs are payload words (body word 6 on), which never fall
  // in egress beat 0, so only the copies taken with the first beat are compared.
  assign id_beat = mt_first ? 4'd0 : beat_index;
  assign did_now = mt_first ? params.did : frame_did;
  assign sid_now = mt_first ? params.sid : frame_sid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0] word;
      logic       did_hit;
      logic       sid_hit;
      word     = {id_beat, i[1:0]};
      did_hit  = ~pass_now & (word == {3'd0, new_ext_now, 1'b0});
      sid_hit  = ~pass_now & (word == {3'd0, new_ext_now, 1'b1});
      id_hit[i]   = did_hit | sid_hit;
      id_value[i] = ({24{did_hit}} & did_now) | ({24{sid_hit}} & sid_now);
      for (int e = 0; e < MAX_LISTED; e++) begin
        logic listed_hit;
        listed_hit  = ~mt_first & ~frame_pass & listed_valid[e] & (listed_word[e] == word);
        id_hit[i]   = id_hit[i] | listed_hit;
        id_value[i] = id_value[i] | ({24{listed_hit}} & listed_id[e]);
      end
    end
  end

  // The ID is bytes 1 to 3 of its big-endian word.
  for (genvar i = 0; i < 4; i++) begin : g_replace
    assign replaced[32*i +: 8]    = shifted[32*i +: 8];
    assign replaced[32*i+8 +: 24] = id_hit[i] ? {id_value[i][7:0], id_value[i][15:8], id_value[i][23:16]}
                                              : shifted[32*i+8 +: 24];
  end

  // Configuration reply merge
  // Command beats are ingress beats 2 to 5 before the end beat, later ones are
  // skipped. Read data goes to words 1 and 2, big-endian.
  assign reply_beat   = mt_beat & frame_config & ~mt_first & ~mt_end & (beat_index >= 4'd2) & (beat_index <= 4'd5);
  assign skipped_beat = mt_beat & frame_config & ~mt_first & ~mt_end & (beat_index >= 4'd6);
  assign reply        = replies[beat_index[1:0] - 2'd2];

  always_comb begin
    merged = replaced;
    if (reply_beat) begin
      merged[15:8] = reply.status;
      if (reply.has_data) begin
        merged[95:32] = {reply.data[7:0],   reply.data[15:8],  reply.data[23:16], reply.data[31:24],
                         reply.data[39:32], reply.data[47:40], reply.data[55:48], reply.data[63:56]};
      end
    end
    if (skipped_beat) begin
      merged[15:8] = STATUS_SKIPPED;
    end
  end

  // End of the egress frame
  // The ingress end beat sits in EC for an early end, in MT, or in the residue
  // for an extra beat. W_out = W_in - 2(O - N) words, so only an odd shift moves
  // the empty count, by two.
  always_comb begin
    if (mt_slot) begin
      end_empty = residue_empty;
      end_eof   = residue_eof;
    end else if (ec_needed) begin
      end_empty = ec.beat.empty;
      end_eof   = ec.beat.eof;
    end else begin
      end_empty = mt.beat.empty;
      end_eof   = mt.beat.eof;
    end
    end_empty[1] = end_empty[1] ^ shift_now[SHIFT_MINUS_1] ^ shift_now[SHIFT_PLUS_1];
  end

  always_comb begin
    eof_marked = end_eof;
    if (crc_bad) begin
      unique case (end_eof)
        EOF_N:   eof_marked = EOF_NI;
        EOF_T:   eof_marked = EOF_NI;
        EOF_DT:  eof_marked = EOF_DTI;
        EOF_RT:  eof_marked = EOF_RTI;
        default: eof_marked = end_eof;
      endcase
    end
  end

  always_comb begin
    built.data  = merged;
    built.first = mt_first;
    built.last  = emit_last;
    built.empty = end_empty;
    built.sof   = mt_first ? mt.beat.sof : frame_sof;
    built.eof   = eof_marked;
    built.port  = mt_first ? mt.beat.port : frame_port;
    built.cp    = mt_first ? params.cp : frame_cp;
  end

  // AL register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (al_free) begin
      out_valid <= emit;
    end
  end

  // AL gate
  // A beat can only be emitted with MT valid, so the register holds otherwise.
  logic al_load;
  logic al_clk;

  assign al_load = al_free & mt_valid;

  ifr_clock_gate u_al_gate (
    .clk         (clk),
    .enable      (al_load),
    .test_enable (test_enable),
    .gclk        (al_clk)
  );

  always_ff @(posedge al_clk) begin
    out_beat <= built;
  end

  // Frame control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended         <= 1'b0;
      extra_pending <= 1'b0;
      beat_index    <= 4'd0;
    end else if (mt_consume) begin
      if (mt_slot) begin
        extra_pending <= 1'b0;
      end else begin
        ended         <= ~ended & early_last;
        extra_pending <= ~ended & extra_needed;
        if (mt_first) begin
          beat_index <= 4'd1;
        end else if (beat_index != 4'd15) begin
          beat_index <= beat_index + 4'd1;
        end
      end
    end
  end

  // Frame parameters
  // They load while a first beat waits at MT, so the last load is the one in the
  // cycle it is taken. The previous frame, slot included, has left by then.
  logic frame_clk;

  ifr_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (mt_first),
    .test_enable (test_enable),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_pass    <= params_pass;
    frame_config  <= params.config_frame;
    frame_cp      <= params.cp;
    frame_shift   <= params_shift;
    frame_new_ext <= new_ext_now;
    frame_did     <= params.did;
    frame_sid     <= params.sid;
    frame_sof     <= mt.beat.sof;
    frame_port    <= mt.beat.port;
  end

  // Listed IDs, by egress word
  for (genvar e = 0; e < MAX_LISTED; e++) begin : g_listed
    always_ff @(posedge frame_clk) begin
      listed_valid[e] <= params.listed[e].valid;
      listed_word[e]  <= {1'b0, params.listed[e].body_word} + {3'd0, new_ext_now, 1'b0};
      listed_id[e]    <= params.listed[e].id;
    end
  end

  // Residue of the last beat taken
  // The gate opens for a beat in MT, and mt_consume, which is late, stays the
  // load condition.
  logic residue_clk;

  ifr_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (mt_beat),
    .test_enable (test_enable),
    .gclk        (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    if (mt_consume & mt_beat) begin
      residue_data  <= mt.beat.data;
      residue_empty <= mt.beat.empty;
      residue_eof   <= mt.beat.eof;
    end
  end
endmodule
