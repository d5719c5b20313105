diff -ruN a/model/adr_model.py b/model/adr_model.py
--- a/model/adr_model.py
+++ b/model/adr_model.py
@@ -41,7 +41,7 @@
     "PERSIST": 0x101,
 }
 STEP_LIMIT = 0x0200_0000
-REVISION = 0x12
+REVISION = 0x13
 
 
 class ModelError(Exception):
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -30,6 +30,9 @@
     "RISE": 0x0C,
     "FAULT": 0x0D,
     "TEST_MODE": 0x0E,
+    "CORE_RESET": 0x0F,
+    "EITHER": 0x10,
+    "SWEEP_END": 0x11,
 }
 SEQUENTIAL = 0x80
 CORE_NS = 8.695
@@ -399,10 +402,10 @@
                 last_load = cycle
             elif kind == KINDS["WRITE"] and 0x010 <= address <= 0x024 and cycle - last_load < 30:
                 length = 14
-            elif kind in (KINDS["WATCH"], KINDS["RISE"]):
+            elif kind in (KINDS["WATCH"], KINDS["RISE"], KINDS["EITHER"]):
                 deadline = self.ops[number + 1][0] if number + 1 < len(self.ops) else self.cycle
                 length = max(2, math.ceil((deadline * CORE_NS - begin) / FABRIC_NS) + 2)
-            elif kind in (KINDS["FAULT"], KINDS["TEST_MODE"]):
+            elif kind in (KINDS["FAULT"], KINDS["TEST_MODE"], KINDS["CORE_RESET"], KINDS["SWEEP_END"]):
                 length = 0
             free = begin + length * FABRIC_NS
             starts[id(entry)] = math.ceil(begin / CORE_NS)
@@ -1688,9 +1691,9 @@
     def watch(self, name, value, mask=0xFFFF_FFFF):
         return self.add_op("WATCH", OFFSETS[name], value, mask, gap=0)
 
-    def rise(self, value, figure=False):
+    def rise(self, value, figure=False, measure=False):
         return self.add_op("RISE", OFFSETS["SELFTEST_RESULT"], value, RESULT_MASK, gap=0,
-                           argument=int(figure))
+                           argument=int(figure) | (int(measure) << 1))
 
     def end_watch(self, until):
         if until < self.cycle:
@@ -1705,7 +1708,7 @@
 
     # One test from START to DONE, with a fault planted until the solid
     # background is done, and with the AHB operations of during in mid-march
-    def test(self, fault=None, figure=False, during=None):
+    def test(self, fault=None, figure=False, during=None, measure=False):
         begin = self.cycle
         if fault is not None:
             self.plant(fault)
@@ -1721,7 +1724,7 @@
             self.watch("SELFTEST_RESULT", 0)
             self.end_watch(begin + FAULT_CYCLES)
             self.clear_fault()
-        self.rise(result, figure)
+        self.rise(result, figure, measure)
         self.end_watch(begin + DONE_WAIT)
         self.selftest_registers = {"SELFTEST": 0, "SELFTEST_RESULT": result}
         return result
@@ -2033,8 +2036,8 @@
 FAULT_MACROS = ("u_pyramid.u_mem0", "g_engine[1].u_engine.u_bank1")
 
 
-def case_tapeout_registers():
-    case = case_selftest_registers("tapeout/registers")
+def case_tapeout_registers(name="tapeout/registers"):
+    case = case_selftest_registers(name)
     case.run(100)
 
     # REVISION reads its value and ignores writes, POST at the same word index included
@@ -2168,6 +2171,78 @@
     return case
 
 
