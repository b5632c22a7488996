// Fields of the lowest-numbered matching entry, through a balanced tree of 2:1 selections
module ifr_priority_select #(
  parameter int COUNT = 32,
  parameter int WIDTH = 25
) (
  input  logic [COUNT-1:0]            match,
  input  logic [COUNT-1:0][WIDTH-1:0] fields,
  output logic                        found,
  output logic [WIDTH-1:0]            selected
);
  localparam int LEAVES = 2 ** $clog2(COUNT);

  // heap order: node n has the children 2n and 2n+1, entry i is leaf LEAVES+i
  logic [2*LEAVES-1:1]            node_found;
  logic [2*LEAVES-1:1][WIDTH-1:0] node_fields;

  for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
    if (index < COUNT) begin : g_entry
      assign node_found[LEAVES + index] = match[index];
      assign node_fields[LEAVES + index] = fields[index];
    end else begin : g_padding
      assign node_found[LEAVES + index] = 1'b0;
      assign node_fields[LEAVES + index] = '0;
    end
  end

  // the lower child wins when it has a match
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    assign node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
    assign node_fields[node] = node_found[2 * node] ? node_fields[2 * node] : node_fields[2 * node + 1];
  end

  assign found = node_found[1];
  assign selected = node_fields[1];
endmodule
