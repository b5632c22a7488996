// Rodrigues-IFR inter-fabric routing engine, top level
module ifr_engine #(
  parameter int VF_CONTEXTS = 16
) (
  input  logic         pll_clk,
  input  logic         pll_div2_clk,
  input  logic         scan_clk,
  input  logic         rate_sel,
  input  logic         rst_n,

  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [1:0]   in_empty,
  input  logic [3:0]   in_sof,
  input  logic [2:0]   in_eof,
  input  logic [1:0]   in_port,
  input  logic         in_cp,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [1:0]   out_empty,
  output logic [3:0]   out_sof,
  output logic [2:0]   out_eof,
  output logic [1:0]   out_port,
  output logic         out_cp
);
  import ifr_pkg::*;

  // Scan chains and the flops' shift enable are connected by the flow, so
  // scan_in stays open here and scan_en reaches only the clock gates.
  assign scan_out = '0;

  // clocks and reset
  logic clk;
  logic rst_n_engine;

  ifr_clocking u_clocking (
    .pll_clk      (pll_clk),
    .pll_div2_clk (pll_div2_clk),
    .scan_clk     (scan_clk),
    .rate_sel     (rate_sel),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .clk          (clk),
    .rst_n_engine (rst_n_engine)
  );

  // ingress
  beat_t  in_beat;
  logic   init_done;
  logic   next_valid;
  entry_t next;
  logic   next_take;

  assign in_beat.data  = in_data;
  assign in_beat.first = in_start;
  assign in_beat.last  = in_end;
  assign in_beat.empty = in_empty;
  assign in_beat.sof   = in_sof;
  assign in_beat.eof   = in_eof;
  assign in_beat.port  = in_port;
  assign in_beat.cp    = in_cp;

  ifr_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .test_enable (scan_en),
    .enable      (init_done),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_beat     (in_beat),
    .next_valid  (next_valid),
    .next        (next),
    .next_take   (next_take)
  );

  // input CRC check
  logic crc_result_valid;
  logic crc_result_bad;
  logic crc_queue_valid;
  logic crc_queue_bad;
  logic crc_queue_pop;

  ifr_crc_check u_crc_check (
    .clk          (clk),
    .rst_n        (rst_n_engine),
    .test_enable  (scan_en),
    .beat_offered (next_valid && !next.slot),
    .beat_valid   (next_take && !next.slot),
    .beat         (next.beat),
    .result_valid (crc_result_valid),
    .result_bad   (crc_result_bad),
    .queue_valid  (crc_queue_valid),
    .queue_bad    (crc_queue_bad),
    .queue_pop    (crc_queue_pop)
  );

  // beat positions PA to MT
  logic       hold_pa;
  logic [2:0] next_index;
  logic       pa_valid;
  entry_t     pa;
  logic [2:0] pa_index;
  logic       end_taken;
  logic       ec_valid;
  entry_t     ec;
  logic       mt_valid;
  entry_t     mt;
  logic       mt_consume;

  ifr_pipe u_pipe (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .test_enable (scan_en),
    .next_valid  (next_valid),
    .next        (next),
    .next_take   (next_take),
    .next_index  (next_index),
    .hold_pa     (hold_pa),
    .pa_valid    (pa_valid),
    .pa          (pa),
    .pa_index    (pa_index),
    .end_taken   (end_taken),
    .ec_valid    (ec_valid),
    .ec          (ec),
    .mt_valid    (mt_valid),
    .mt          (mt),
    .mt_consume  (mt_consume)
  );

  // parse window
  logic [3:0][11:0] port_vf;
  logic             commit_busy;
  logic             hold_parse;
  logic             accept;
  logic             header_select;
  logic             header_request;
  logic [11:0]      header_vf;
  logic [23:0]      header_sid;
  logic [23:0]      header_did;
  logic             frame_accepted;
  logic             frame_config;
  logic             frame_exception;
  logic             frame_candidate;
  logic             frame_name_server;
  logic [1:0]       frame_old_ext;
  logic [7:0]       frame_hop;
  logic [2:0]       frame_priority;
  logic [11:0]      frame_ingress_vf;

  ifr_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n_engine),
    .test_enable       (scan_en),
    .next_valid        (next_valid),
    .next              (next),
    .next_take         (next_take),
    .pa_valid          (pa_valid),
    .pa                (pa),
    .port_vf           (port_vf),
    .commit_busy       (commit_busy),
    .hold_pa           (hold_parse),
    .accept            (accept),
    .header_select     (header_select),
    .header_request    (header_request),
    .header_vf         (header_vf),
    .header_sid        (header_sid),
    .header_did        (header_did),
    .frame_accepted    (frame_accepted),
    .frame_config      (frame_config),
    .frame_exception   (frame_exception),
    .frame_candidate   (frame_candidate),
    .frame_name_server (frame_name_server),
    .frame_old_ext     (frame_old_ext),
    .frame_hop         (frame_hop),
    .frame_priority    (frame_priority),
    .frame_ingress_vf  (frame_ingress_vf)
  );

  // table port results
  logic            res_valid;
  lookup_kind_t    res_kind;
  logic [2:0]      res_tag;
  header_result_t  res_header;
  payload_result_t res_payload;
  logic [63:0]     res_data;
  logic            res_uncorrectable;

  // payload rewrite
  logic                        hold_rewrite;
  logic [7:0]                  action_index;
  logic [1:0]                  action;
  logic                        tp_valid;
  logic [7:0]                  tp_index;
  logic [31:0]                 tp_data;
  logic                        wr_valid;
  logic                        listed_request;
  logic [23:0]                 listed_request_id;
  logic [2:0]                  listed_request_tag;
  logic                        outcome_push;
  logic                        outcome_cp;
  logic                        outcome_walked;
  logic [3:0]                  outcome_count;
  listed_id_t [MAX_LISTED-1:0] listed;
  logic [MAX_LISTED-1:0]       listed_fail;
  logic [3:0]                  results_in;
  logic                        rewrite_release;

  ifr_rewrite u_rewrite (
    .clk               (clk),
    .rst_n             (rst_n_engine),
    .test_enable       (scan_en),
    .next_valid        (next_valid),
    .next              (next),
    .next_index        (next_index),
    .pa_valid          (pa_valid),
    .pa                (pa),
    .pa_index          (pa_index),
    .end_taken         (end_taken),
    .accept            (accept),
    .frame_accepted    (frame_accepted),
    .frame_candidate   (frame_candidate),
    .frame_name_server (frame_name_server),
    .frame_old_ext     (frame_old_ext),
    .hold_pa           (hold_rewrite),
    .action_index      (action_index),
    .action            (action),
    .tp_valid          (tp_valid),
    .tp_index          (tp_index),
    .tp_data           (tp_data),
    .commit_busy       (commit_busy),
    .listed_request    (listed_request),
    .listed_id         (listed_request_id),
    .listed_tag        (listed_request_tag),
    .res_valid         (res_valid),
    .res_kind          (res_kind),
    .res_tag           (res_tag),
    .res_header        (res_header),
    .res_payload       (res_payload),
    .outcome_push      (outcome_push),
    .outcome_cp        (outcome_cp),
    .outcome_walked    (outcome_walked),
    .outcome_count     (outcome_count),
    .listed            (listed),
    .listed_fail       (listed_fail),
    .results_in        (results_in),
    .release_queue     (rewrite_release)
  );

  // configuration frames
  logic                          config_request;
  logic [3:0]                    config_table;
  logic [7:0]                    config_address;
  logic                          config_raw;
  logic [1:0]                    config_tag;
  logic [3:0]                    wr_table;
  logic [7:0]                    wr_address;
  logic                          wr_raw;
  logic [63:0]                   wr_data;
  reply_t [MAX_COMMANDS-1:0]     replies;
  logic                          frames_ahead;
  logic                          hold_config;

  ifr_config #(
    .VF_CONTEXTS (VF_CONTEXTS)
  ) u_config (
    .clk               (clk),
    .rst_n             (rst_n_engine),
    .test_enable       (scan_en),
    .next_take         (next_take),
    .pa_valid          (pa_valid),
    .pa                (pa),
    .pa_index          (pa_index),
    .frame_config      (frame_config),
    .frames_ahead      (frames_ahead),
    .hold_pa           (hold_config),
    .crc_valid         (crc_result_valid),
    .crc_bad           (crc_result_bad),
    .commit_busy       (commit_busy),
    .config_request    (config_request),
    .config_table      (config_table),
    .config_address    (config_address),
    .config_raw        (config_raw),
    .config_tag        (config_tag),
    .res_valid         (res_valid),
    .res_kind          (res_kind),
    .res_tag           (res_tag),
    .res_data          (res_data),
    .res_uncorrectable (res_uncorrectable),
    .wr_valid          (wr_valid),
    .wr_table          (wr_table),
    .wr_address        (wr_address),
    .wr_raw            (wr_raw),
    .wr_data           (wr_data),
    .replies           (replies)
  );

  assign hold_pa = hold_parse || hold_rewrite || hold_config;

  // table port requests
  logic         lk_valid;
  logic         lk_config;
  lookup_kind_t lk_kind;
  logic [11:0]  lk_vf;
  logic [23:0]  lk_id;
  logic [23:0]  lk_did;
  logic [3:0]   lk_table;
  logic [7:0]   lk_address;
  logic         lk_raw;
  logic [2:0]   lk_tag;

  ifr_request u_request (
    .header_select  (header_select),
    .header_request (header_request),
    .header_vf      (header_vf),
    .header_sid     (header_sid),
    .header_did     (header_did),
    .listed_request (listed_request),
    .listed_vf      (frame_ingress_vf),
    .listed_id      (listed_request_id),
    .listed_tag     (listed_request_tag),
    .config_request (config_request),
    .config_table   (config_table),
    .config_address (config_address),
    .config_raw     (config_raw),
    .config_tag     (config_tag),
    .lk_valid       (lk_valid),
    .lk_config      (lk_config),
    .lk_kind        (lk_kind),
    .lk_vf          (lk_vf),
    .lk_id          (lk_id),
    .lk_did         (lk_did),
    .lk_table       (lk_table),
    .lk_address     (lk_address),
    .lk_raw         (lk_raw),
    .lk_tag         (lk_tag)
  );

  // frame decision at MT
  logic          mt_release;
  frame_params_t params;
  logic          count_exception;

  ifr_decide u_decide (
    .clk             (clk),
    .rst_n           (rst_n_engine),
    .test_enable     (scan_en),
    .mt_valid        (mt_valid),
    .mt              (mt),
    .mt_consume      (mt_consume),
    .mt_release      (mt_release),
    .params          (params),
    .count_exception (count_exception),
    .frames_ahead    (frames_ahead),
    .accept          (accept),
    .frame_config    (frame_config),
    .frame_exception (frame_exception),
    .frame_candidate (frame_candidate),
    .frame_old_ext   (frame_old_ext),
    .frame_hop       (frame_hop),
    .frame_priority  (frame_priority),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_header      (res_header),
    .outcome_push    (outcome_push),
    .outcome_cp      (outcome_cp),
    .outcome_walked  (outcome_walked),
    .outcome_count   (outcome_count),
    .listed          (listed),
    .listed_fail     (listed_fail),
    .results_in      (results_in),
    .rewrite_release (rewrite_release)
  );

  // tables, contexts and counters
  ifr_lookup #(
    .VF_CONTEXTS (VF_CONTEXTS)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n_engine),
    .test_enable       (scan_en),
    .init_done         (init_done),
    .port_vf           (port_vf),
    .lk_valid          (lk_valid),
    .lk_config         (lk_config),
    .lk_kind           (lk_kind),
    .lk_vf             (lk_vf),
    .lk_id             (lk_id),
    .lk_did            (lk_did),
    .lk_table          (lk_table),
    .lk_address        (lk_address),
    .lk_raw            (lk_raw),
    .lk_tag            (lk_tag),
    .res_valid         (res_valid),
    .res_kind          (res_kind),
    .res_tag           (res_tag),
    .res_header        (res_header),
    .res_payload       (res_payload),
    .res_data          (res_data),
    .res_uncorrectable (res_uncorrectable),
    .tp_valid          (tp_valid),
    .tp_index          (tp_index),
    .tp_data           (tp_data),
    .action_index      (action_index),
    .action            (action),
    .wr_valid          (wr_valid),
    .wr_table          (wr_table),
    .wr_address        (wr_address),
    .wr_raw            (wr_raw),
    .wr_data           (wr_data),
    .count_crc_error   (crc_result_valid && crc_result_bad),
    .count_exception   (count_exception)
  );

  // aligner, CRC generator and egress
  logic  al_valid;
  beat_t al_beat;
  logic  al_ready;
  logic  cg_valid;
  beat_t cg_beat;
  logic  cg_ready;
  beat_t egress_beat;

  ifr_aligner u_aligner (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .test_enable (scan_en),
    .mt_valid    (mt_valid),
    .mt          (mt),
    .ec_valid    (ec_valid),
    .ec          (ec),
    .mt_release  (mt_release),
    .params      (params),
    .replies     (replies),
    .mt_consume  (mt_consume),
    .crc_valid   (crc_queue_valid),
    .crc_bad     (crc_queue_bad),
    .crc_pop     (crc_queue_pop),
    .out_valid   (al_valid),
    .out_beat    (al_beat),
    .out_ready   (al_ready)
  );

  ifr_crc_gen u_crc_gen (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .test_enable (scan_en),
    .in_valid    (al_valid),
    .in_beat     (al_beat),
    .in_ready    (al_ready),
    .out_valid   (cg_valid),
    .out_beat    (cg_beat),
    .out_ready   (cg_ready)
  );

  ifr_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .test_enable (scan_en),
    .push_valid  (cg_valid),
    .push_beat   (cg_beat),
    .push_ready  (cg_ready),
    .out_valid   (out_valid),
    .out_beat    (egress_beat),
    .out_ready   (out_ready)
  );

  assign out_data  = egress_beat.data;
  assign out_start = egress_beat.first;
  assign out_end   = egress_beat.last;
  assign out_empty = egress_beat.empty;
  assign out_sof   = egress_beat.sof;
  assign out_eof   = egress_beat.eof;
  assign out_port  = egress_beat.port;
  assign out_cp    = egress_beat.cp;
endmodule
