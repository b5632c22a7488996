// Frame-level reference model of ifr_engine
package ifr_model_pkg;

  import ifr_pkg::*;

  localparam int VF_CONTEXTS = 16;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;

  localparam int R2P_DATA_BITS = 57;
  localparam int P2R_DATA_BITS = 41;

  localparam logic [7:0] RCTL_VFT = 8'h50;
  localparam logic [7:0] RCTL_IFR = 8'h51;

  localparam int LIST_LAST_BYTE = 95;

  typedef enum int {
    CLASS_CONFIG,
    CLASS_EXCEPTION,
    CLASS_FORWARD
  } frame_class_t;

  // exception reasons
  localparam int REASON_NONE         = 0;
  localparam int REASON_ROUTING_CODE = 1;
  localparam int REASON_INGRESS_VF   = 2;
  localparam int REASON_NOT_PROXY    = 3;
  localparam int REASON_P2R_INVALID  = 4;
  localparam int REASON_DEST_VF      = 5;
  localparam int REASON_R2P_MISS     = 6;
  localparam int REASON_ECC          = 7;
  localparam int REASON_HOP_COUNT    = 8;
  localparam int REASON_PAYLOAD      = 9;

  // counter addresses
  localparam int COUNTER_SINGLE    = 0;
  localparam int COUNTER_DOUBLE    = 1;
  localparam int COUNTER_CRC       = 2;
  localparam int COUNTER_EXCEPTION = 3;

  typedef struct packed {
    logic        valid;
    logic [11:0] vf_id;
    logic [7:0]  domain;
    logic [6:0]  area;
    logic        tag_vft;
    logic        tag_ifr;
    logic [7:0]  hop_limit;
  } context_t;

  typedef struct packed {
    logic [63:0] data;
    logic        single;
    logic        uncorrectable;
  } decoded_t;

  // one entry set read by a header or listed-ID lookup
  typedef struct packed {
    logic        single;
    logic        uncorrectable;
    logic        p2r_valid;
    logic [11:0] p2r_vf;
    logic [23:0] p2r_real;
    logic        r2p_hit;
    logic [8:0]  r2p_index;
  } lookup_t;

  typedef struct packed {
    logic        raw;
    logic [3:0]  table_id;
    logic [7:0]  address;
    logic [63:0] data;
  } held_write_t;

  class ifr_frame;
    byte unsigned data[$];
    logic [3:0]   sof;
    logic [2:0]   eof;
    logic [1:0]   port;
    logic         cp;

    function new();
      data.delete();
      sof = 4'd0;
      eof = 3'd0;
      port = 2'd0;
      cp = 1'b0;
    endfunction

    function ifr_frame copy();
      ifr_frame result = new();
      result.data = data;
      result.sof = sof;
      result.eof = eof;
      result.port = port;
      result.cp = cp;
      return result;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function logic [1:0] empty();
      return 2'(((16 * beats()) - data.size()) / 4);
    endfunction
  endclass

  // CRC-32

  function automatic logic [31:0] crc_update(logic [31:0] state, byte unsigned value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0])
        next = (next >> 1) ^ CRC_POLYNOMIAL;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_register(byte unsigned data[$], int count);
    logic [31:0] state;
    state = '1;
    for (int index = 0; index < count; index++)
      state = crc_update(state, data[index]);
    return state;
  endfunction

  function automatic bit crc_good(byte unsigned data[$]);
    return crc_register(data, data.size()) == CRC_RESIDUE;
  endfunction

  // append the CRC word, register bits 7:0 in the first byte
  function automatic void append_crc(ifr_frame frame);
    logic [31:0] value;
    value = ~crc_register(frame.data, frame.data.size());
    for (int index = 0; index < 4; index++)
      frame.data.push_back(value[8*index +: 8]);
  endfunction

  function automatic void drop_crc(ifr_frame frame);
    frame.data = frame.data[0 : frame.data.size() - 5];
  endfunction

  function automatic logic [2:0] invalid_eof(logic [2:0] eof);
    case (eof)
      EOF_N,
      EOF_T:   return EOF_NI;
      EOF_DT:  return EOF_DTI;
      EOF_RT:  return EOF_RTI;
      default: return eof;
    endcase
  endfunction

  function automatic bit sof_starts_sequence(logic [3:0] sof);
    return sof == 4'd1 || sof == 4'd3 || sof == 4'd5 || sof == 4'd7;
  endfunction

  // big-endian words

  function automatic logic [31:0] get_word(byte unsigned data[$], int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic void put_word(ifr_frame frame, int at, logic [31:0] value);
    frame.data[at]     = value[31:24];
    frame.data[at + 1] = value[23:16];
    frame.data[at + 2] = value[15:8];
    frame.data[at + 3] = value[7:0];
  endfunction

  function automatic logic [23:0] get_id(byte unsigned data[$], int at);
    return {data[at], data[at + 1], data[at + 2]};
  endfunction

  function automatic void put_id(ifr_frame frame, int at, logic [23:0] value);
    frame.data[at]     = value[23:16];
    frame.data[at + 1] = value[15:8];
    frame.data[at + 2] = value[7:0];
  endfunction

  // R2P hash

  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    int shift;
    shift = amount % 8;
    if (shift == 0)
      return value;
    return (value << shift) | (value >> (8 - shift));
  endfunction

  function automatic logic [7:0] r2p_hash(int bank, logic [11:0] vf_id, logic [23:0] id);
    logic [35:0] key;
    key = {vf_id, id};
    return rotate_left(key[7:0], 0)
         ^ rotate_left(key[15:8], 3 * bank)
         ^ rotate_left(key[23:16], 6 * bank)
         ^ rotate_left(key[31:24], 9 * bank)
         ^ rotate_left({4'd0, key[35:32]}, 12 * bank);
  endfunction

  // SEC-DED

  function automatic bit power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int data_index_at(int position);
    int index;
    index = -1;
    for (int scan = 1; scan <= position; scan++) begin
      if (!power_of_two(scan))
        index++;
    end
    return index;
  endfunction

  function automatic logic [5:0] secded_checks(logic [63:0] data, int data_bits);
    logic [5:0] checks;
    int         index;
    checks = '0;
    index = 0;
    for (int position = 3; index < data_bits; position++) begin
      if (!power_of_two(position)) begin
        if (data[index])
          checks ^= 6'(position);
        index++;
      end
    end
    return checks;
  endfunction

  function automatic logic [63:0] low_mask(int bits);
    if (bits >= 64)
      return '1;
    return (64'd1 << bits) - 64'd1;
  endfunction

  function automatic logic [63:0] secded_encode(logic [63:0] data, int data_bits);
    logic [63:0] word;
    logic [5:0]  checks;
    word = data & low_mask(data_bits);
    checks = secded_checks(word, data_bits);
    word |= {58'd0, checks} << data_bits;
    if (^word)
      word |= 64'd1 << (data_bits + 6);
    return word;
  endfunction

  function automatic decoded_t secded_decode(logic [63:0] word, int data_bits);
    decoded_t   result;
    logic [5:0] stored;
    logic [5:0] syndrome;
    logic       parity;
    int         position;
    result.data = word & low_mask(data_bits);
    result.single = 1'b0;
    result.uncorrectable = 1'b0;
    stored = 6'((word >> data_bits) & 64'h3f);
    syndrome = secded_checks(result.data, data_bits) ^ stored;
    parity = ^(word & low_mask(data_bits + 7));
    position = int'(syndrome);
    if (!parity) begin
      if (syndrome != 6'd0)
        result.uncorrectable = 1'b1;
    end else if (position > data_bits + 6) begin
      result.uncorrectable = 1'b1;
    end else begin
      result.single = 1'b1;
      if (position != 0 && !power_of_two(position))
        result.data = result.data ^ (64'd1 << data_index_at(position));
    end
    return result;
  endfunction

  // stored bit index of a Hamming position, 0 for the parity bit
  function automatic int stored_bit_at(int position, int data_bits);
    if (position == 0)
      return data_bits + 6;
    if (power_of_two(position))
      return data_bits + $clog2(position);
    return data_index_at(position);
  endfunction

  function automatic logic [63:0] r2p_entry(logic [11:0] vf_id, logic [23:0] real_id, logic [8:0] index,
                                            logic [10:0] spare);
    return {7'd0, 1'b1, vf_id, real_id, index, spare};
  endfunction

  function automatic logic [63:0] p2r_entry(logic [11:0] vf_id, logic [23:0] real_id, logic [3:0] spare);
    return {23'd0, 1'b1, vf_id, real_id, spare};
  endfunction

  function automatic logic [63:0] context_word(context_t value);
    return {23'd0, value.valid, value.vf_id, value.domain, value.area, value.tag_vft, value.tag_ifr, 3'd0,
            value.hop_limit};
  endfunction

  function automatic context_t context_from_word(logic [63:0] word);
    context_t value;
    value.valid = word[40];
    value.vf_id = word[39:28];
    value.domain = word[27:20];
    value.area = word[19:13];
    value.tag_vft = word[12];
    value.tag_ifr = word[11];
    value.hop_limit = word[7:0];
    return value;
  endfunction

  function automatic logic [7:0] template_index(bit name_server, logic [15:0] code);
    if (name_server)
      return {1'b1, code[9:8] ^ code[6:5], code[4:0]};
    return {1'b0, code[6:0]};
  endfunction

  class ifr_model;
    logic [63:0] r2p [4][256];
    logic [47:0] p2r [2][256];
    logic [31:0] templates [256];
    logic [1:0]  actions [256];
    context_t    contexts [VF_CONTEXTS];
    logic [11:0] port_vf [4];
    logic [15:0] counters [4];

    // outcome of the last frame
    frame_class_t last_class;
    int           last_reason;
    bit           last_rewrite;
    int           last_old_ext;
    int           last_commits;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (r2p[bank, address])
        r2p[bank][address] = '0;
      foreach (p2r[bank, address])
        p2r[bank][address] = '0;
      foreach (templates[address]) begin
        templates[address] = '0;
        actions[address] = ACTION_CP;
      end
      foreach (contexts[index])
        contexts[index] = '0;
      foreach (port_vf[port])
        port_vf[port] = '0;
      foreach (counters[index])
        counters[index] = '0;
      last_class = CLASS_FORWARD;
      last_reason = REASON_NONE;
      last_rewrite = 1'b0;
      last_old_ext = 0;
      last_commits = 0;
    endfunction

    function void count(int index);
      if (counters[index] != 16'hffff)
        counters[index] = counters[index] + 16'd1;
    endfunction

    // lowest-numbered valid context with the VF_ID, -1 if none
    function int find_context(logic [11:0] vf_id);
      for (int index = 0; index < VF_CONTEXTS; index++) begin
        if (contexts[index].valid && contexts[index].vf_id == vf_id)
          return index;
      end
      return -1;
    endfunction

    function decoded_t read_r2p(int bank, logic [7:0] address);
      return secded_decode(r2p[bank][address], R2P_DATA_BITS);
    endfunction

    function decoded_t read_p2r(logic [8:0] index);
      return secded_decode({16'd0, p2r[index[8]][index[7:0]]}, P2R_DATA_BITS);
    endfunction

    // P2R at p2r_index and the four R2P banks of {vf_id, id}, counted as one lookup
    function lookup_t lookup(logic [8:0] p2r_index, logic [11:0] vf_id, logic [23:0] id);
      lookup_t  result;
      decoded_t entry;
      result = '0;
      entry = read_p2r(p2r_index);
      result.single |= entry.single;
      result.uncorrectable |= entry.uncorrectable;
      result.p2r_valid = entry.data[40];
      result.p2r_vf = entry.data[39:28];
      result.p2r_real = entry.data[27:4];
      for (int bank = 0; bank < 4; bank++) begin
        entry = read_r2p(bank, r2p_hash(bank, vf_id, id));
        result.single |= entry.single;
        result.uncorrectable |= entry.uncorrectable;
        if (!result.r2p_hit && entry.data[56] && entry.data[55:44] == vf_id && entry.data[43:20] == id) begin
          result.r2p_hit = 1'b1;
          result.r2p_index = entry.data[19:11];
        end
      end
      if (result.single)
        count(COUNTER_SINGLE);
      if (result.uncorrectable)
        count(COUNTER_DOUBLE);
      return result;
    endfunction

    function ifr_frame process(ifr_frame frame);
      ifr_frame result;
      bit       good;
      result = frame.copy();
      good = crc_good(frame.data);
      last_rewrite = 1'b0;
      last_reason = REASON_NONE;
      last_old_ext = extension_length(frame) / 8;
      last_commits = 0;
      drop_crc(result);

      if (last_old_ext == 0 && frame.data[0][7:4] == 4'hf && frame.cp) begin
        last_class = CLASS_CONFIG;
        configure(frame, result, good && (frame.eof == EOF_N || frame.eof == EOF_T));
        result.cp = 1'b1;
      end else begin
        forward(frame, result);
        if (last_reason != REASON_NONE) begin
          last_class = CLASS_EXCEPTION;
          result = frame.copy();
          drop_crc(result);
          result.cp = 1'b1;
          count(COUNTER_EXCEPTION);
        end else begin
          last_class = CLASS_FORWARD;
          result.cp = 1'b0;
        end
      end

      if (!good) begin
        result.eof = invalid_eof(frame.eof);
        count(COUNTER_CRC);
      end
      append_crc(result);
      return result;
    endfunction

    function int extension_length(ifr_frame frame);
      if (frame.data[0] != RCTL_VFT && frame.data[0] != RCTL_IFR)
        return 0;
      if (frame.data[8] != RCTL_VFT && frame.data[8] != RCTL_IFR)
        return 8;
      return 16;
    endfunction

    // Fills result with the forwarded frame, or sets last_reason. Both entry sets of
    // the header lookup and of every listed ID are read and counted, whatever the outcome.
    function void forward(ifr_frame frame, ifr_frame result);
      int          header;
      int          length;
      bit          has_vft;
      bit          has_ifr;
      logic [31:0] vft_word0;
      logic [31:0] vft_word1;
      logic [31:0] ifr_word0;
      logic [31:0] ifr_word1;
      logic [7:0]  routing;
      logic [7:0]  type_code;
      logic [23:0] destination;
      logic [23:0] source;
      logic [11:0] ingress_vf;
      logic [11:0] destination_vf;
      logic [7:0]  hop_in;
      logic [7:0]  hop_out;
      logic [2:0]  priority_value;
      int          ingress_index;
      int          egress_index;
      context_t    ingress;
      context_t    egress;
      lookup_t     header_result;
      lookup_t     listed_result;
      bit          link_service;
      bit          name_server;
      logic [15:0] code;
      int          code_end;
      bit          code_missing;
      bit          request;
      bit          to_processor;
      logic [1:0]  action;
      logic [31:0] template_word;
      int          offset;
      int          stride;
      int          listed_count;
      int          list_end;
      int          payload;
      int          listed_at [$];
      logic [23:0] listed_value [$];
      bit          listed_failed;
      byte unsigned body [$];

      length = frame.data.size();
      header = extension_length(frame);
      has_vft = 1'b0;
      has_ifr = 1'b0;
      vft_word0 = '0;
      vft_word1 = '0;
      ifr_word0 = '0;
      ifr_word1 = '0;
      for (int at = 0; at < header; at += 8) begin
        if (frame.data[at] == RCTL_VFT && !has_vft) begin
          has_vft = 1'b1;
          vft_word0 = get_word(frame.data, at);
          vft_word1 = get_word(frame.data, at + 4);
        end else if (frame.data[at] == RCTL_IFR && !has_ifr) begin
          has_ifr = 1'b1;
          ifr_word0 = get_word(frame.data, at);
          ifr_word1 = get_word(frame.data, at + 4);
        end
      end

      routing = frame.data[header];
      destination = get_id(frame.data, header + 1);
      source = get_id(frame.data, header + 5);
      type_code = frame.data[header + 8];
      ingress_vf = has_vft ? vft_word0[12:1] : port_vf[frame.port];
      priority_value = has_vft ? vft_word0[15:13] : 3'd0;
      if (has_vft)
        hop_in = vft_word1[31:24];
      else if (has_ifr && ifr_word0[17])
        hop_in = ifr_word1[7:0];
      else
        hop_in = 8'd0;

      // header lookup
      header_result = lookup(destination[8:0], ingress_vf, source);
      ingress_index = find_context(ingress_vf);
      ingress = ingress_index >= 0 ? contexts[ingress_index] : '0;
      destination_vf = header_result.p2r_vf;
      egress_index = find_context(destination_vf);
      egress = egress_index >= 0 ? contexts[egress_index] : '0;

      // payload class and template
      payload = header + 24;
      link_service = (routing == 8'h22 || routing == 8'h23) && type_code == 8'h01;
      name_server = (routing == 8'h02 || routing == 8'h03) && type_code == 8'h20;
      // a request whose code is not wholly before the CRC word has no code
      code_end = name_server ? payload + 9 : payload;
      code_missing = (link_service || name_server) && code_end >= length - 4;
      code = '0;
      if (link_service && !code_missing)
        code = {8'd0, frame.data[payload]};
      if (name_server && !code_missing)
        code = {frame.data[payload + 8], frame.data[payload + 9]};
      request = sof_starts_sequence(frame.sof) && !code_missing &&
                ((link_service && routing == 8'h22) || (name_server && !code[15]));
      to_processor = (link_service || name_server) && !request;
      listed_failed = 1'b0;
      if (request) begin
        action = actions[template_index(name_server, code)];
        template_word = templates[template_index(name_server, code)];
        offset = int'(template_word[28:24]);
        stride = int'(template_word[23:20]);
        listed_count = int'(template_word[19:16]);
        if (action == ACTION_REWRITE) begin
          last_rewrite = 1'b1;
          // a count of 0 passes the payload unchanged
          list_end = payload + 4 * (offset + (listed_count - 1) * stride) + 3;
          if (listed_count > MAX_LISTED || (stride == 0 && listed_count > 1) ||
              (listed_count > 0 && list_end > LIST_LAST_BYTE)) begin
            to_processor = 1'b1;
          end else begin
            // A list that reaches the CRC word ends there, and the words before it are
            // still looked up.
            for (int listed = 0; listed < listed_count; listed++) begin
              if (payload + 4 * (offset + listed * stride) + 3 >= length - 4) begin
                to_processor = 1'b1;
                break;
              end
              listed_at.push_back(payload + 4 * (offset + listed * stride) + 1);
            end
          end
        end else if (action != ACTION_PASS) begin
          to_processor = 1'b1;
        end
      end

      // listed-ID lookups
      foreach (listed_at[listed]) begin
        logic [23:0] id;
        id = get_id(frame.data, listed_at[listed]);
        listed_result = lookup(id[8:0], ingress_vf, id);
        if (listed_result.uncorrectable) begin
          listed_failed = 1'b1;
          listed_value.push_back(id);
        end else if (ingress_index >= 0 && id[23:16] == ingress.domain && id[15:9] == ingress.area) begin
          if (!listed_result.p2r_valid || listed_result.p2r_vf != destination_vf)
            listed_failed = 1'b1;
          listed_value.push_back(listed_result.p2r_real);
        end else begin
          if (!listed_result.r2p_hit)
            listed_failed = 1'b1;
          listed_value.push_back({egress.domain, egress.area, listed_result.r2p_index});
        end
      end

      // exception conditions
      if (routing[7:4] == 4'hf)
        last_reason = REASON_ROUTING_CODE;
      else if (ingress_index < 0)
        last_reason = REASON_INGRESS_VF;
      else if (destination[23:16] != ingress.domain || destination[15:9] != ingress.area)
        last_reason = REASON_NOT_PROXY;
      else if (!header_result.p2r_valid)
        last_reason = REASON_P2R_INVALID;
      else if (egress_index < 0)
        last_reason = REASON_DEST_VF;
      else if (!header_result.r2p_hit)
        last_reason = REASON_R2P_MISS;
      else if (header_result.uncorrectable)
        last_reason = REASON_ECC;
      else if (hop_in == 8'd1)
        last_reason = REASON_HOP_COUNT;
      else if (to_processor || listed_failed)
        last_reason = REASON_PAYLOAD;
      if (last_reason != REASON_NONE)
        return;

      // rebuilt frame
      hop_out = hop_in > 8'd1 ? hop_in - 8'd1 : egress.hop_limit;
      body = frame.data[header : length - 5];
      put_id_in(body, 1, header_result.p2r_real);
      put_id_in(body, 5, {egress.domain, egress.area, header_result.r2p_index});
      foreach (listed_at[listed])
        put_id_in(body, listed_at[listed] - header, listed_value[listed]);
      result.data.delete();
      if (egress.tag_vft) begin
        push_word(result, {RCTL_VFT, 2'd0, 4'd0, 2'd0, priority_value, destination_vf, 1'b0});
        push_word(result, {hop_out, 24'd0});
      end
      if (egress.tag_ifr) begin
        push_word(result, {RCTL_IFR, 2'd0, priority_value, 1'b0, hop_out != 8'd0, 5'd0, destination_vf});
        push_word(result, {8'd0, ingress_vf, 4'd0, hop_out});
      end
      foreach (body[index])
        result.data.push_back(body[index]);
    endfunction

    function void push_word(ifr_frame frame, logic [31:0] value);
      frame.data.push_back(value[31:24]);
      frame.data.push_back(value[23:16]);
      frame.data.push_back(value[15:8]);
      frame.data.push_back(value[7:0]);
    endfunction

    function void put_id_in(ref byte unsigned data[$], input int at, input logic [23:0] value);
      data[at]     = value[23:16];
      data[at + 1] = value[15:8];
      data[at + 2] = value[7:0];
    endfunction

    // Executes the commands of a configuration frame into its reply. Reads see the
    // tables before the frame, and the writes are committed only when allowed.
    function void configure(ifr_frame frame, ifr_frame result, bit commit);
      held_write_t held [$];
      int          beats;
      int          position;
      beats = frame.beats();
      position = 0;
      for (int beat = 2; beat <= beats - 2; beat++) begin
        int          base;
        logic [31:0] command;
        logic [3:0]  opcode;
        logic [3:0]  table_id;
        logic [7:0]  address;
        logic [63:0] data;
        logic [63:0] read_data;
        logic [7:0]  status;
        bit          has_data;
        base = 16 * beat;
        command = get_word(frame.data, base);
        opcode = command[31:28];
        table_id = command[27:24];
        address = command[7:0];
        data = {get_word(frame.data, base + 4), get_word(frame.data, base + 8)};
        read_data = '0;
        has_data = 1'b0;
        if (position >= MAX_COMMANDS)
          status = STATUS_SKIPPED;
        else if (opcode == OP_NONE)
          status = STATUS_DONE;
        else if (opcode > OP_RAW_READ || table_id > TABLE_COUNTER)
          status = STATUS_BAD_OP;
        else if (!address_in_range(table_id, address))
          status = STATUS_BAD_ADDR;
        else begin
          status = STATUS_DONE;
          if (opcode == OP_READ || opcode == OP_RAW_READ) begin
            has_data = 1'b1;
            read_data = read_table(table_id, address, opcode == OP_RAW_READ, status);
          end else begin
            held.push_back('{raw: opcode == OP_RAW_WRITE, table_id: table_id, address: address, data: data});
          end
        end
        result.data[base + 1] = status;
        if (has_data) begin
          put_word(result, base + 4, read_data[63:32]);
          put_word(result, base + 8, read_data[31:0]);
        end
        position++;
      end
      if (commit) begin
        foreach (held[index])
          write_table(held[index]);
        last_commits = held.size();
      end
    endfunction

    function bit address_in_range(logic [3:0] table_id, logic [7:0] address);
      case (table_id)
        TABLE_CONTEXT:  return int'(address) < VF_CONTEXTS;
        TABLE_PORT_VF,
        TABLE_COUNTER:  return address < 8'd4;
        default:        return 1'b1;
      endcase
    endfunction

    function logic [63:0] read_table(logic [3:0] table_id, logic [7:0] address, bit raw, inout logic [7:0] status);
      decoded_t entry;
      if (table_id <= TABLE_R2P3) begin
        if (raw)
          return r2p[table_id[1:0]][address];
        entry = read_r2p(int'(table_id), address);
        if (entry.uncorrectable)
          status = STATUS_ECC_ERROR;
        return entry.data;
      end
      if (table_id == TABLE_P2R0 || table_id == TABLE_P2R1) begin
        if (raw)
          return {16'd0, p2r[table_id == TABLE_P2R1][address]};
        entry = read_p2r({table_id == TABLE_P2R1, address});
        if (entry.uncorrectable)
          status = STATUS_ECC_ERROR;
        return entry.data;
      end
      case (table_id)
        TABLE_TEMPLATE: return {32'd0, templates[address]};
        TABLE_CONTEXT:  return context_word(contexts[int'(address)]);
        TABLE_PORT_VF:  return {52'd0, port_vf[address[1:0]]};
        default:        return {48'd0, counters[address[1:0]]};
      endcase
    endfunction

    function void write_table(held_write_t write);
      if (write.table_id <= TABLE_R2P3)
        r2p[write.table_id[1:0]][write.address] =
          write.raw ? write.data : secded_encode(write.data, R2P_DATA_BITS);
      else if (write.table_id == TABLE_P2R0 || write.table_id == TABLE_P2R1) begin
        logic [63:0] word;
        word = write.raw ? write.data : secded_encode(write.data, P2R_DATA_BITS);
        p2r[write.table_id == TABLE_P2R1][write.address] = word[47:0];
      end else if (write.table_id == TABLE_TEMPLATE) begin
        templates[write.address] = write.data[31:0];
        actions[write.address] = write.data[31:30];
      end else if (write.table_id == TABLE_CONTEXT)
        contexts[int'(write.address)] = context_from_word(write.data);
      else if (write.table_id == TABLE_PORT_VF)
        port_vf[write.address[1:0]] = write.data[11:0];
      else
        counters[write.address[1:0]] = write.data[15:0];
    endfunction
  endclass

endpackage
