// Beat positions PA, RD, CP, EC and MT beside the lookup pipeline.
// Each position holds one entry (a beat or a slot) and moves on when the position
// ahead is empty or moves in the same cycle. PA moves only without hold_pa and MT
// only with the aligner's mt_consume, so a stall closes up empty positions and
// never drops or reorders an entry. PA also keeps the frame beat index of the last
// beat it took, which the parse window needs.
module ifr_pipe
  import ifr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       next_valid,
  input  entry_t     next,
  output logic       next_take,
  output logic [2:0] next_index,

  input  logic       hold_pa,
  output logic       pa_valid,
  output entry_t     pa,
  output logic [2:0] pa_index,
  output logic       end_taken,

  output logic       ec_valid,
  output entry_t     ec,
  output logic       mt_valid,
  output entry_t     mt,
  input  logic       mt_consume
);
  logic   rd_valid;
  logic   cp_valid;
  entry_t rd_entry;
  entry_t cp_entry;

  logic mt_ready;
  logic ec_ready;
  logic cp_ready;
  logic rd_ready;
  logic pa_ready;

  // Each ready is written as one flat OR of the valid bits ahead, which keeps the
  // enable of every position two gates behind mt_consume.
  assign mt_ready  = !mt_valid || mt_consume;
  assign ec_ready  = !ec_valid || !mt_valid || mt_consume;
  assign cp_ready  = !cp_valid || !ec_valid || !mt_valid || mt_consume;
  assign rd_ready  = !rd_valid || !cp_valid || !ec_valid || !mt_valid || mt_consume;
  assign pa_ready  = !pa_valid || (!hold_pa && rd_ready);
  assign next_take = next_valid && pa_ready;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_valid <= 1'b0;
      rd_valid <= 1'b0;
      cp_valid <= 1'b0;
      ec_valid <= 1'b0;
      mt_valid <= 1'b0;
    end else begin
      if (pa_ready) begin
        pa_valid <= next_valid;
      end
      if (rd_ready) begin
        rd_valid <= pa_valid && !hold_pa;
      end
      if (cp_ready) begin
        cp_valid <= rd_valid;
      end
      if (ec_ready) begin
        ec_valid <= cp_valid;
      end
      if (mt_ready) begin
        mt_valid <= ec_valid;
      end
    end
  end

  // Entry gates
  // A position's gate opens while the position behind it holds a valid entry,
  // and the ready stays the load condition because it waits for mt_consume. An
  // entry that is not loaded would have had its valid bit low, so it is never
  // used.
  logic [4:0] entry_enable;
  logic [4:0] entry_clk;

  assign entry_enable = {ec_valid, cp_valid, rd_valid, pa_valid, next_valid};

  for (genvar position = 0; position < 5; position++) begin : g_entry_gate
    ifr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[position]),
      .test_enable (test_enable),
      .gclk        (entry_clk[position])
    );
  end

  // entries
  always_ff @(posedge entry_clk[0]) begin
    if (pa_ready) begin
      pa <= next;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (rd_ready) begin
      rd_entry <= pa;
    end
  end

  always_ff @(posedge entry_clk[2]) begin
    if (cp_ready) begin
      cp_entry <= rd_entry;
    end
  end

  always_ff @(posedge entry_clk[3]) begin
    if (ec_ready) begin
      ec <= cp_entry;
    end
  end

  always_ff @(posedge entry_clk[4]) begin
    if (mt_ready) begin
      mt <= ec;
    end
  end

  // frame beat index at PA, saturating at 7
  always_comb begin
    if (next.beat.first) begin
      next_index = 3'd0;
    end else if (pa_index == 3'd7) begin
      next_index = 3'd7;
    end else begin
      next_index = pa_index + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_index  <= 3'd0;
      end_taken <= 1'b1;
    end else begin
      if (next_take && !next.slot) begin
        pa_index  <= next_index;
        end_taken <= next.beat.last;
      end
    end
  end
endmodule
