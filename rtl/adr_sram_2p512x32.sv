// Raster bank SRAM wrapper

module adr_sram_2p512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic port_a_enable;
  logic port_b_enable;
  logic [31:0] port_b_read_data;

  // keep the array still while the chains shift
  assign port_a_enable = read_enable & ~scan_en;
  assign port_b_enable = write_enable & ~scan_en;

  // port A reads and port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_read_data),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
