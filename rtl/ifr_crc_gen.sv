// CRC-32 generation on the egress stream.
// The CG register takes a beat from the aligner together with the contribution of
// the words in front of the CRC word, moved to the top of the beat so that missing
// words act as leading zeros. As the beat leaves for the egress the 32-bit state is
// advanced by the matrix of its word count, and on the end beat the inverted new
// state is written into the CRC word.
module ifr_crc_gen
  import ifr_pkg::*;
  import ifr_crc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  test_enable,

  input  logic  in_valid,
  input  beat_t in_beat,
  output logic  in_ready,

  output logic  out_valid,
  output beat_t out_beat,
  input  logic  out_ready
);
  localparam logic [4095:0]      DATA_ROWS = crc_data_rows();
  localparam logic [1023:0]      ROWS_1    = crc_state_rows(1);
  localparam logic [1023:0]      ROWS_2    = crc_state_rows(2);
  localparam logic [1023:0]      ROWS_3    = crc_state_rows(3);
  localparam logic [1023:0]      ROWS_4    = crc_state_rows(4);
  localparam logic [31:0]        START_0   = crc_advance('1, 0);
  localparam logic [31:0]        START_1   = crc_advance('1, 1);
  localparam logic [31:0]        START_2   = crc_advance('1, 2);
  localparam logic [31:0]        START_3   = crc_advance('1, 3);
  localparam logic [31:0]        START_4   = crc_advance('1, 4);

  logic [127:0] aligned;
  logic [31:0]  start_term;
  logic [31:0]  contribution;
  logic [4:0]   word_select;

  logic         cg_valid;
  beat_t        cg_beat;
  logic [31:0]  cg_contribution;
  logic [4:0]   cg_select;

  logic         leaving;
  logic [31:0]  state;
  logic [31:0]  state_next;
  logic [31:0]  crc_word;

  // Words before the CRC word, to the top
  always_comb begin
    aligned     = in_beat.data;
    start_term  = START_4;
    word_select = 5'b10000;
    if (in_beat.last) begin
      unique case (in_beat.empty)
        2'd0: begin
          aligned     = {in_beat.data[95:0], 32'd0};
          start_term  = START_3;
          word_select = 5'b01000;
        end
        2'd1: begin
          aligned     = {in_beat.data[63:0], 64'd0};
          start_term  = START_2;
          word_select = 5'b00100;
        end
        2'd2: begin
          aligned     = {in_beat.data[31:0], 96'd0};
          start_term  = START_1;
          word_select = 5'b00010;
        end
        2'd3: begin
          aligned     = '0;
          start_term  = START_0;
          word_select = 5'b00001;
        end
      endcase
    end
  end

  // Beat contribution
  // The all-ones start value is folded in here, and the state is then ignored.
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      contribution[r] = ^(aligned & DATA_ROWS[128*r +: 128]);
    end
    if (in_beat.first) begin
      contribution = contribution ^ start_term;
    end
  end

  // CG register
  assign in_ready = ~cg_valid | out_ready;
  assign leaving  = cg_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_valid <= 1'b0;
    end else if (in_ready) begin
      cg_valid <= in_valid;
    end
  end

  // CG gate
  logic cg_load;
  logic cg_clk;

  assign cg_load = in_ready & in_valid;

  ifr_clock_gate u_cg_gate (
    .clk         (clk),
    .enable      (cg_load),
    .test_enable (test_enable),
    .gclk        (cg_clk)
  );

  always_ff @(posedge cg_clk) begin
    cg_beat         <= in_beat;
    cg_contribution <= contribution;
    cg_select       <= in_beat.first ? 5'b00000 : word_select;
  end

  // State loop
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      state_next[r] = cg_contribution[r]
                    ^ (cg_select[0] & state[r])
                    ^ (cg_select[1] & ^(state & ROWS_1[32*r +: 32]))
                    ^ (cg_select[2] & ^(state & ROWS_2[32*r +: 32]))
                    ^ (cg_select[3] & ^(state & ROWS_3[32*r +: 32]))
                    ^ (cg_select[4] & ^(state & ROWS_4[32*r +: 32]));
    end
  end

  // state gate
  logic state_clk;

  ifr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (leaving),
    .test_enable (test_enable),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // CRC insert
  // The CRC word is word 3 - empty of the end beat, its first byte in bits 7:0.
  assign crc_word = ~state_next;

  always_comb begin
    out_beat = cg_beat;
    if (cg_beat.last) begin
      unique case (cg_beat.empty)
        2'd0: out_beat.data[127:96] = crc_word;
        2'd1: out_beat.data[95:64]  = crc_word;
        2'd2: out_beat.data[63:32]  = crc_word;
        2'd3: out_beat.data[31:0]   = crc_word;
      endcase
    end
  end

  assign out_valid = cg_valid;
endmodule
