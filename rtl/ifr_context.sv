// Virtual-fabric contexts in flops, with a configuration read port and two
// VF_ID compare ports. Each compare port returns the lowest-numbered valid
// context whose VF_ID matches, or found low and zero fields when none does.
// Every context sits behind its own clock gate, opened only for its write.
module ifr_context
  import ifr_pkg::*;
#(
  parameter int VF_CONTEXTS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            write,
  input  logic [7:0]      write_address,
  input  logic [37:0]     write_fields,

  input  logic [7:0]      read_address,
  output logic [37:0]     read_fields,

  input  logic [11:0]     ingress_vf,
  output logic            ingress_found,
  output logic [7:0]      ingress_domain,
  output logic [6:0]      ingress_area,

  input  logic [11:0]     egress_vf,
  output logic            egress_found,
  output egress_context_t egress
);
  typedef struct packed {
    logic            valid;
    logic [11:0]     vf_id;
    egress_context_t fields;
  } context_t;

  context_t [VF_CONTEXTS-1:0] contexts;

  // storage
  for (genvar index = 0; index < VF_CONTEXTS; index++) begin : g_context
    logic gated_clk;

    ifr_clock_gate u_context_gate (
      .clk     (clk),
      .enable  (write && write_address == 8'(index)),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    context_t stored;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_fields;
      end
    end

    assign contexts[index] = stored;
  end

  // configuration read
  always_comb begin
    read_fields = '0;
    for (int index = 0; index < VF_CONTEXTS; index++) begin
      read_fields |= contexts[index] & {$bits(context_t){read_address == 8'(index)}};
    end
  end

  // compare
  logic [VF_CONTEXTS-1:0] ingress_match;
  logic [VF_CONTEXTS-1:0] egress_match;

  for (genvar index = 0; index < VF_CONTEXTS; index++) begin : g_compare
    assign ingress_match[index] = contexts[index].valid && contexts[index].vf_id == ingress_vf;
    assign egress_match[index] = contexts[index].valid && contexts[index].vf_id == egress_vf;
  end

  // lowest match only
  logic [VF_CONTEXTS-1:0] ingress_first;
  logic [VF_CONTEXTS-1:0] egress_first;

  assign ingress_first[0] = ingress_match[0];
  assign egress_first[0] = egress_match[0];

  for (genvar index = 1; index < VF_CONTEXTS; index++) begin : g_first
    assign ingress_first[index] = ingress_match[index] && !(|ingress_match[index-1:0]);
    assign egress_first[index] = egress_match[index] && !(|egress_match[index-1:0]);
  end

  assign ingress_found = |ingress_match;
  assign egress_found = |egress_match;

  // select fields
  always_comb begin
    ingress_domain = '0;
    ingress_area = '0;
    egress = '0;
    for (int index = 0; index < VF_CONTEXTS; index++) begin
      ingress_domain |= contexts[index].fields.domain & {8{ingress_first[index]}};
      ingress_area |= contexts[index].fields.area & {7{ingress_first[index]}};
      egress |= contexts[index].fields & {$bits(egress_context_t){egress_first[index]}};
    end
  end
endmodule
