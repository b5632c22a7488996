// Clock path NAND2 cell
module ifr_cell_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);
  sg13g2_nand2_2 u_cell (
    .Y (y),
    .A (a),
    .B (b)
  );
endmodule
