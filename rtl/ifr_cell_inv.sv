// Clock path inverter cell
module ifr_cell_inv (
  input  logic a,
  output logic y
);
  sg13g2_inv_2 u_cell (
    .Y (y),
    .A (a)
  );
endmodule
