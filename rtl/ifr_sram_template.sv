// Template macro with its write register and output register
module ifr_sram_template (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);
  // write register
  // A write reaches the macro in the cycle after it is issued, from flops
  // placed beside the macro, and the beat path makes no read in that cycle.
  logic        write_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write;
    end
  end

  // The address and data are clocked only for a write. They are read only in
  // the cycle after they load. Free-running, the same registers in
  // every wrapper would take the same word and be merged by synthesis into one
  // set far from most of the macros.
  logic write_clk;

  ifr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    held_address <= write_address;
    held_data <= write_data;
  end

  // read register
  // The macro's output changes only at the edge that takes a read, so the
  // output registers are clocked only at the edge after it.
  logic read_held;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read;
    end
  end

  ifr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_held),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  logic [7:0]  macro_address;
  logic [31:0] macro_data;

  assign macro_address = write_held ? held_address : read_address;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_held | read),
    .A_WEN       (write_held),
    .A_REN       (read),
    .A_ADDR      (macro_address),
    .A_DIN       (held_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture every output bit straight from the pin. The macro's clock-to-output
  // takes most of the period and leaves no room for logic in front of this register.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end
endmodule
