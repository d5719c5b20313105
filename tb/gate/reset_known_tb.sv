// Known outputs after reset

`timescale 1ns/1ps

module reset_known_tb;

  localparam real CORE_HALF_NS = 20.0;
  localparam real FABRIC_HALF_NS = 25.0;
  localparam int RESET_CYCLES = 5;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [7:0]  scan_out;
  logic [63:0] rl_data;
  logic        rl_valid;
  logic        rl_last;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  siarnaq_adr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_data      (64'd0),
    .smp_valid     (1'b0),
    .smp_trigger   (1'b0),
    .rl_data       (rl_data),
    .rl_valid      (rl_valid),
    .rl_last       (rl_last),
    .rl_ready      (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_haddr     (12'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run the clocks at unrelated periods
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  int run_cycles = 400;
  bit released = 1'b0;
  int samples = 0;
  int unknown = 0;

  // Check the control outputs at a clock's falling edge
  task automatic check_outputs(string clock);
    logic [3:0] outputs = {rl_valid, rl_last, ahb_hreadyout, ahb_hresp};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("ERROR at %0t (%s): rl_valid %b, rl_last %b, ahb_hreadyout %b, ahb_hresp %b",
                 $time, clock, rl_valid, rl_last, ahb_hreadyout, ahb_hresp);
    end
  endtask

  always @(negedge core_clk) if (released) check_outputs("core_clk");
  always @(negedge fabric_clk) if (released) check_outputs("fabric_clk");

  // Reset, run and judge
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    #1;
    $display("at start: rl_valid %b, rl_last %b, ahb_hreadyout %b, ahb_hresp %b",
             rl_valid, rl_last, ahb_hreadyout, ahb_hresp);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF_NS / 2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0t, running %0d core cycles", $time, run_cycles);

    for (int k = 1; k <= run_cycles; k++) begin
      @(posedge core_clk);
      if (k % 100 == 0) $display("cycle %0d, %0d samples, %0d unknown", k, samples, unknown);
    end
    @(negedge core_clk);

    if (unknown == 0 && samples > 0) begin
      $display("%0d samples of rl_valid, rl_last, ahb_hreadyout and ahb_hresp, none unknown", samples);
      $display("RESET KNOWN PASS");
    end else begin
      $error("%0d of %0d samples unknown", unknown, samples);
      $display("RESET KNOWN FAIL");
    end
    $finish;
  end

endmodule
