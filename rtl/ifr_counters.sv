// Saturating event counters with a write and a read port
module ifr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  increment,
  input  logic        write,
  input  logic [1:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [1:0]  read_address,
  output logic [15:0] read_data
);
  logic [3:0][15:0] count;

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        written;
    logic        gated_clk;
    logic [15:0] stored;

    assign written = write && write_address == 2'(index);

    // counter gate
    ifr_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (written || increment[index]),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (written) begin
        stored <= write_data;
      end else if (increment[index] && stored != 16'hFFFF) begin
        stored <= stored + 16'd1;
      end
    end

    assign count[index] = stored;
  end

  assign read_data = count[read_address];
endmodule