+# release 1.3 runs
+def case_metalfix_registers():
+    case = case_tapeout_registers("metalfix/registers")
+
+    # STEP drops bits 31:26 before its clamp
+    for value in (0x0400_0000, 0xFC00_0100, 0xFFFF_FFFF, 0x0400_0000):
+        case.write("STEP", value, gap=0)
+        case.read("STEP", gap=6)
+    case.write("STEP", 0xFC00_0100, gap=0)
+    case.read("POST", gap=0)
+    case.read("STEP", gap=6, sequential=True)
+    case.read("POST")
+    case.read("STEP")
+    case.run(20)
+    return case
+
+
+# The bench cannot see the end of a march before the fabric loads the result, and the model
+# bounds it only within about 290 core cycles, too wide to sweep with a march for every fabric
+# cycle. The run therefore measures the end on an unreset failing march, as the fabric cycle of
+# the first read that shows DONE, and sweeps the core reset around it. The three fabric cycles
+# before that read run from the edge at which the first synchronizer stage takes done to the
+# load edge, where release 1.2 loads cleared flags. From one march to the next that window moves
+# with the phase of the clocks by up to two fabric cycles, because the request enters the core on
+# a core edge and done returns on a fabric edge. The sweep covers the window moved both ways and
+# one cycle more on each side, so that each march of the sweep shows one outcome for sure at
+# either end.
+SWEEP_OFFSETS = range(-7, 3)
+SWEEP_RESET_CYCLES = 3
+
+
+def case_metalfix_result_reset():
+    case = SelftestCase("metalfix/result_reset", seed=4201)
+    case.valid_policy = lambda c: False
+    case.idle_data = 0
+    faults = random.Random(4202)
+    case.core_reset(20)
+    case.run(700)
+    case.read("SELFTEST_RESULT")
+
+    # measure the end of an unreset failing march
+    case.test(fault=pick_fault(faults, case.macros[0], "stuck"), measure=True)
+    case.read("SELFTEST_RESULT")
+
+    # one failing march for each reset, the result read in every fabric cycle around its end
+    for step, offset in enumerate(SWEEP_OFFSETS):
+        macro = case.macros[(step + 1) % len(case.macros)]
+        fault = pick_fault(faults, macro, "stuck")
+        result = case.expected_result(fault)
+        begin = case.cycle
+        case.log("core reset at %d fabric cycles from the end, fault in %s" % (offset, macro[0]))
+        case.plant(fault)
+        case.start()
+        case.watch("SELFTEST_RESULT", 0)
+        case.end_watch(begin + FAULT_CYCLES)
+        case.clear_fault()
+        case.add_op("CORE_RESET", 0, SWEEP_RESET_CYCLES, offset, gap=0)
+        case.add_op("EITHER", OFFSETS["SELFTEST_RESULT"], result, RESULT_MASK, gap=0)
+        case.end_watch(begin + DONE_WAIT)
+        case.selftest_registers = {"SELFTEST": 0, "SELFTEST_RESULT": None}
+        case.read("SELFTEST")
+    case.add_op("SWEEP_END", gap=0)
+
+    # a passing march clears the kept failure
+    case.run(100)
+    case.test(figure=True)
+    case.read("SELFTEST_RESULT")
+    case.read("STATUS")
+    case.run(20)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "core_reset": case_core_reset,
@@ -2189,6 +2264,8 @@
     "tapeout/registers": case_tapeout_registers,
     "tapeout/test_mode": case_tapeout_test_mode,
     "tapeout/faults": case_tapeout_faults,
+    "metalfix/registers": case_metalfix_registers,
+    "metalfix/result_reset": case_metalfix_result_reset,
 }
 
 
diff -ruN a/tb/siarnaq_adr_tb.sv b/tb/siarnaq_adr_tb.sv
--- a/tb/siarnaq_adr_tb.sv
+++ b/tb/siarnaq_adr_tb.sv
@@ -29,6 +29,9 @@
   localparam logic [7:0] OP_RISE = 8'h0C;
   localparam logic [7:0] OP_FAULT = 8'h0D;
   localparam logic [7:0] OP_TEST_MODE = 8'h0E;
+  localparam logic [7:0] OP_CORE_RESET = 8'h0F;
+  localparam logic [7:0] OP_EITHER = 8'h10;
+  localparam logic [7:0] OP_SWEEP_END = 8'h11;
 
   localparam logic [11:0] BEATS_OFFSET = 12'h030;
   localparam logic [11:0] SELFTEST_OFFSET = 12'h040;
@@ -94,6 +97,18 @@
   int bist_rises_before = 0;
   bit bist_reported = 1'b0;
 
+  // Core resets placed in fabric cycles
+  int fabric_cycle = 0;
+  int start_write_fabric = -1;
+  int measured_end = -1;
+  int reset_target = -1;
+  int reset_length = 0;
+  int reset_offset = 0;
+  bit reset_pulse = 1'b0;
+  int results_kept = 0;
+  int results_cleared = 0;
+  int results_wrong = 0;
+
   // Core-side history
   logic [67:0] applied = '0;
   logic [2:0]  reset_history = 3'b000;
@@ -192,7 +207,7 @@
     rl_ready = line[67];
     smp_trigger = line[66];
     smp_valid = line[65];
-    core_rst_n = line[64];
+    core_rst_n = line[64] & ~reset_pulse;
     smp_data = line[63:0];
   endtask
 
@@ -403,6 +418,27 @@
   always @(posedge fabric_clk)
     fabric_clock_seen <= 1'b1;
 
+  // Count fabric cycles on the falling edge, so that the count stands still at a rising edge
+  always @(negedge fabric_clk)
+    fabric_cycle++;
+
+  // Pull core_rst_n low in the fabric cycle of the target, for the given number of cycles. The
+  // stimulus takes the port back at the end.
+  always @(posedge fabric_clk) begin
+    if (reset_target >= 0 && fabric_cycle == reset_target) begin
+      #(DRIVE_DELAY_NS);
+      reset_target = -1;
+      reset_pulse = 1'b1;
+      core_rst_n = 1'b0;
+      $display("core reset at fabric cycle %0d, %0d after the write of START, %0d from the measured end",
+               fabric_cycle, fabric_cycle - start_write_fabric, reset_offset);
+      repeat (reset_length) @(posedge fabric_clk);
+      #(DRIVE_DELAY_NS);
+      reset_pulse = 1'b0;
+      core_rst_n = applied[64];
+    end
+  end
+
   // Perform one transfer and report its faults
   task automatic access(input logic write, input logic [2:0] size, input logic [11:0] address,
                         input logic [31:0] wdata, input bit expect_error,
@@ -552,6 +588,12 @@
         risen = 1'b1;
         $display("read %0d of %h shows %h at core cycle %0d", reads, address, rdata, cycle);
 
+        // measure the march in fabric cycles from the write of START
+        if (argument[1]) begin
+          measured_end = fabric_cycle - start_write_fabric;
+          $display("march end measured at %0d fabric cycles after the write of START", measured_end);
+        end
+
         // time the self-test from the write of START
         if (argument[0]) begin
           figure = cycle - start_write_cycle;
@@ -570,6 +612,82 @@
                        reads));
   endtask
 
