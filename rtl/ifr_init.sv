// Zero fill of every SRAM address after reset
module ifr_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] address,
  output logic       done
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      done <= 1'b0;
    end else if (!done) begin
      address <= address + 8'd1;
      done <= address == 8'hFF;
    end
  end
endmodule
