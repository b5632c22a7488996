// CRC-32 check of the ingress frames.
// The contribution of each beat leaving the skid buffer is registered first, with
// the unused words of an end beat masked to zero, and the next cycle folds it into
// the 32-bit state through the fixed one-beat matrix. The masked words advance the
// final state by `empty` zero words, so an end beat compares it with the residue
// advanced by the same count. Results also wait in a small queue in frame order.
module ifr_crc_check
  import ifr_pkg::*;
  import ifr_crc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  test_enable,

  input  logic  beat_offered,
  input  logic  beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t beat,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic  result_valid,
  output logic  result_bad,

  output logic  queue_valid,
  output logic  queue_bad,
  input  logic  queue_pop
);
  localparam logic [4095:0]      DATA_ROWS  = crc_data_rows();
  localparam logic [1023:0]      BEAT_ROWS  = crc_state_rows(4);
  localparam logic [31:0]        START_TERM = crc_advance('1, 4);
  localparam logic [31:0]        RESIDUE_0  = CRC_RESIDUE;
  localparam logic [31:0]        RESIDUE_1  = crc_advance(CRC_RESIDUE, 1);
  localparam logic [31:0]        RESIDUE_2  = crc_advance(CRC_RESIDUE, 2);
  localparam logic [31:0]        RESIDUE_3  = crc_advance(CRC_RESIDUE, 3);

  logic [3:0]   word_valid;
  logic [127:0] masked;
  logic [31:0]  contribution;

  logic         pending_valid;
  logic         pending_last;
  logic         pending_first;
  logic [1:0]   pending_empty;
  logic [31:0]  pending_contribution;

  logic [31:0]  state;
  logic [31:0]  state_next;
  logic [31:0]  residue;
  logic         mismatch;

  logic [3:0]   queue_entry;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;

  // Valid words of the beat
  always_comb begin
    word_valid = 4'b1111;
    if (beat.last) begin
      unique case (beat.empty)
        2'd0: word_valid = 4'b1111;
        2'd1: word_valid = 4'b0111;
        2'd2: word_valid = 4'b0011;
        2'd3: word_valid = 4'b0001;
      endcase
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_mask
    assign masked[32*w +: 32] = beat.data[32*w +: 32] & {32{word_valid[w]}};
  end

  // Beat contribution
  // The all-ones start value is folded in here, and the state is then ignored.
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      contribution[r] = ^(masked & DATA_ROWS[128*r +: 128]);
    end
    if (beat.first) begin
      contribution = contribution ^ START_TERM;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_last  <= 1'b0;
    end else begin
      pending_valid <= beat_valid;
      pending_last  <= beat_valid & beat.last;
    end
  end

  // pending gate
  // beat_valid waits for the pipeline to advance, so the gate opens for any beat
  // that is offered.
  logic pending_clk;

  ifr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (beat_offered),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_contribution <= contribution;
    pending_first        <= beat.first;
    pending_empty        <= beat.empty;
  end

  // State loop
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      state_next[r] = pending_contribution[r] ^ (~pending_first & ^(state & BEAT_ROWS[32*r +: 32]));
    end
  end

  // state gate
  logic state_clk;

  ifr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (test_enable),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // Result at the end beat
  always_comb begin
    unique case (pending_empty)
      2'd0: residue = RESIDUE_0;
      2'd1: residue = RESIDUE_1;
      2'd2: residue = RESIDUE_2;
      2'd3: residue = RESIDUE_3;
    endcase
  end

  assign mismatch = state_next != residue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bad   <= 1'b0;
    end else begin
      result_valid <= pending_last;
      result_bad   <= pending_last & mismatch;
    end
  end

  // Result queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (pending_last) begin
        queue_entry[write_pointer[1:0]] <= mismatch;
        write_pointer                   <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign queue_valid = write_pointer != read_pointer;
  assign queue_bad   = queue_entry[read_pointer[1:0]];
endmodule