+  // Place a core reset at an offset in fabric cycles from the end of the march that the last
+  // write of START began, as measured on an earlier march
+  task automatic place_core_reset(input int offset, input int length);
+    int target;
+
+    if (measured_end < 0 || start_write_fabric < 0) begin
+      report("core reset asked for before a march end was measured");
+      return;
+    end
+    target = start_write_fabric + measured_end + offset;
+    if (target <= fabric_cycle || reset_target >= 0) begin
+      report($sformatf("core reset at fabric cycle %0d cannot be placed at fabric cycle %0d", target,
+                       fabric_cycle));
+      return;
+    end
+    reset_offset = offset;
+    reset_length = length < 1 ? 1 : length;
+    reset_target = target;
+  endtask
+
+  // Read one register in every fabric cycle until the deadline, around a core reset at the end
+  // of a march. Every read must show zero or the value under the mask, and the value from its
+  // first read on. Only the first wrong read is reported, so that a sweep goes on to its end.
+  task automatic watch_either(input logic [11:0] address, input logic [31:0] wanted,
+                              input logic [31:0] mask, input logic [31:0] deadline);
+    logic [31:0] rdata;
+    logic [31:0] last;
+    string       fault;
+    bit          more;
+    bit          shown;
+    int          reads;
+    int          wrong;
+
+    shown = 1'b0;
+    reads = 0;
+    wrong = 0;
+    last = '0;
+    $display("watch of %h for 0 or %h under mask %h from core cycle %0d to %0d", address, wanted, mask,
+             cycle, deadline);
+    master.burst_begin(address);
+    do begin
+      more = cycle < 0 || 32'(cycle) < deadline;
+      master.burst_next(more, rdata, fault);
+      reads++;
+      if (fault != "") begin
+        report($sformatf("AHB operation %0d at %h: %s", ahb_op_index, address, fault));
+      end else if ((rdata & mask) === wanted) begin
+        if (!shown)
+          $display("read %0d of %h shows %h at fabric cycle %0d, %0d after the write of START", reads,
+                   address, rdata, fabric_cycle, fabric_cycle - start_write_fabric);
+        shown = 1'b1;
+      end else if ((rdata & mask) !== '0 || shown) begin
+        wrong++;
+        if (wrong == 1)
+          report($sformatf("read %0d of %h gave %h at fabric cycle %0d, expected %s under mask %h",
+                           reads, address, rdata, fabric_cycle,
+                           shown ? $sformatf("%h", wanted) : $sformatf("0 or %h", wanted), mask));
+      end
+      last = rdata & mask;
+    end while (more);
+    if (reset_target >= 0)
+      report($sformatf("the core reset at fabric cycle %0d never came", reset_target));
+
+    // tell the outcome by the last read
+    if (wrong > 0) begin
+      results_wrong++;
+      $display("%0d of %0d reads wrong, the last %h", wrong, reads, last);
+    end else if (last === wanted) begin
+      results_kept++;
+      $display("core reset at %0d from the measured end kept the result", reset_offset);
+    end else begin
+      results_cleared++;
+      $display("core reset at %0d from the measured end left the result at 0", reset_offset);
+    end
+  endtask
+
   // Run the AHB operations
   initial begin : ahb_side
     logic [127:0] line;
@@ -608,8 +726,10 @@
 
       case (kind)
         OP_WRITE: begin
-          if (address == SELFTEST_OFFSET && data[0])
+          if (address == SELFTEST_OFFSET && data[0]) begin
             start_write_cycle = cycle;
+            start_write_fabric = fabric_cycle;
+          end
           access(1'b1, 3'd2, address, data, 1'b0, rdata);
         end
 
@@ -702,6 +822,23 @@
           set_test_mode(data[0]);
         end
 
+        OP_CORE_RESET:
+          place_core_reset(int'(signed'(mask)), int'(data));
+
+        OP_EITHER: begin
+          deadline = ahb_op_index + 1 < ahb_op_count ? ahb_lines[ahb_op_index + 1][127:96]
+                                                     : 32'(run_length);
+          watch_either(address, data & mask, mask, deadline);
+        end
+
+        // Both outcomes must have come, or the resets missed the load of the result
+        OP_SWEEP_END: begin
+          $display("core resets: %0d kept the result, %0d left it at 0, %0d gave a wrong read",
+                   results_kept, results_cleared, results_wrong);
+          if (results_kept == 0 || results_cleared == 0)
+            report("the core resets do not straddle the load of the result");
+        end
+
         default:
           report($sformatf("AHB operation %0d has unknown kind %h", ahb_op_index, kind));
       endcase
