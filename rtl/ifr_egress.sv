// Egress skid buffer and port register
module ifr_egress
  import ifr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  test_enable,

  input  logic  push_valid,
  input  beat_t push_beat,
  output logic  push_ready,

  output logic  out_valid,
  output beat_t out_beat,
  input  logic  out_ready
);
  logic       push;
  logic       out_free;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  beat_t      skid_head;
  beat_t      skid_tail;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;

  assign push       = push_valid & push_ready;
  assign out_free   = ~out_valid | out_ready;
  assign skid_empty = skid_count == 2'd0;
  assign skid_pop   = out_free & ~skid_empty;
  assign skid_push  = push & ~(out_free & skid_empty);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Control
  // push_ready stays high while at most one beat waits, so a push that meets a
  // stalled OUT always finds a free entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      push_ready <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      push_ready <= skid_count_next != 2'd2;
      if (out_free) begin
        out_valid <= push | ~skid_empty;
      end
    end
  end

  // OUT register, bypassing an empty skid buffer
  // It is reset and loads only real beats, so the port fields are never unknown.
  logic out_load;
  logic out_clk;

  assign out_load = out_free & (push | ~skid_empty);

  ifr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else begin
      out_beat <= skid_empty ? push_beat : skid_head;
    end
  end

  // Skid entries
  // A used value only reaches the head from a push or from the tail of a full
  // buffer. The tail loads only with a push, which is never accepted while two
  // beats wait.
  logic skid_head_clk;
  logic skid_tail_clk;

  ifr_clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (push | (skid_count == 2'd2)),
    .test_enable (test_enable),
    .gclk        (skid_head_clk)
  );

  ifr_clock_gate u_skid_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gclk        (skid_tail_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    if (skid_empty | skid_pop) begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : push_beat;
    end
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= push_beat;
  end
endmodule
