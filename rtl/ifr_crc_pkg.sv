// CRC-32 matrices shared by the check and the generator
package ifr_crc_pkg;

  // Reflected form, in which state bit 0 meets the next stream bit first
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;

  // One stream bit
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic data_bit);
    logic feedback;
    feedback = state[0] ^ data_bit;
    return (state >> 1) ^ ({32{feedback}} & CRC_POLYNOMIAL);
  endfunction

  // A state advanced over a number of zero words
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input int words);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 32 * words; i++) begin
      result = crc_step(result, 1'b0);
    end
    return result;
  endfunction

  // Matrices are flat so that every tool takes them as parameters. Row r of the
  // state matrix is bits [32r +: 32], and next_state[r] = ^(state & row r).
  function automatic logic [1023:0] crc_state_rows(input int words);
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int c = 0; c < 32; c++) begin
      column = crc_advance(32'd1 << c, words);
      for (int r = 0; r < 32; r++) begin
        rows[32 * r + c] = column[r];
      end
    end
    return rows;
  endfunction

  // Contribution of the 128 bits of one beat from a zero state, row r in bits
  // [128r +: 128]. Bit 127 is the last one in, so its column is the polynomial
  // itself and every earlier bit's column is one more zero step.
  function automatic logic [4095:0] crc_data_rows();
    logic [4095:0] rows;
    logic [31:0]   column;
    rows = '0;
    column = CRC_POLYNOMIAL;
    for (int i = 127; i >= 0; i--) begin
      for (int r = 0; r < 32; r++) begin
        rows[128 * r + i] = column[r];
      end
      column = crc_step(column, 1'b0);
    end
    return rows;
  endfunction

endpackage
