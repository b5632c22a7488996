// R2P bank addresses of the key {VF_ID, N_Port ID}
module ifr_hash (
  input  logic [11:0]     vf_id,
  input  logic [23:0]     id,
  output logic [3:0][7:0] address
);
  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    logic [15:0] doubled;
    doubled = {value, value};
    return doubled[15 - (amount % 8) -: 8];
  endfunction

  // key bytes
  logic [7:0] key0;
  logic [7:0] key1;
  logic [7:0] key2;
  logic [7:0] key3;
  logic [7:0] key4;

  assign key0 = id[7:0];
  assign key1 = id[15:8];
  assign key2 = id[23:16];
  assign key3 = vf_id[7:0];
  assign key4 = {4'b0, vf_id[11:8]};

  // one XOR tree per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign address[bank] = key0
                         ^ rotate_left(key1, 3 * bank)
                         ^ rotate_left(key2, 6 * bank)
                         ^ rotate_left(key3, 9 * bank)
                         ^ rotate_left(key4, 12 * bank);
  end
endmodule
