module ifr_crc_gen
  import ifr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  input  logic  in_valid,
  input  beat_t in_beat,
  output logic  in_ready,

  output logic  out_valid,
  output beat_t out_beat,
  input  logic  out_ready
);
endmodule
