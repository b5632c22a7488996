// Shared types and constants of ifr_engine
package ifr_pkg;

  // stream beat, as on the ports
  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [1:0]   empty;
    logic [3:0]   sof;
    logic [2:0]   eof;
    logic [1:0]   port;
    logic         cp;
  } beat_t;

  // pipeline position: a beat or the empty slot behind a frame that may grow
  typedef struct packed {
    beat_t beat;
    logic  slot;
  } entry_t;

  // lookup kinds on the table port
  typedef enum logic [1:0] {
    LK_HEADER  = 2'd0,
    LK_PAYLOAD = 2'd1,
    LK_CONFIG  = 2'd2
  } lookup_kind_t;

  // configuration tables
  localparam logic [3:0] TABLE_R2P0     = 4'd0;
  localparam logic [3:0] TABLE_R2P3     = 4'd3;
  localparam logic [3:0] TABLE_P2R0     = 4'd4;
  localparam logic [3:0] TABLE_P2R1     = 4'd5;
  localparam logic [3:0] TABLE_TEMPLATE = 4'd6;
  localparam logic [3:0] TABLE_CONTEXT  = 4'd7;
  localparam logic [3:0] TABLE_PORT_VF  = 4'd8;
  localparam logic [3:0] TABLE_COUNTER  = 4'd9;

  // configuration opcodes
  localparam logic [3:0] OP_NONE      = 4'd0;
  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_READ      = 4'd2;
  localparam logic [3:0] OP_RAW_WRITE = 4'd3;
  localparam logic [3:0] OP_RAW_READ  = 4'd4;

  // command status
  localparam logic [7:0] STATUS_DONE      = 8'h00;
  localparam logic [7:0] STATUS_BAD_OP    = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDR  = 8'h02;
  localparam logic [7:0] STATUS_SKIPPED   = 8'h03;
  localparam logic [7:0] STATUS_ECC_ERROR = 8'h04;

  // template actions
  localparam logic [1:0] ACTION_CP      = 2'd0;
  localparam logic [1:0] ACTION_PASS    = 2'd1;
  localparam logic [1:0] ACTION_REWRITE = 2'd2;

  // delimiter codes
  localparam logic [2:0] EOF_N   = 3'd0;
  localparam logic [2:0] EOF_T   = 3'd1;
  localparam logic [2:0] EOF_NI  = 3'd2;
  localparam logic [2:0] EOF_A   = 3'd3;
  localparam logic [2:0] EOF_DT  = 3'd4;
  localparam logic [2:0] EOF_DTI = 3'd5;
  localparam logic [2:0] EOF_RT  = 3'd6;
  localparam logic [2:0] EOF_RTI = 3'd7;

  localparam int MAX_COMMANDS = 4;
  localparam int MAX_LISTED   = 8;

  // egress context fields that the beat path needs
  typedef struct packed {
    logic [7:0]  domain;
    logic [6:0]  area;
    logic        tag_vft;
    logic        tag_ifr;
    logic [7:0]  hop_limit;
  } egress_context_t;

  // header lookup result, in the cycle the frame's first beat would be in MT
  typedef struct packed {
    logic            forward;
    logic [3:0]      reason;
    logic [23:0]     real_did;
    logic [23:0]     proxy_sid;
    logic [11:0]     dest_vf;
    logic [11:0]     ingress_vf;
    egress_context_t egress;
  } header_result_t;

  // payload ID lookup result, finished by the beat path with the frame's egress context
  typedef struct packed {
    logic        proxy;
    logic        hit;
    logic        uncorrectable;
    logic [11:0] dest_vf;
    logic [23:0] value;
  } payload_result_t;

  // one listed ID for the aligner
  typedef struct packed {
    logic        valid;
    logic [4:0]  body_word;
    logic [23:0] id;
  } listed_id_t;

  // configuration reply of one command
  typedef struct packed {
    logic [7:0]  status;
    logic        has_data;
    logic [63:0] data;
  } reply_t;

  // what the aligner needs of a frame, valid while its first beat is in MT
  typedef struct packed {
    logic         cp;
    logic         config_frame;
    logic [1:0]   old_ext;
    logic [1:0]   new_ext;
    logic [127:0] new_header;
    logic [23:0]  did;
    logic [23:0]  sid;
    listed_id_t [MAX_LISTED-1:0] listed;
  } frame_params_t;

endpackage
