// Clock path multiplexer cell
module ifr_cell_mux2 (
  input  logic a0,
  input  logic a1,
  input  logic select,
  output logic x
);
  sg13g2_mux2_2 u_cell (
    .X  (x),
    .A0 (a0),
    .A1 (a1),
    .S  (select)
  );
endmodule
