module ifr_egress
  import ifr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  input  logic  push_valid,
  input  beat_t push_beat,
  output logic  push_ready,

  output logic  out_valid,
  output beat_t out_beat,
  input  logic  out_ready
);
endmodule
