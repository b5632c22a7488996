// Configuration frame commands, replies and held writes.
// Beats 2 to 5 of a configuration frame, when they are full beats before the end
// beat, each carry one command. A command is decoded in its beat's first cycle in
// PA, where its status goes into the reply and a read is issued on the table port.
// Writes wait in a four-entry buffer until the end beat's CRC result is known, and
// a good frame with EOFn or EOFt commits them in command order, one a cycle, while
// the next frame waits at PA. The macros take a write a cycle after its commit, so
// the next frame waits one cycle more.
module ifr_config
  import ifr_pkg::*;
#(
  parameter int VF_CONTEXTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      next_take,
  input  logic                      pa_valid,
  input  entry_t                    pa,
  input  logic [2:0]                pa_index,
  input  logic                      frame_config,
  input  logic                      frames_ahead,
  output logic                      hold_pa,

  input  logic                      crc_valid,
  input  logic                      crc_bad,
  output logic                      commit_busy,

  output logic                      config_request,
  output logic [3:0]                config_table,
  output logic [7:0]                config_address,
  output logic                      config_raw,
  output logic [1:0]                config_tag,

  input  logic                      res_valid,
  input  lookup_kind_t              res_kind,
  input  logic [2:0]                res_tag,
  input  logic [63:0]               res_data,
  input  logic                      res_uncorrectable,

  output logic                      wr_valid,
  output logic [3:0]                wr_table,
  output logic [7:0]                wr_address,
  output logic                      wr_raw,
  output logic [63:0]               wr_data,

  output reply_t [MAX_COMMANDS-1:0] replies
);
  // The decode works from PA's flops in the beat's first cycle there, so the late
  // take strobe reaches only the fresh flop and not the reply and write enables.
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= next_take;
    end
  end

  // command decode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][7:0] command_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       opcode;
  logic [3:0]       table_number;
  logic [7:0]       address;
  logic [63:0]      command_data;
  logic             pa_beat;
  logic             command;
  logic [1:0]       slot;
  logic             address_ok;
  logic [7:0]       status;
  logic             is_read;
  logic             is_write;

  assign command_byte = pa.beat.data;
  assign opcode       = command_byte[0][7:4];
  assign table_number = command_byte[0][3:0];
  assign address      = command_byte[3];
  assign command_data = {command_byte[4], command_byte[5], command_byte[6], command_byte[7],
                         command_byte[8], command_byte[9], command_byte[10], command_byte[11]};

  assign pa_beat = fresh && pa_valid && !pa.slot && !pa.beat.first && frame_config;
  assign command = pa_beat && !pa.beat.last && pa_index >= 3'd2 && pa_index <= 3'd5;
  assign slot    = 2'(pa_index - 3'd2);

  always_comb begin
    if (table_number <= TABLE_TEMPLATE) begin
      address_ok = 1'b1;
    end else if (table_number == TABLE_CONTEXT) begin
      address_ok = 32'(address) < VF_CONTEXTS;
    end else begin
      address_ok = address < 8'd4;
    end
  end

  always_comb begin
    if (opcode == OP_NONE) begin
      status = STATUS_DONE;
    end else if (opcode > OP_RAW_READ || table_number > TABLE_COUNTER) begin
      status = STATUS_BAD_OP;
    end else if (!address_ok) begin
      status = STATUS_BAD_ADDR;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign is_read  = status == STATUS_DONE && (opcode == OP_READ || opcode == OP_RAW_READ);
  assign is_write = status == STATUS_DONE && (opcode == OP_WRITE || opcode == OP_RAW_WRITE);

  // read request
  logic read_waiting;
  logic read_wanted;

  assign read_wanted = (command && is_read) || read_waiting;

  // An exception is counted only as the frame's first beat leaves MT, so a counter
  // read waits at PA until every frame ahead, and its own first beat, has left MT.
  assign config_request = read_wanted && !(table_number == TABLE_COUNTER && frames_ahead);
  assign hold_pa        = read_wanted && !config_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= hold_pa;
    end
  end

  assign config_table   = table_number;
  assign config_address = address;
  assign config_raw     = opcode == OP_RAW_READ;
  assign config_tag     = slot;

  // replies
  logic   [MAX_COMMANDS-1:0] slot_command;
  logic   [MAX_COMMANDS-1:0] ecc_checked;
  reply_t [MAX_COMMANDS-1:0] reply_held;
  logic   [MAX_COMMANDS-1:0] read_return;

  always_comb begin
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      slot_command[k] = command && slot == 2'(k);
      read_return[k]  = res_valid && res_kind == LK_CONFIG && res_tag == 3'(k);
    end
  end

  for (genvar k = 0; k < MAX_COMMANDS; k++) begin : g_reply
    logic   gated_clk;
    reply_t held;
    logic   checked;

    // reply gate
    ifr_clock_gate u_reply_gate (
      .clk         (clk),
      .enable      (slot_command[k] || read_return[k]),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held    <= '0;
        checked <= 1'b0;
      end else if (slot_command[k]) begin
        held.status   <= status;
        held.has_data <= is_read;
        checked       <= opcode == OP_READ && table_number <= TABLE_P2R1;
      end else begin
        held.data <= res_data;
        if (checked && res_uncorrectable) begin
          held.status <= STATUS_ECC_ERROR;
        end
      end
    end

    assign reply_held[k]  = held;
    assign ecc_checked[k] = checked;
  end

  // Read data returns in the cycle its command beat can first be at MT, where the
  // aligner merges it, so it is passed on directly as well as stored.
  always_comb begin
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      replies[k] = reply_held[k];
      if (read_return[k]) begin
        replies[k].data = res_data;
        if (ecc_checked[k] && res_uncorrectable) begin
          replies[k].status = STATUS_ECC_ERROR;
        end
      end
    end
  end

  // held writes
  logic [MAX_COMMANDS-1:0] write_valid;
  logic [MAX_COMMANDS-1:0][3:0]  write_table;
  logic [MAX_COMMANDS-1:0][7:0]  write_address;
  logic [MAX_COMMANDS-1:0]       write_raw;
  logic [MAX_COMMANDS-1:0][63:0] write_data;

  for (genvar k = 0; k < MAX_COMMANDS; k++) begin : g_write
    logic        gated_clk;
    logic [3:0]  held_table;
    logic [7:0]  held_address;
    logic        held_raw;
    logic [63:0] held_data;

    // held write gate
    ifr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (slot_command[k]),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_table   <= table_number;
      held_address <= address;
      held_raw     <= opcode == OP_RAW_WRITE;
      held_data    <= command_data;
    end

    assign write_table[k]   = held_table;
    assign write_address[k] = held_address;
    assign write_raw[k]     = held_raw;
    assign write_data[k]    = held_data;
  end

  // commit after the CRC result of the end beat
  logic                    pending;
  logic                    committing;
  logic                    committed;
  logic                    eof_good;
  logic [1:0]              commit_slot;
  logic [MAX_COMMANDS-1:0] commit_mask;
  logic                    end_of_config;

  assign end_of_config = pa_beat && pa.beat.last;

  always_comb begin
    commit_slot = 2'd0;
    for (int k = MAX_COMMANDS - 1; k >= 0; k--) begin
      if (write_valid[k]) begin
        commit_slot = 2'(k);
      end
    end
  end

  always_comb begin
    commit_mask = '0;
    commit_mask[commit_slot] = 1'b1;
  end

  assign wr_valid   = committing;
  assign wr_table   = write_table[commit_slot];
  assign wr_address = write_address[commit_slot];
  assign wr_raw     = write_raw[commit_slot];
  assign wr_data    = write_data[commit_slot];

  // The CRC result of an end beat comes in the cycle after its first cycle in PA,
  // just as pending rises. The frame ahead has its result back earlier, so the
  // first result seen while pending is this frame's own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      pending     <= 1'b0;
      committing  <= 1'b0;
      committed   <= 1'b0;
      eof_good    <= 1'b0;
    end else begin
      if (command) begin
        write_valid[slot] <= is_write;
      end else if (pending && crc_valid && (crc_bad || !eof_good)) begin
        write_valid <= '0;
      end else if (committing) begin
        write_valid <= write_valid & ~commit_mask;
      end

      if (end_of_config && write_valid != '0) begin
        pending  <= 1'b1;
        eof_good <= pa.beat.eof == EOF_N || pa.beat.eof == EOF_T;
      end else if (pending && crc_valid) begin
        pending <= 1'b0;
      end

      if (pending && crc_valid && !crc_bad && eof_good) begin
        committing <= 1'b1;
      end else if (committing && (write_valid & ~commit_mask) == '0) begin
        committing <= 1'b0;
      end

      committed <= committing;
    end
  end

  assign commit_busy = pending || committing || committed;
endmodule
