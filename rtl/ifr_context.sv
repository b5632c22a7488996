// Virtual-fabric contexts in flops, with a configuration read port and two
// VF_ID compare ports. A compare port returns the fields of the lowest-numbered
// valid context with the VF_ID it is given, through a tree of 2:1 selections
// rather than a priority chain. Every context has its own clock gate, opened
// only for a write to it.
module ifr_context
  import ifr_pkg::*;
#(
  parameter int VF_CONTEXTS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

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
    logic     gated_clk;
    context_t stored;

    ifr_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (write && write_address == 8'(index)),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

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

  // lowest match
  logic [VF_CONTEXTS-1:0][14:0]                        proxy_fields;
  logic [VF_CONTEXTS-1:0][$bits(egress_context_t)-1:0] egress_fields;

  for (genvar index = 0; index < VF_CONTEXTS; index++) begin : g_fields
    assign proxy_fields[index] = {contexts[index].fields.domain, contexts[index].fields.area};
    assign egress_fields[index] = contexts[index].fields;
  end

  ifr_priority_select #(
    .COUNT (VF_CONTEXTS),
    .WIDTH (15)
  ) u_ingress_select (
    .match    (ingress_match),
    .fields   (proxy_fields),
    .found    (ingress_found),
    .selected ({ingress_domain, ingress_area})
  );

  ifr_priority_select #(
    .COUNT (VF_CONTEXTS),
    .WIDTH ($bits(egress_context_t))
  ) u_egress_select (
    .match    (egress_match),
    .fields   (egress_fields),
    .found    (egress_found),
    .selected (egress)
  );
endmodule
