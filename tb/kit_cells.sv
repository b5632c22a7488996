// Behavioural models of the kit cells used by ifr_engine, for the project's own simulations only
/* verilator lint_off DECLFILENAME */

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_inv_2 (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module sg13g2_nand2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A & B);
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule
