module ifr_aligner
  import ifr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          mt_valid,
  input  entry_t        mt,
  input  logic          ec_valid,
  input  entry_t        ec,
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
endmodule
