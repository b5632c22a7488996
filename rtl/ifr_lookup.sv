// A request on lk_* drives the SRAM addresses in its own cycle. The macros read
// at the next edge, and their words are captured, corrected, and then compared
// and merged with the contexts, so res_* carry the result four cycles after the
// request and nothing can stall it. Configuration writes and the zero fill after
// reset reach each macro a cycle late, from a write register beside it, and the
// beat path keeps every read out of that cycle.
module ifr_lookup
  import ifr_pkg::*;
#(
  parameter int VF_CONTEXTS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  output logic            init_done,
  output logic [3:0][11:0] port_vf,

  input  logic            lk_valid,
  input  logic            lk_config,
  input  lookup_kind_t    lk_kind,
  input  logic [11:0]     lk_vf,
  input  logic [23:0]     lk_id,
  input  logic [23:0]     lk_did,
  input  logic [3:0]      lk_table,
  input  logic [7:0]      lk_address,
  input  logic            lk_raw,
  input  logic [2:0]      lk_tag,

  output logic            res_valid,
  output lookup_kind_t    res_kind,
  output logic [2:0]      res_tag,
  output header_result_t  res_header,
  output payload_result_t res_payload,
  output logic [63:0]     res_data,
  output logic            res_uncorrectable,

  input  logic            tp_valid,
  input  logic [7:0]      tp_index,
  output logic [31:0]     tp_data,
  input  logic [7:0]      action_index,
  output logic [1:0]      action,

  input  logic            wr_valid,
  input  logic [3:0]      wr_table,
  input  logic [7:0]      wr_address,
  input  logic            wr_raw,
  input  logic [63:0]     wr_data,

  input  logic            count_crc_error,
  input  logic            count_exception
);
  localparam logic [3:0] REASON_NONE          = 4'd0;
  localparam logic [3:0] REASON_UNKNOWN_VF    = 4'd2;
  localparam logic [3:0] REASON_NOT_PROXY     = 4'd3;
  localparam logic [3:0] REASON_P2R_INVALID   = 4'd4;
  localparam logic [3:0] REASON_UNKNOWN_DEST  = 4'd5;
  localparam logic [3:0] REASON_R2P_MISS      = 4'd6;
  localparam logic [3:0] REASON_UNCORRECTABLE = 4'd7;

  // R2P entry fields used by the compare (data bits 56:11)
  typedef struct packed {
    logic        valid;
    logic [11:0] vf_id;
    logic [23:0] real_id;
    logic [8:0]  proxy_index;
  } r2p_entry_t;

  // P2R entry fields used by the merge (data bits 40:4)
  typedef struct packed {
    logic        valid;
    logic [11:0] dest_vf;
    logic [23:0] real_id;
  } p2r_entry_t;

  // zero fill after reset
  logic       fill;
  logic [7:0] fill_address;

  ifr_init u_init (
    .clk     (clk),
    .rst_n   (rst_n),
    .fill    (fill),
    .address (fill_address),
    .done    (init_done)
  );

  // write words
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] r2p_encoded;
  logic [47:0] p2r_encoded;
  logic [63:0] r2p_write_word;
  logic [47:0] p2r_write_word;

  assign write_address = fill ? fill_address : wr_address;
  assign write_data = fill ? '0 : wr_data;

  ifr_secded_encode #(
    .DATA_WIDTH (57)
  ) u_r2p_encode (
    .data (write_data[56:0]),
    .code (r2p_encoded)
  );

  ifr_secded_encode #(
    .DATA_WIDTH (41)
  ) u_p2r_encode (
    .data (write_data[40:0]),
    .code (p2r_encoded)
  );

  assign r2p_write_word = wr_raw ? write_data : r2p_encoded;
  assign p2r_write_word = wr_raw ? write_data[47:0] : p2r_encoded;

  // request decode
  // lk_config comes from the configuration decode alone, so the address selects
  // below do not wait for the header and listed-ID strobes.
  logic lookup_request;
  logic config_request;

  assign lookup_request = lk_valid && !lk_config;
  assign config_request = lk_config;

  // R2P banks
  logic [3:0][7:0]  hash_address;
  logic [3:0]       r2p_write;
  logic [3:0]       r2p_read;
  logic [3:0][7:0]  r2p_address;
  logic [3:0][63:0] r2p_word;
  logic [3:0][63:0] r2p_copy;

  ifr_hash u_hash (
    .vf_id   (lk_vf),
    .id      (lk_id),
    .address (hash_address)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_r2p_port
    assign r2p_write[bank] = fill || (wr_valid && wr_table == TABLE_R2P0 + 4'(bank));
    assign r2p_read[bank] = lookup_request || (config_request && lk_table == TABLE_R2P0 + 4'(bank));
    assign r2p_address[bank] = config_request ? lk_address : hash_address[bank];
  end

  ifr_sram_r2p u_r2p0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (r2p_write[0]),
    .write_address (write_address),
    .write_data    (r2p_write_word),
    .read          (r2p_read[0]),
    .read_address  (r2p_address[0]),
    .read_data     (r2p_word[0]),
    .read_copy     (r2p_copy[0])
  );

  ifr_sram_r2p u_r2p1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (r2p_write[1]),
    .write_address (write_address),
    .write_data    (r2p_write_word),
    .read          (r2p_read[1]),
    .read_address  (r2p_address[1]),
    .read_data     (r2p_word[1]),
    .read_copy     (r2p_copy[1])
  );

  ifr_sram_r2p u_r2p2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (r2p_write[2]),
    .write_address (write_address),
    .write_data    (r2p_write_word),
    .read          (r2p_read[2]),
    .read_address  (r2p_address[2]),
    .read_data     (r2p_word[2]),
    .read_copy     (r2p_copy[2])
  );

  ifr_sram_r2p u_r2p3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (r2p_write[3]),
    .write_address (write_address),
    .write_data    (r2p_write_word),
    .read          (r2p_read[3]),
    .read_address  (r2p_address[3]),
    .read_data     (r2p_word[3]),
    .read_copy     (r2p_copy[3])
  );

  // P2R banks
  logic             request_p2r_bank;
  logic [1:0]       p2r_write;
  logic [1:0]       p2r_read;
  logic [7:0]       p2r_address;
  logic [1:0][47:0] p2r_word;

  assign request_p2r_bank = config_request ? lk_table[0] : lk_did[8];
  assign p2r_address = config_request ? lk_address : lk_did[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_p2r_port
    assign p2r_write[bank] = fill || (wr_valid && wr_table == TABLE_P2R0 + 4'(bank));
    assign p2r_read[bank] = (lookup_request || (config_request && lk_table[3:1] == TABLE_P2R0[3:1]))
                          && request_p2r_bank == 1'(bank);
  end

  ifr_sram_p2r u_p2r0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (p2r_write[0]),
    .write_address (write_address),
    .write_data    (p2r_write_word),
    .read          (p2r_read[0]),
    .read_address  (p2r_address),
    .read_data     (p2r_word[0])
  );

  ifr_sram_p2r u_p2r1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (p2r_write[1]),
    .write_address (write_address),
    .write_data    (p2r_write_word),
    .read          (p2r_read[1]),
    .read_address  (p2r_address),
    .read_data     (p2r_word[1])
  );

  // template macro and action flops
  logic template_write;

  assign template_write = wr_valid && wr_table == TABLE_TEMPLATE;

  // The template port takes the address when it meets a configuration read of
  // the templates. The beat path must not issue both in one cycle.
  ifr_sram_template u_template (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (fill || template_write),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read          (tp_valid || (config_request && lk_table == TABLE_TEMPLATE)),
    .read_address  (tp_valid ? tp_index : lk_address),
    .read_data     (tp_data)
  );

  ifr_template_actions u_actions (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write         (template_write),
    .write_address (wr_address),
    .write_action  (wr_data[31:30]),
    .read_address  (action_index),
    .read_action   (action)
  );

  // port default VF_IDs
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic        written;
    logic        gated_clk;
    logic [11:0] stored;

    assign written = wr_valid && wr_table == TABLE_PORT_VF && wr_address == 8'(port);

    ifr_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= wr_data[11:0];
      end
    end

    assign port_vf[port] = stored;
  end

  // contexts, ingress compared in RD and egress in MT
  logic [11:0]     rd_vf;
  logic [7:0]      rd_address;
  logic            ingress_found;
  logic [7:0]      ingress_domain;
  logic [6:0]      ingress_area;
  logic [37:0]     context_read_fields;
  p2r_entry_t      ec_p2r;
  logic            egress_found;
  egress_context_t egress_fields;

  ifr_context #(
    .VF_CONTEXTS (VF_CONTEXTS)
  ) u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .write          (wr_valid && wr_table == TABLE_CONTEXT),
    .write_address  (wr_address),
    .write_fields   ({wr_data[40:11], wr_data[7:0]}),
    .read_address   (rd_address),
    .read_fields    (context_read_fields),
    .ingress_vf     (rd_vf),
    .ingress_found  (ingress_found),
    .ingress_domain (ingress_domain),
    .ingress_area   (ingress_area),
    .egress_vf      (ec_p2r.dest_vf),
    .egress_found   (egress_found),
    .egress         (egress_fields)
  );

  // counters
  logic         ec_valid;
  lookup_kind_t ec_kind;
  logic         ec_any_single;
  logic         ec_uncorrectable;
  logic         ec_lookup;
  logic [15:0]  counter_read_data;

  assign ec_lookup = ec_valid && ec_kind != LK_CONFIG;

  ifr_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .increment     ({count_exception,
                     count_crc_error,
                     ec_lookup && ec_uncorrectable,
                     ec_lookup && ec_any_single}),
    .write         (wr_valid && wr_table == TABLE_COUNTER),
    .write_address (wr_address[1:0]),
    .write_data    (wr_data[15:0]),
    .read_address  (rd_address[1:0]),
    .read_data     (counter_read_data)
  );

  // RD stage
  logic         rd_valid;
  lookup_kind_t rd_kind;
  logic [2:0]   rd_tag;
  logic [3:0]   rd_table;
  logic         rd_raw;
  logic         rd_p2r_bank;
  logic [23:0]  rd_id;
  logic [23:9]  rd_did;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= lk_valid;
    end
  end

  // request gate
  logic rd_clk;

  ifr_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (test_enable),
    .gclk        (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_kind <= lk_kind;
    rd_tag <= lk_tag;
    rd_table <= lk_table;
    rd_address <= lk_address;
    rd_raw <= config_request && lk_raw;
    rd_p2r_bank <= request_p2r_bank;
    rd_vf <= lk_vf;
    rd_id <= lk_id;
    rd_did <= lk_did[23:9];
  end

  // flop tables, read at RD from the registered table and address
  // No write is committed in the cycle of a configuration read, so the tables
  // hold at RD what they held in the request cycle.
  logic [40:0] flop_read_data;

  always_comb begin
    case (rd_table)
      TABLE_CONTEXT: flop_read_data = {context_read_fields[37:8], 3'b0, context_read_fields[7:0]};
      TABLE_PORT_VF: flop_read_data = {29'b0, port_vf[rd_address[1:0]]};
      default:       flop_read_data = {25'b0, counter_read_data};
    endcase
  end

  // ingress context and proxy check
  logic rd_proxy;

  assign rd_proxy = ingress_found && rd_did[23:16] == ingress_domain && rd_did[15:9] == ingress_area;

  // CP stage, beside the macro output registers
  logic         cp_valid;
  lookup_kind_t cp_kind;
  logic [2:0]   cp_tag;
  logic [3:0]   cp_table;
  logic         cp_raw;
  logic         cp_p2r_bank;
  logic [11:0]  cp_vf;
  logic [23:0]  cp_id;
  logic [40:0]  cp_flop_data;
  logic         cp_ingress_found;
  logic         cp_proxy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= rd_valid;
    end
  end

  // CP gate
  logic cp_clk;

  ifr_clock_gate u_cp_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_enable),
    .gclk        (cp_clk)
  );

  always_ff @(posedge cp_clk) begin
    cp_kind <= rd_kind;
    cp_tag <= rd_tag;
    cp_table <= rd_table;
    cp_raw <= rd_raw;
    cp_p2r_bank <= rd_p2r_bank;
    cp_vf <= rd_vf;
    cp_id <= rd_id;
    cp_flop_data <= flop_read_data;
    cp_ingress_found <= ingress_found;
    cp_proxy <= rd_proxy;
  end

  // SEC-DED correction
  logic [3:0][56:0] r2p_data;
  logic [3:0]       r2p_single;
  logic [3:0]       r2p_double;
  logic [47:0]      p2r_selected;
  logic [40:0]      p2r_data;
  logic             p2r_single;
  logic             p2r_double;

  // A raw read turns the correction off, so the EC registers take the stored
  // word as it is and every bank's word stays beside its own decoder.
  for (genvar bank = 0; bank < 4; bank++) begin : g_r2p_decode
    ifr_secded_decode #(
      .DATA_WIDTH (57)
    ) u_decode (
      .code         (r2p_copy[bank]),
      .stored_data  (r2p_word[bank][56:0]),
      .correct      (!cp_raw),
      .data         (r2p_data[bank]),
      .single_error (r2p_single[bank]),
      .double_error (r2p_double[bank])
    );
  end

  assign p2r_selected = cp_p2r_bank ? p2r_word[1] : p2r_word[0];

  ifr_secded_decode #(
    .DATA_WIDTH (41)
  ) u_p2r_decode (
    .code         (p2r_selected),
    .stored_data  (p2r_selected[40:0]),
    .correct      (!cp_raw),
    .data         (p2r_data),
    .single_error (p2r_single),
    .double_error (p2r_double)
  );

  // EC stage
  // Each bank keeps its own word, with the check bits that only a raw read
  // returns, and the reply word is selected in MT.
  logic             ec_ingress_found;
  logic             ec_proxy;
  logic [2:0]       ec_tag;
  logic [11:0]      ec_vf;
  logic [23:0]      ec_id;
  logic [3:0][63:0] ec_r2p_word;
  logic [47:0]      ec_p2r_word;
  logic [40:0]      ec_flop_data;
  r2p_entry_t [3:0] ec_r2p;
  logic [3:0]       ec_r2p_single;
  logic             ec_p2r_single;
  logic [3:0]       ec_r2p_double;
  logic             ec_p2r_double;
  logic [3:0]       ec_table;
  logic             ec_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_valid <= 1'b0;
    end else begin
      ec_valid <= cp_valid;
    end
  end

  // EC gate
  logic ec_clk;

  ifr_clock_gate u_ec_gate (
    .clk         (clk),
    .enable      (cp_valid),
    .test_enable (test_enable),
    .gclk        (ec_clk)
  );

  always_ff @(posedge ec_clk) begin
    ec_kind <= cp_kind;
    ec_tag <= cp_tag;
    ec_vf <= cp_vf;
    ec_id <= cp_id;
    ec_ingress_found <= cp_ingress_found;
    ec_proxy <= cp_proxy;
    for (int bank = 0; bank < 4; bank++) begin
      ec_r2p_word[bank] <= {r2p_word[bank][63:57], r2p_data[bank]};
    end
    ec_p2r_word <= {p2r_selected[47:41], p2r_data};
    ec_flop_data <= cp_table == TABLE_TEMPLATE ? {9'b0, tp_data} : cp_flop_data;
    ec_r2p_single <= r2p_single;
    ec_p2r_single <= p2r_single;
    ec_r2p_double <= r2p_double;
    ec_p2r_double <= p2r_double;
    ec_table <= cp_table;
    ec_raw <= cp_raw;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_r2p_fields
    assign ec_r2p[bank] = ec_r2p_word[bank][56:11];
  end

  assign ec_p2r = ec_p2r_word[40:4];

  assign ec_any_single = |{ec_r2p_single, ec_p2r_single};
  assign ec_uncorrectable = |{ec_r2p_double, ec_p2r_double};

  // configuration read data
  logic [63:0] read_data;
  logic        read_double;

  always_comb begin
    read_data = {23'b0, ec_flop_data};
    read_double = 1'b0;
    if (ec_table <= TABLE_R2P3) begin
      read_data = ec_r2p_word[ec_table[1:0]];
      read_double = ec_r2p_double[ec_table[1:0]];
      if (!ec_raw) begin
        read_data[63:57] = '0;
      end
    end else if (ec_table == TABLE_P2R0 || ec_table == TABLE_P2R1) begin
      read_data = {16'b0, ec_p2r_word};
      read_double = ec_p2r_double;
      if (!ec_raw) begin
        read_data[47:41] = '0;
      end
    end
  end

  // bank compare, lowest hitting bank wins
  logic [3:0] r2p_hit;
  logic       r2p_any_hit;
  logic [8:0] proxy_index;

  for (genvar bank = 0; bank < 4; bank++) begin : g_r2p_compare
    assign r2p_hit[bank] = ec_r2p[bank].valid && ec_r2p[bank].vf_id == ec_vf && ec_r2p[bank].real_id == ec_id;
  end

  assign r2p_any_hit = |r2p_hit;

  always_comb begin
    if (r2p_hit[0]) begin
      proxy_index = ec_r2p[0].proxy_index;
    end else if (r2p_hit[1]) begin
      proxy_index = ec_r2p[1].proxy_index;
    end else if (r2p_hit[2]) begin
      proxy_index = ec_r2p[2].proxy_index;
    end else begin
      proxy_index = ec_r2p[3].proxy_index;
    end
  end

  // header decision
  logic       forward;
  logic [3:0] reason;

  always_comb begin
    forward = 1'b0;
    if (!ec_ingress_found) begin
      reason = REASON_UNKNOWN_VF;
    end else if (!ec_proxy) begin
      reason = REASON_NOT_PROXY;
    end else if (ec_uncorrectable) begin
      reason = REASON_UNCORRECTABLE;
    end else if (!ec_p2r.valid) begin
      reason = REASON_P2R_INVALID;
    end else if (!egress_found) begin
      reason = REASON_UNKNOWN_DEST;
    end else if (!r2p_any_hit) begin
      reason = REASON_R2P_MISS;
    end else begin
      forward = 1'b1;
      reason = REASON_NONE;
    end
  end

  // MT stage, the result registers
  logic        payload_proxy;
  logic        payload_hit;
  logic [23:0] payload_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ec_valid;
    end
  end

  // result gate
  // Between results the res_* registers keep their last values, so every user
  // must read them only with res_valid.
  logic mt_clk;

  ifr_clock_gate u_mt_gate (
    .clk         (clk),
    .enable      (ec_valid),
    .test_enable (test_enable),
    .gclk        (mt_clk)
  );

  always_ff @(posedge mt_clk) begin
    res_kind <= ec_kind;
    res_tag <= ec_tag;
    res_header.forward <= forward;
    res_header.reason <= reason;
    res_header.real_did <= ec_p2r.real_id;
    res_header.proxy_sid <= {egress_fields.domain, egress_fields.area, proxy_index};
    res_header.dest_vf <= ec_p2r.dest_vf;
    res_header.ingress_vf <= ec_vf;
    res_header.egress <= egress_fields;
    payload_proxy <= ec_proxy;
    payload_hit <= ec_proxy ? ec_p2r.valid : r2p_any_hit;
    payload_value <= ec_proxy ? ec_p2r.real_id : {15'b0, proxy_index};
    res_data <= read_data;
    res_uncorrectable <= ec_kind == LK_CONFIG ? read_double : ec_uncorrectable;
  end

  // The payload result shares the destination VF_ID and the error flag with
  // the other result registers.
  assign res_payload.proxy = payload_proxy;
  assign res_payload.hit = payload_hit;
  assign res_payload.uncorrectable = res_uncorrectable;
  assign res_payload.dest_vf = res_header.dest_vf;
  assign res_payload.value = payload_value;
endmodule
