// Ingress port register, skid buffer and slot insertion.
// IN takes a beat at its handshake and passes it on the next cycle either straight
// to PA or into a two-entry skid buffer, so in_ready is a register that only rises
// when the skid buffer and IN together hold at most one entry. After the end beat of
// a frame with fewer than two extended headers IN takes a slot instead of a beat,
// and after reset beats are dropped until the next start beat.
module ifr_ingress
  import ifr_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   test_enable,
  input  logic   enable,

  input  logic   in_valid,
  output logic   in_ready,
  input  beat_t  in_beat,

  output logic   next_valid,
  output entry_t next,
  input  logic   next_take
);
  logic         in_full;
  logic         in_slot;
  beat_t        in_data;
  entry_t       in_entry;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  entry_t       skid_head;
  entry_t       skid_tail;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;

  logic         room;
  logic         room_next;
  logic         handshake;
  logic         keep_beat;
  logic         slot_insert;
  logic         in_full_next;
  logic         slot_pending;
  logic         slot_pending_next;
  logic         discard;
  logic         frame_growable;
  logic         two_headers;
  logic         growable;

  // Extended headers of a start beat
  assign two_headers = (in_beat.data[7:1] == 7'b0101000) & (in_beat.data[71:65] == 7'b0101000);
  assign growable    = in_beat.first ? ~two_headers : frame_growable;

  // Port handshake
  assign handshake   = in_valid & in_ready;
  assign keep_beat   = handshake & (~discard | in_beat.first);
  assign slot_insert = slot_pending & room;
  assign in_full_next = keep_beat | slot_insert;

  assign slot_pending_next = (slot_pending & ~room) | (keep_beat & in_beat.last & growable);

  // Skid buffer
  assign skid_empty = skid_count == 2'd0;
  assign skid_pop   = next_take & ~skid_empty;
  assign skid_push  = in_full & ~(next_take & skid_empty);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // A new entry in IN must always find a place next cycle, even if PA holds.
  assign room_next = ({1'b0, skid_count_next} + {2'b00, in_full_next}) <= 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_full        <= 1'b0;
      in_slot        <= 1'b0;
      skid_count     <= 2'd0;
      room           <= 1'b0;
      in_ready       <= 1'b0;
      slot_pending   <= 1'b0;
      discard        <= 1'b1;
      frame_growable <= 1'b0;
    end else begin
      in_full      <= in_full_next;
      in_slot      <= slot_insert;
      skid_count   <= skid_count_next;
      room         <= room_next;
      in_ready     <= enable & room_next & ~slot_pending_next;
      slot_pending <= slot_pending_next;
      if (handshake & in_beat.first) begin
        discard <= 1'b0;
      end
      if (keep_beat & in_beat.first) begin
        frame_growable <= ~two_headers;
      end
    end
  end

  // IN register
  // The beat fields load only with a kept beat. A slot's beat fields are don't
  // care, and a dropped beat is never used.
  logic in_clk;

  ifr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (keep_beat),
    .test_enable (test_enable),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= in_beat;
  end

  assign in_entry.beat = in_data;
  assign in_entry.slot = in_slot;

  // Skid entries
  // A used value only reaches the head from a full IN or from the tail of a full
  // buffer, and the tail only from a full IN. The tail holds while two entries
  // wait, and then IN is always empty.
  logic skid_head_clk;
  logic skid_tail_clk;

  ifr_clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (in_full | (skid_count == 2'd2)),
    .test_enable (test_enable),
    .gclk        (skid_head_clk)
  );

  ifr_clock_gate u_skid_tail_gate (
    .clk         (clk),
    .enable      (in_full),
    .test_enable (test_enable),
    .gclk        (skid_tail_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    if (skid_empty | skid_pop) begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : in_entry;
    end
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= in_entry;
  end

  // The tail's gate opens with a full IN alone, so IN must be empty while two
  // entries wait.
  always_ff @(posedge clk) begin
    /* verilator lint_off SYNCASYNCNET */
    tail_never_full : assert (rst_n !== 1'b1 || !(in_full && skid_count == 2'd2));
    /* verilator lint_on SYNCASYNCNET */
  end

  // Next beat for PA
  assign next_valid = in_full | ~skid_empty;
  assign next       = skid_empty ? in_entry : skid_head;
endmodule
