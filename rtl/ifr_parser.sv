// Extended headers, frame class and header fields from the parse window.
// The extended headers lie in the first beat, so they are decoded while that beat
// is the next beat and registered as it enters PA. The frame header may reach into
// the second beat, so R_CTL, TYPE, D_ID and S_ID are taken from the window when the
// first beat is in PA and the second is next. That cycle accepts the frame: the
// header lookup is issued and the frame's class is recorded.
module ifr_parser
  import ifr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             next_valid,
  input  entry_t           next,
  input  logic             next_take,
  input  logic             pa_valid,
  input  entry_t           pa,
  input  logic [3:0][11:0] port_vf,
  input  logic             commit_busy,

  output logic             hold_pa,
  output logic             accept,
  output logic             header_select,
  output logic             header_request,
  output logic [11:0]      header_vf,
  output logic [23:0]      header_sid,
  output logic [23:0]      header_did,

  output logic             frame_accepted,
  output logic             frame_config,
  output logic             frame_exception,
  output logic             frame_candidate,
  output logic             frame_name_server,
  output logic [1:0]       frame_old_ext,
  output logic [7:0]       frame_hop,
  output logic [2:0]       frame_priority,
  output logic [11:0]      frame_ingress_vf
);
  localparam logic [7:0] RCTL_VFT = 8'h50;
  localparam logic [7:0] RCTL_IFR = 8'h51;

  // first beat, seen as the next beat
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][7:0] first_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             ext_first;
  logic             ext_second;
  logic             vft_first;
  logic             vft_second;
  logic             ifr_first;
  logic             ifr_second;
  logic [7:0]       vft_byte2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       vft_byte3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       vft_byte4;
  logic             ifr_hop_valid;
  logic [7:0]       ifr_hop;
  logic [7:0]       first_hop;

  assign first_byte = next.beat.data;

  assign ext_first  = first_byte[0] == RCTL_VFT || first_byte[0] == RCTL_IFR;
  assign ext_second = ext_first && (first_byte[8] == RCTL_VFT || first_byte[8] == RCTL_IFR);
  assign vft_first  = first_byte[0] == RCTL_VFT;
  assign vft_second = ext_first && !vft_first && first_byte[8] == RCTL_VFT;
  assign ifr_first  = first_byte[0] == RCTL_IFR;
  assign ifr_second = ext_first && !ifr_first && first_byte[8] == RCTL_IFR;

  assign vft_byte2 = vft_first ? first_byte[2] : first_byte[10];
  assign vft_byte3 = vft_first ? first_byte[3] : first_byte[11];
  assign vft_byte4 = vft_first ? first_byte[4] : first_byte[12];

  assign ifr_hop_valid = (ifr_first && first_byte[1][1]) || (ifr_second && first_byte[9][1]);
  assign ifr_hop       = ifr_first ? first_byte[7] : first_byte[15];

  always_comb begin
    if (vft_first || vft_second) begin
      first_hop = vft_byte4;
    end else if (ifr_hop_valid) begin
      first_hop = ifr_hop;
    end else begin
      first_hop = 8'd0;
    end
  end

  // registered with the first beat
  logic        has_vft;
  logic [11:0] vft_vf;
  logic [2:0]  priority_field;
  logic [7:0]  hop;
  logic [1:0]  old_ext;
  logic        config_frame;
  logic        sequence_start;
  logic [1:0]  port;
  logic        first_clk;

  // first beat gate
  // It opens for a first beat that is offered, and next_take, which comes late,
  // stays the load condition.
  ifr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (next_valid && !next.slot && next.beat.first),
    .test_enable (test_enable),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      has_vft        <= 1'b0;
      vft_vf         <= 12'd0;
      priority_field <= 3'd0;
      hop            <= 8'd0;
      old_ext        <= 2'd0;
      config_frame   <= 1'b0;
      sequence_start <= 1'b0;
      port           <= 2'd0;
    end else if (next_take && !next.slot && next.beat.first) begin
      has_vft        <= vft_first || vft_second;
      vft_vf         <= {vft_byte2[4:0], vft_byte3[7:1]};
      priority_field <= (vft_first || vft_second) ? vft_byte2[7:5] : 3'd0;
      hop            <= first_hop;
      old_ext        <= {ext_second, ext_first && !ext_second};
      config_frame   <= !ext_first && first_byte[0][7:4] == 4'hF && next.beat.cp;
      sequence_start <= !next.beat.sof[3] && next.beat.sof[0];
      port           <= next.beat.port;
    end
  end

  // frame header from the window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][7:0] pa_byte;
  logic [15:0][7:0] next_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       rctl;
  logic [7:0]       type_field;

  assign pa_byte   = pa.beat.data;
  assign next_byte = next.beat.data;

  always_comb begin
    case (old_ext)
      2'd0: begin
        rctl       = pa_byte[0];
        type_field = pa_byte[8];
        header_did = {pa_byte[1], pa_byte[2], pa_byte[3]};
        header_sid = {pa_byte[5], pa_byte[6], pa_byte[7]};
      end
      2'd1: begin
        rctl       = pa_byte[8];
        type_field = next_byte[0];
        header_did = {pa_byte[9], pa_byte[10], pa_byte[11]};
        header_sid = {pa_byte[13], pa_byte[14], pa_byte[15]};
      end
      default: begin
        rctl       = next_byte[0];
        type_field = next_byte[8];
        header_did = {next_byte[1], next_byte[2], next_byte[3]};
        header_sid = {next_byte[5], next_byte[6], next_byte[7]};
      end
    endcase
  end

  assign header_vf = has_vft ? vft_vf : port_vf[port];

  // frame class
  logic window_reserved;
  logic window_link_request;
  logic window_link_reply;
  logic window_name_server;
  logic window_exception;
  logic window_candidate;

  assign window_reserved     = rctl[7:4] == 4'hF && !config_frame;
  assign window_link_request = rctl == 8'h22 && type_field == 8'h01;
  assign window_link_reply   = rctl == 8'h23 && type_field == 8'h01;
  assign window_name_server  = (rctl == 8'h02 || rctl == 8'h03) && type_field == 8'h20;
  assign window_candidate    = (window_link_request || window_name_server) && sequence_start;

  // Link-service replies and frames that continue a sequence go to the control
  // processor without a template.
  assign window_exception = window_reserved
                         || hop == 8'd1
                         || window_link_reply
                         || ((window_link_request || window_name_server) && !sequence_start);

  // accept
  logic accepted;

  assign header_select  = pa_valid && !pa.slot && pa.beat.first && !accepted;
  assign hold_pa        = header_select && (!next_valid || commit_busy);
  assign accept         = header_select && next_valid && !commit_busy;
  assign header_request = accept && !config_frame;

  logic        exception_held;
  logic        candidate_held;
  logic        name_server_held;
  logic [11:0] ingress_vf_held;
  logic        held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      if (next_take && !next.slot && next.beat.first) begin
        accepted <= 1'b0;
      end else if (accept) begin
        accepted <= 1'b1;
      end
    end
  end

  // class gate
  ifr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (header_select),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      exception_held   <= 1'b0;
      candidate_held   <= 1'b0;
      name_server_held <= 1'b0;
      ingress_vf_held  <= 12'd0;
    end else if (accept) begin
      exception_held   <= window_exception;
      candidate_held   <= window_candidate;
      name_server_held <= window_name_server;
      ingress_vf_held  <= header_vf;
    end
  end

  // The class is live from the window in the accept cycle and held after it.
  assign frame_exception   = accepted ? exception_held : window_exception;
  assign frame_candidate   = accepted ? candidate_held : window_candidate;
  assign frame_name_server = accepted ? name_server_held : window_name_server;
  assign frame_accepted    = accepted;
  assign frame_ingress_vf  = ingress_vf_held;
  assign frame_config      = config_frame;
  assign frame_old_ext     = old_ext;
  assign frame_hop         = hop;
  assign frame_priority    = priority_field;
endmodule
