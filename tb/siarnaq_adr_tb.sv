// siarnaq-adr testbench

`timescale 1ns/1ps

module siarnaq_adr_tb;

  localparam int DEPTH = 1 << 20;
  localparam int AHB_DEPTH = 1 << 16;
  localparam int REPORT_LIMIT = 20;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int WATCHDOG_SLACK = 20000;
  localparam real FABRIC_HALF_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // Bit 71 never comes from a 17-digit line, so it marks an unread entry.
  localparam logic [71:0] UNREAD = {1'b1, 71'd0};

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h04;
  localparam logic [7:0] OP_READ_ERROR = 8'h05;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h06;
  localparam logic [7:0] OP_FIGURE = 8'h07;
  localparam logic [7:0] OP_CHOOSE = 8'h08;
  localparam logic [7:0] OP_INGEST = 8'h09;
  localparam logic [7:0] OP_WAIT = 8'h0A;

  localparam logic [11:0] BEATS_OFFSET = 12'h030;
  localparam int POLL_LIMIT = 2000;

  // Design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic        smp_trigger;
  logic [63:0] rl_data;
  logic        rl_valid;
  logic        rl_last;
  logic        rl_ready;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        ahb_hsel;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [11:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // Vectors
  logic [71:0]  stim_lines [0:DEPTH-1];
  logic [71:0]  expect_lines [0:DEPTH-1];
  logic [71:0]  alternate_lines [0:DEPTH-1];
  logic [127:0] ahb_lines [0:AHB_DEPTH-1];

  string test_name;
  real   period_ns = 8.695;
  int    run_length = 0;
  bit    has_alternate = 1'b0;
  bit    use_alternate = 1'b0;
  bit    ready_to_run = 1'b0;
  bit    core_checked = 1'b0;

  // Run state
  int cycle = -1;
  int fault_count = 0;
  int ahb_op_count = 0;
  int ahb_op_index = 0;
  bit ahb_done = 1'b0;
  bit fabric_clock_seen = 1'b0;
  bit fabric_released = 1'b0;
  bit sequential = 1'b0;

  // Core-side history
  logic [67:0] applied = '0;
  logic [2:0]  reset_history = 3'b000;
  logic        last_valid = 1'b0;
  logic        last_last = 1'b0;
  logic [63:0] last_data = '0;
  int          since_reset_rise = -1;
  int          beats_driven = 0;
  int          first_counted_cycle = -1;
  int          last_beat_cycle = -1;

  assign ahb_hready = ahb_hreadyout;

  siarnaq_adr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_trigger  (smp_trigger),
    .rl_data      (rl_data),
    .rl_valid     (rl_valid),
    .rl_last      (rl_last),
    .rl_ready     (rl_ready),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  adr_ahb_master #(
    .DRIVE_DELAY_NS(DRIVE_DELAY_NS)
  ) master (
    .clk      (fabric_clk),
    .hsel     (ahb_hsel),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .haddr    (ahb_haddr),
    .hwdata   (ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata)
  );

  // Report and finish
  task automatic finish_run();
    $display("checked %0d of %0d cycles, %0d of %0d AHB operations, %0d errors",
             cycle + 1, run_length, ahb_op_index, ahb_op_count, fault_count);
    if (fault_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic report(input string text);
    fault_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (fault_count >= REPORT_LIMIT) begin
      $display("stopping after %0d errors", REPORT_LIMIT);
      finish_run();
    end
  endtask

  // Apply one stimulus line
  task automatic drive(input logic [67:0] line);
    applied = line;
    rl_ready = line[67];
    smp_trigger = line[66];
    smp_valid = line[65];
    core_rst_n = line[64];
    smp_data = line[63:0];
  endtask

  // Count beats for the ingest figures
  task automatic count_beat(input logic [67:0] line, input int at_cycle);
    if (!line[64]) begin
      since_reset_rise = -1;
      beats_driven = 0;
      first_counted_cycle = -1;
      last_beat_cycle = -1;
    end else begin
      since_reset_rise++;
      if (since_reset_rise == 2)
        first_counted_cycle = at_cycle;
      if (since_reset_rise >= 2 && line[65]) begin
        beats_driven++;
        last_beat_cycle = at_cycle;
      end
    end
  endtask

  // Load the test
  initial begin
    string folder;
    string cases_folder;
    int probe;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      $display("ERROR +period_ns must be positive");
      $display("BENCH FAIL");
      $finish;
    end
    // take the vectors from tests/cases unless +cases names another folder
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    folder = {cases_folder, "/", test_name, "/"};
    $display("test %s, core clock %0.3f ns, fabric clock %0.3f ns", test_name, period_ns,
             2.0 * FABRIC_HALF_NS);

    // Read the core vectors
    for (int i = 0; i < DEPTH; i++)
      stim_lines[i] = UNREAD;
    $readmemh({folder, "stim.hex"}, stim_lines);
    while (run_length < DEPTH && stim_lines[run_length] !== UNREAD)
      run_length++;
    if (run_length == 0 || run_length == DEPTH) begin
      $display("ERROR %sstim.hex has %0d lines, outside 1 to %0d", folder, run_length, DEPTH - 1);
      $display("BENCH FAIL");
      $finish;
    end
    expect_lines[run_length - 1] = UNREAD;
    $readmemh({folder, "expect.hex"}, expect_lines);
    if (expect_lines[run_length - 1] === UNREAD) begin
      $display("ERROR %sexpect.hex is shorter than stim.hex", folder);
      $display("BENCH FAIL");
      $finish;
    end
    probe = $fopen({folder, "expect_alt.hex"}, "r");
    if (probe != 0) begin
      $fclose(probe);
      has_alternate = 1'b1;
      alternate_lines[run_length - 1] = UNREAD;
      $readmemh({folder, "expect_alt.hex"}, alternate_lines);
      if (alternate_lines[run_length - 1] === UNREAD) begin
        $display("ERROR %sexpect_alt.hex is shorter than stim.hex", folder);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // Read the AHB operations
    for (int i = 0; i < AHB_DEPTH; i++)
      ahb_lines[i] = '1;
    $readmemh({folder, "ahb.hex"}, ahb_lines);
    while (ahb_op_count < AHB_DEPTH && ahb_lines[ahb_op_count] !== '0) begin
      if ($isunknown(ahb_lines[ahb_op_count]) || ahb_lines[ahb_op_count] === '1) begin
        $display("ERROR %sahb.hex has no closing line of zeros", folder);
        $display("BENCH FAIL");
        $finish;
      end
      ahb_op_count++;
    end
    if (ahb_op_count == AHB_DEPTH) begin
      $display("ERROR %sahb.hex holds more than %0d operations", folder, AHB_DEPTH - 1);
      $display("BENCH FAIL");
      $finish;
    end
    if (has_alternate)
      $display("%0d core cycles, %0d AHB operations, alternate expectation present", run_length,
               ahb_op_count);
    else
      $display("%0d core cycles, %0d AHB operations", run_length, ahb_op_count);

    // Pull both resets low just after time 0, so that registers with an
    // asynchronous reset see a falling edge even in a two-state simulator.
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b0;
    drive(stim_lines[0][67:0]);
    ready_to_run = 1'b1;
  end

  // Generate the core clock
  initial begin : core_clock
    real high_ns;

    wait (ready_to_run);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Generate the fabric clock
  initial begin : fabric_clock
    wait (ready_to_run);
    forever begin
      #(FABRIC_HALF_NS) fabric_clk = 1'b1;
      #(FABRIC_HALF_NS) fabric_clk = 1'b0;
    end
  end

  // Count core cycles
  always @(posedge core_clk)
    cycle = cycle + 1;

  // Compare and drive the core side
  always @(negedge core_clk) begin : core_side
    logic [71:0] expected;
    logic        in_reset;
    logic        held;

    in_reset = reset_history != 3'b111;

    // Start checking once two edges have seen the core reset, because a
    // register on the synchronized reset may hold its start value until then.
    if (reset_history[1:0] == 2'b00)
      core_checked = 1'b1;

    // Compare with the expectation
    if (core_checked && cycle < run_length) begin
      expected = use_alternate ? alternate_lines[cycle] : expect_lines[cycle];
      if (rl_valid !== expected[64]
          || (expected[64] && (rl_data !== expected[63:0] || rl_last !== expected[65])))
        report($sformatf("expected valid %b last %b data %h, got valid %b last %b data %h",
                         expected[64], expected[65], expected[63:0], rl_valid, rl_last,
                         rl_data));
    end

    // Check the link on its own
    if (core_checked && $isunknown(rl_valid))
      report($sformatf("rl_valid is %b", rl_valid));
    if (core_checked && in_reset && rl_valid !== 1'b0)
      report("rl_valid high while the core is in reset");
    held = core_checked && last_valid && applied[67] === 1'b0 && reset_history[0] === 1'b1;
    if (held && (rl_valid !== 1'b1 || rl_last !== last_last || rl_data !== last_data))
      report($sformatf("link word changed while stalled: valid %b last %b data %h, was last %b data %h",
                       rl_valid, rl_last, rl_data, last_last, last_data));
    last_valid = rl_valid === 1'b1;
    last_last = rl_last;
    last_data = rl_data;

    // Apply the next line
    if (cycle >= 0 && cycle < run_length)
      drive(stim_lines[cycle][67:0]);
    if (cycle >= 0) begin
      reset_history = {reset_history[1:0], applied[64]};
      count_beat(applied, cycle);
    end

    // Show progress
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
      $display("cycle %0d of %0d, AHB operation %0d of %0d, %0d errors", cycle, run_length,
               ahb_op_index, ahb_op_count, fault_count);

    // End the run
    if (cycle >= run_length - 1 && !core_checked) begin
      report("the stimulus never held core_rst_n low for two edges");
      finish_run();
    end
    if (cycle >= run_length - 1 && ahb_done)
      finish_run();
    if (cycle >= run_length + WATCHDOG_SLACK) begin
      report($sformatf("watchdog expired with AHB operation %0d of %0d pending", ahb_op_index,
                       ahb_op_count));
      finish_run();
    end
  end

  // Check the slave outputs on their own
  always @(negedge fabric_clk) begin
    if (fabric_clock_seen && fabric_rst_n === 1'b0
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0))
      report($sformatf("in fabric reset hreadyout %b hresp %b hrdata %h", ahb_hreadyout,
                       ahb_hresp, ahb_hrdata));
    if (fabric_released && $isunknown({ahb_hreadyout, ahb_hresp}))
      report($sformatf("hreadyout %b hresp %b after the fabric reset", ahb_hreadyout, ahb_hresp));
  end

  always @(posedge fabric_clk)
    fabric_clock_seen <= 1'b1;

  // Perform one transfer and report its faults
  task automatic access(input logic write, input logic [2:0] size, input logic [11:0] address,
                        input logic [31:0] wdata, input bit expect_error,
                        output logic [31:0] rdata);
    logic  error;
    string fault;

    master.transfer(write, sequential, size, address, wdata, rdata, error, fault);
    if (fault != "")
      report($sformatf("AHB operation %0d at %h: %s", ahb_op_index, address, fault));
    else if (error != expect_error)
      report($sformatf("AHB operation %0d at %h: %s response, %s expected", ahb_op_index,
                       address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  // Run the AHB operations
  initial begin : ahb_side
    logic [127:0] line;
    logic [31:0]  start;
    logic [7:0]   kind;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  rdata;
    logic [31:0]  value;
    int           reads;
    real          span_us;

    wait (ready_to_run);

    // Leave the fabric reset at the fifth edge
    repeat (5) @(posedge fabric_clk);
    #(DRIVE_DELAY_NS) fabric_rst_n = 1'b1;
    fabric_released = 1'b1;

    for (ahb_op_index = 0; ahb_op_index < ahb_op_count; ahb_op_index++) begin
      line = ahb_lines[ahb_op_index];
      start = line[127:96];
      sequential = line[95];
      kind = {1'b0, line[94:88]};
      address = line[75:64];
      data = line[63:32];
      mask = line[31:0];

      // Wait for the start cycle
      while (cycle < 0 || 32'(cycle) < start)
        @(posedge fabric_clk);

      case (kind)
        OP_WRITE:
          access(1'b1, 3'd2, address, data, 1'b0, rdata);

        OP_READ: begin
          access(1'b0, 3'd2, address, '0, 1'b0, rdata);
          if ((rdata & mask) !== (data & mask))
            report($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata,
                             data, mask));
        end

        OP_POLL: begin
          reads = 0;
          do begin
            access(1'b0, 3'd2, address, '0, 1'b0, rdata);
            reads++;
          end while ((rdata & mask) !== (data & mask) && reads < POLL_LIMIT);
          if ((rdata & mask) !== (data & mask))
            report($sformatf("poll of %h gave %h after %0d reads, expected %h under mask %h",
                             address, rdata, reads, data, mask));
        end

        OP_WRITE_ERROR:
          access(1'b1, mask[2:0], address, data, 1'b1, rdata);

        OP_READ_ERROR:
          access(1'b0, mask[2:0], address, '0, 1'b1, rdata);

        // Release just after the edge that ends the count, so that the next
        // transfer can start in the first cycle after the reset.
        OP_FABRIC_RESET: begin
          $display("fabric reset for %0d cycles at core cycle %0d", data, cycle);
          #(DRIVE_DELAY_NS);
          fabric_released = 1'b0;
          fabric_rst_n = 1'b0;
          repeat (data == 0 ? 1 : data) @(posedge fabric_clk);
          #(DRIVE_DELAY_NS);
          fabric_rst_n = 1'b1;
          fabric_released = 1'b1;
        end

        OP_FIGURE: begin
          access(1'b0, 3'd2, address, '0, 1'b0, rdata);
          value = (rdata >> data[4:0]) & mask;
          case (data[15:8])
            8'd1: $display("FIGURE tile_cycles %0d", value);
            8'd2: $display("FIGURE step_cycles %0d", value);
            8'd3: $display("FIGURE step_cycles_contended %0d", value);
            default: report($sformatf("FIGURE operation with unknown name %0d", data[15:8]));
          endcase
        end

        OP_CHOOSE: begin
          access(1'b0, 3'd2, address, '0, 1'b0, rdata);
          if ((rdata & mask) === (data & mask)) begin
            if (!has_alternate)
              report("CHOOSE selects expect_alt.hex, which is missing");
            use_alternate = has_alternate;
            $display("read %h from %h, comparing with expect_alt.hex from cycle %0d", rdata,
                     address, cycle + 1);
          end else begin
            $display("read %h from %h, comparing with expect.hex", rdata, address);
          end
        end

        OP_INGEST: begin
          access(1'b0, 3'd2, BEATS_OFFSET, '0, 1'b0, rdata);
          $display("FIGURE dropped_beats %0d", beats_driven - int'(rdata));
          if (last_beat_cycle < first_counted_cycle || first_counted_cycle < 0) begin
            $display("FIGURE ingest_msps 0");
          end else begin
            span_us = real'(last_beat_cycle - first_counted_cycle + 1) * period_ns / 1000.0;
            $display("FIGURE ingest_msps %0d", longint'($floor(8.0 * real'(rdata) / span_us)));
          end
        end

        OP_WAIT: ;

        default:
          report($sformatf("AHB operation %0d has unknown kind %h", ahb_op_index, kind));
      endcase
    end

    ahb_done = 1'b1;
  end

endmodule
