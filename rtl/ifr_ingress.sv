module ifr_ingress
  import ifr_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   enable,

  input  logic   in_valid,
  output logic   in_ready,
  input  beat_t  in_beat,

  output logic   next_valid,
  output entry_t next,
  input  logic   next_take
);
endmodule
