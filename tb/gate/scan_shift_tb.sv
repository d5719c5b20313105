// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam int REPORT_LIMIT = 5;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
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
    .rl_ready      (1'b0),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks in phase
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) fabric_clk = ~fabric_clk;

  int expected_length [CHAINS];
  int longest = 0;
  int flush_cycles;
  int walking_cycle;
  int random_start;
  int random_cycles;
  int total_cycles;
  bit sent [CHAINS][];
  logic received [CHAINS][];
  int failures = 0;

  // Read the lengths that the layout recorded
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected_length[i])) begin
        $display("ERROR no +length%0d given", i);
        $fatal(1, "chain lengths missing");
      end
      if (expected_length[i] > longest) longest = expected_length[i];
    end
  end

  // Build the stimulus
  task automatic make_pattern();
    int unsigned seed;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    flush_cycles = longest + 8;
    walking_cycle = flush_cycles;
    random_start = walking_cycle + 2 * longest + 8;
    random_cycles = 2 * longest + 64;
    total_cycles = random_start + random_cycles + longest + 8;
    for (int i = 0; i < CHAINS; i++) begin
      sent[i] = new[total_cycles];
      received[i] = new[total_cycles];
      for (int k = 0; k < total_cycles; k++) begin
        sent[i][k] = (k == walking_cycle) ||
                     (k >= random_start && k < random_start + random_cycles && $urandom_range(1, 0) == 1);
      end
    end
    $display("pattern: %0d flush, one walking one at cycle %0d, %0d random bits from cycle %0d, %0d cycles in all",
             flush_cycles, walking_cycle, random_cycles, random_start, total_cycles);
  endtask

  // Check one chain against its recorded length
  task automatic check_chain(int i);
    int length = expected_length[i];
    int measured = -1;
    int unknown = 0;
    int mismatches = 0;
    int compared = 0;

    for (int k = walking_cycle + 1; k < random_start; k++) begin
      if (received[i][k] === 1'b1) begin
        measured = k - walking_cycle;
        break;
      end
    end

    for (int k = length; k < total_cycles; k++) begin
      compared++;
      if (received[i][k] !== 1'b0 && received[i][k] !== 1'b1) begin
        unknown++;
        if (unknown <= REPORT_LIMIT)
          $display("ERROR chain %0d: scan_out is %b at cycle %0d", i, received[i][k], k);
      end else if (received[i][k] !== sent[i][k - length]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("ERROR chain %0d: cycle %0d gave %b, %0d cycles after %b went in",
                   i, k, received[i][k], length, sent[i][k - length]);
      end
    end

    if (measured != length || unknown != 0 || mismatches != 0) begin
      failures++;
      $display("FAIL chain %0d: recorded %0d, walking one after %0d cycles, %0d of %0d bits unknown, %0d wrong",
               i, length, measured, unknown, compared, mismatches);
    end else begin
      $display("PASS chain %0d: %0d flops, walking one after %0d cycles, %0d bits compared",
               i, length, measured, compared);
    end
  endtask

  // Reset, shift and check
  initial begin
    #1;
    make_pattern();

    // Pulse both resets away from the clock edges; test_mode takes them to the flops directly.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(HALF_PERIOD_NS / 2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("resets released at %0t, shifting", $time);

    for (int k = 0; k < total_cycles; k++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        received[i][k] = scan_out[i];
        scan_in[i] = sent[i][k];
      end
      if (k > 0 && k % 1000 == 0) $display("cycle %0d of %0d", k, total_cycles);
    end

    for (int i = 0; i < CHAINS; i++) check_chain(i);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
