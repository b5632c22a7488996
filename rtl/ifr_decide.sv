// Frame decision at MT.
// Frames in flight leave three records in small queues: the parse record when
// the frame is accepted at PA, the header result four cycles later and, for a
// link-service or name-server request, the payload outcome. The first beat waits
// at MT until its records are complete and every listed result is back, and then
// the frame's parameters for the aligner are built and the records are dropped.
module ifr_decide
  import ifr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        mt_valid,
  input  entry_t                      mt,
  input  logic                        mt_consume,
  output logic                        mt_release,
  output frame_params_t               params,
  output logic                        count_exception,
  output logic                        frames_ahead,

  input  logic                        accept,
  input  logic                        frame_config,
  input  logic                        frame_exception,
  input  logic                        frame_candidate,
  input  logic [1:0]                  frame_old_ext,
  input  logic [7:0]                  frame_hop,
  input  logic [2:0]                  frame_priority,

  input  logic                        res_valid,
  input  lookup_kind_t                res_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  header_result_t              res_header,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                        outcome_push,
  input  logic                        outcome_cp,
  input  logic                        outcome_walked,
  input  logic [3:0]                  outcome_count,
  input  listed_id_t [MAX_LISTED-1:0] listed,
  input  logic [MAX_LISTED-1:0]       listed_fail,
  input  logic [3:0]                  results_in,
  output logic                        rewrite_release
);
  typedef struct packed {
    logic       config_frame;
    logic       exception;
    logic       candidate;
    logic [1:0] old_ext;
    logic [7:0] hop;
    logic [2:0] priority_field;
  } parse_record_t;

  typedef struct packed {
    logic            forward;
    logic [23:0]     real_did;
    logic [23:0]     proxy_sid;
    logic [11:0]     dest_vf;
    logic [11:0]     ingress_vf;
    egress_context_t egress;
  } header_record_t;

  typedef struct packed {
    logic       cp;
    logic       walked;
    logic [3:0] count;
  } outcome_record_t;

  logic first_leaves;

  // parse records
  parse_record_t parse_push;
  parse_record_t parse;
  logic          parse_empty;

  assign parse_push.config_frame   = frame_config;
  assign parse_push.exception      = frame_exception;
  assign parse_push.candidate      = frame_candidate;
  assign parse_push.old_ext        = frame_old_ext;
  assign parse_push.hop            = frame_hop;
  assign parse_push.priority_field = frame_priority;

  // Every frame takes at least three positions (beats or its slot), so at most
  // two frames between PA and MT hold records, and two entries are enough.
  ifr_frame_fifo #(
    .WIDTH ($bits(parse_record_t)),
    .DEPTH (2)
  ) u_parse_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (accept),
    .push_data   (parse_push),
    .pop         (first_leaves),
    .empty       (parse_empty),
    .head        (parse)
  );

  assign frames_ahead = !parse_empty;

  // header results
  header_record_t header_push;
  header_record_t header_head;
  header_record_t header;
  logic           header_empty;
  logic           header_return;
  logic           header_ready;

  assign header_push.forward    = res_header.forward;
  assign header_push.real_did   = res_header.real_did;
  assign header_push.proxy_sid  = res_header.proxy_sid;
  assign header_push.dest_vf    = res_header.dest_vf;
  assign header_push.ingress_vf = res_header.ingress_vf;
  assign header_push.egress     = res_header.egress;

  assign header_return = res_valid && res_kind == LK_HEADER;
  assign header_ready  = !header_empty || header_return;

  // With no stall the result arrives in the cycle the first beat reaches MT and is
  // used straight from the table port. It is still pushed, and the pop in the same
  // cycle drops it again, which keeps the late pop off the entry enables.

  ifr_frame_fifo #(
    .WIDTH ($bits(header_record_t)),
    .DEPTH (2)
  ) u_header_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (header_return),
    .push_data   (header_push),
    .pop         (first_leaves && !parse.config_frame),
    .empty       (header_empty),
    .head        (header_head)
  );

  assign header = header_empty ? header_push : header_head;

  // payload outcomes
  outcome_record_t outcome_in;
  outcome_record_t outcome;
  logic            outcome_empty;
  logic            outcome_ready;

  assign outcome_in.cp     = outcome_cp;
  assign outcome_in.walked = outcome_walked;
  assign outcome_in.count  = outcome_count;

  ifr_frame_fifo #(
    .WIDTH ($bits(outcome_record_t)),
    .DEPTH (2)
  ) u_outcome_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (outcome_push),
    .push_data   (outcome_in),
    .pop         (first_leaves && parse.candidate),
    .empty       (outcome_empty),
    .head        (outcome)
  );

  assign outcome_ready = !outcome_empty && (!outcome.walked || results_in == outcome.count);

  // release
  assign mt_release = !parse_empty
                   && (parse.config_frame
                       || (header_ready && (!parse.candidate || outcome_ready)));

  assign first_leaves = mt_valid && mt_consume && !mt.slot && mt.beat.first;

  // A first beat only leaves MT with its parse record queued, so the parse_empty
  // term of mt_release never decides a release. This is checked in simulation,
  // outside reset and while the reset is still unknown at power-up.
  always_ff @(posedge clk) begin
    /* verilator lint_off SYNCASYNCNET */
    parse_record_queued : assert (rst_n !== 1'b1 || !first_leaves || !parse_empty);
    /* verilator lint_on SYNCASYNCNET */
  end

  // treatment
  logic                  rewrite;
  logic [MAX_LISTED-1:0] listed_valid;
  logic                  listed_failed;
  logic                  exception;

  assign rewrite = parse.candidate && outcome.walked && !outcome.cp;

  always_comb begin
    for (int k = 0; k < MAX_LISTED; k++) begin
      listed_valid[k] = listed[k].valid;
    end
  end

  assign listed_failed = (listed_valid & listed_fail) != '0;

  assign exception = parse.exception
                  || !header.forward
                  || (parse.candidate && outcome.cp)
                  || (rewrite && listed_failed);

  // hop count
  logic [7:0] hop_out;
  logic       hop_valid;

  assign hop_out   = parse.hop > 8'd1 ? parse.hop - 8'd1 : header.egress.hop_limit;
  assign hop_valid = hop_out != 8'd0;

  // new extended headers
  logic [7:0][7:0] vft_header;
  logic [7:0][7:0] ifr_header;

  assign vft_header[0] = 8'h50;
  assign vft_header[1] = 8'h00;
  assign vft_header[2] = {parse.priority_field, header.dest_vf[11:7]};
  assign vft_header[3] = {header.dest_vf[6:0], 1'b0};
  assign vft_header[4] = hop_out;
  assign vft_header[5] = 8'h00;
  assign vft_header[6] = 8'h00;
  assign vft_header[7] = 8'h00;

  assign ifr_header[0] = 8'h51;
  assign ifr_header[1] = {2'b00, parse.priority_field, 1'b0, hop_valid, 1'b0};
  assign ifr_header[2] = {4'h0, header.dest_vf[11:8]};
  assign ifr_header[3] = header.dest_vf[7:0];
  assign ifr_header[4] = 8'h00;
  assign ifr_header[5] = header.ingress_vf[11:4];
  assign ifr_header[6] = {header.ingress_vf[3:0], 4'h0};
  assign ifr_header[7] = hop_out;

  always_comb begin
    params.cp           = parse.config_frame || exception;
    params.config_frame = parse.config_frame;
    params.old_ext      = parse.old_ext;
    params.new_ext      = {1'b0, header.egress.tag_vft} + {1'b0, header.egress.tag_ifr};
    params.did          = header.real_did;
    params.sid          = header.proxy_sid;

    if (header.egress.tag_vft) begin
      params.new_header = {header.egress.tag_ifr ? ifr_header : 64'd0, vft_header};
    end else begin
      params.new_header = {64'd0, header.egress.tag_ifr ? ifr_header : 64'd0};
    end

    for (int k = 0; k < MAX_LISTED; k++) begin
      params.listed[k]       = listed[k];
      params.listed[k].valid = listed[k].valid && rewrite;
    end
  end

  assign rewrite_release = first_leaves && parse.candidate && outcome.walked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_exception <= 1'b0;
    end else begin
      count_exception <= first_leaves && !parse.config_frame && exception;
    end
  end
endmodule
