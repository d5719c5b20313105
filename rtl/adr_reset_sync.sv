// Reset synchronizer

module adr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // let the reset port drive the registers directly under test
  assign rst_n = test_mode ? async_rst_n : released;

endmodule
