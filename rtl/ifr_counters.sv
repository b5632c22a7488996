// Saturating event counters with a write and a read port
module ifr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  increment,
  input  logic        write,
  input  logic [1:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [1:0]  read_address,
  output logic [15:0] read_data
);
  logic [3:0][15:0] count;

  for (genvar index = 0; index < 4; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (write && write_address == 2'(index)) begin
        count[index] <= write_data;
      end else if (increment[index] && count[index] != 16'hFFFF) begin
        count[index] <= count[index] + 16'd1;
      end
    end
  end

  assign read_data = count[read_address];
endmodule
