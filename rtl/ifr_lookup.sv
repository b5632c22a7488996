module ifr_lookup
  import ifr_pkg::*;
#(
  parameter int VF_CONTEXTS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  output logic            init_done,
  output logic [3:0][11:0] port_vf,

  input  logic            lk_valid,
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
endmodule
