// SEC-DED encoder, stored word {p, c5..c0, data}
module ifr_secded_encode #(
  parameter int DATA_WIDTH = 57
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [DATA_WIDTH+6:0] code
);
  localparam int CHECK_WIDTH = 6;
  localparam int POSITIONS = DATA_WIDTH + CHECK_WIDTH;

  // data spread over the Hamming positions
  logic [POSITIONS:1] placed;

  for (genvar position = 1; position <= POSITIONS; position++) begin : g_place
    if ((position & (position - 1)) == 0) begin : g_check_position
      assign placed[position] = 1'b0;
    end else begin : g_data_position
      assign placed[position] = data[position - $clog2(position + 1) - 1];
    end
  end

  // check bits
  logic [CHECK_WIDTH-1:0] check;

  for (genvar bit_index = 0; bit_index < CHECK_WIDTH; bit_index++) begin : g_check
    logic [POSITIONS:1] covered;

    for (genvar position = 1; position <= POSITIONS; position++) begin : g_cover
      if (((position >> bit_index) & 1) == 1) begin : g_in
        assign covered[position] = placed[position];
      end else begin : g_out
        assign covered[position] = 1'b0;
      end
    end

    assign check[bit_index] = ^covered;
  end

  assign code[DATA_WIDTH-1:0] = data;
  assign code[DATA_WIDTH+CHECK_WIDTH-1:DATA_WIDTH] = check;
  assign code[DATA_WIDTH+CHECK_WIDTH] = ^{check, data};
endmodule
