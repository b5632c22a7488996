// Egress skid buffer and port register
module ifr_egress
  import ifr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (out_free & (push | ~skid_empty)) begin
      out_beat <= skid_empty ? push_beat : skid_head;
    end
  end

  // Skid entries
  // The tail only holds while two beats wait, and then no push is accepted.
  always_ff @(posedge clk) begin
    if (skid_empty | skid_pop) begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : push_beat;
    end
    if (skid_count != 2'd2) begin
      skid_tail <= push_beat;
    end
  end
endmodule
