module ifr_crc_check
  import ifr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  input  logic  beat_valid,
  input  beat_t beat,

  output logic  result_valid,
  output logic  result_bad,

  output logic  queue_valid,
  output logic  queue_bad,
  input  logic  queue_pop
);
endmodule
