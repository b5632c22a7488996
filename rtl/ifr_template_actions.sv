// Action bits of the 256 templates in flops, one clock gate per 32 templates
module ifr_template_actions
  import ifr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       write,
  input  logic [7:0] write_address,
  input  logic [1:0] write_action,
  input  logic [7:0] read_address,
  output logic [1:0] read_action
);
  logic [255:0][1:0] actions;

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic             gated_clk;
    logic [31:0][1:0] stored;

    ifr_clock_gate u_action_gate (
      .clk         (clk),
      .enable      (write && write_address[7:5] == 3'(group)),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= {32{ACTION_CP}};
      end else begin
        stored[write_address[4:0]] <= write_action;
      end
    end

    assign actions[32 * group +: 32] = stored;
  end

  assign read_action = actions[read_address];
endmodule
