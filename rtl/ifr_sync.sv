// Two-stage synchronizer with asynchronous clear
module ifr_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);
  logic meta;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end
endmodule
