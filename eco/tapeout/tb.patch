diff -ruN a/model/adr_model.py b/model/adr_model.py
--- a/model/adr_model.py
+++ b/model/adr_model.py
@@ -29,6 +29,7 @@
     "LOADS": 0x03C,
     "SELFTEST": 0x040,
     "SELFTEST_RESULT": 0x044,
+    "REVISION": 0x050,
 }
 SETTING_NAMES = ("POST", "WINDOW", "ORIGIN", "STEP", "TILE", "PERSIST")
 DEFAULTS = {
@@ -40,6 +41,7 @@
     "PERSIST": 0x101,
 }
 STEP_LIMIT = 0x0200_0000
+REVISION = 0x12
 
 
 class ModelError(Exception):
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from adr_model import (  # noqa: E402
-    AdrModel, ModelError, OFFSETS, SETTING_NAMES, STATE_NAMES, MARCH_CYCLES, LOAD_WINDOW,
+    AdrModel, ModelError, OFFSETS, SETTING_NAMES, STATE_NAMES, MARCH_CYCLES, LOAD_WINDOW, REVISION,
     FILL, ARMED, RENDER, DRAIN, READOUT, COL_A,
 )
 
@@ -29,6 +29,7 @@
     "WATCH": 0x0B,
     "RISE": 0x0C,
     "FAULT": 0x0D,
+    "TEST_MODE": 0x0E,
 }
 SEQUENTIAL = 0x80
 CORE_NS = 8.695
@@ -138,6 +139,7 @@
         self.notes = []
         self.limit = CASE_LIMIT * 4 // ENGINES
         self.alternative_loads = True
+        self.idle_data = None
 
         # self-test: cycles without beats, and when each model sees a request
         self.quiet = []
@@ -153,7 +155,7 @@
         if self.trigger_pending and valid:
             trigger = True
             self.trigger_pending = False
-        data = self.random.getrandbits(64)
+        data = self.random.getrandbits(64) if self.idle_data is None else self.idle_data
         if valid:
             data = self.wave.beat(self.beat_index)
             if self.data_policy is not None:
@@ -306,6 +308,8 @@
                                sequential)
         if name in ("SELFTEST", "SELFTEST_RESULT"):
             return self.add_op("READ", offset, self.selftest_registers[name] & mask, mask, gap, sequential)
+        if name == "REVISION":
+            return self.add_op("READ", offset, REVISION & mask, mask, gap, sequential)
         if name == "CONTROL":
             if not self.model.in_reset and self.in_load_window(self.cycle):
                 raise ModelError("%s: CONTROL read during a load" % self.name)
@@ -398,7 +402,7 @@
             elif kind in (KINDS["WATCH"], KINDS["RISE"]):
                 deadline = self.ops[number + 1][0] if number + 1 < len(self.ops) else self.cycle
                 length = max(2, math.ceil((deadline * CORE_NS - begin) / FABRIC_NS) + 2)
-            elif kind == KINDS["FAULT"]:
+            elif kind in (KINDS["FAULT"], KINDS["TEST_MODE"]):
                 length = 0
             free = begin + length * FABRIC_NS
             starts[id(entry)] = math.ceil(begin / CORE_NS)
@@ -2001,8 +2005,8 @@
     return case
 
 
-def case_selftest_registers():
-    case = case_registers("selftest/registers", unused=0x048)
+def case_selftest_registers(name="selftest/registers"):
+    case = case_registers(name, unused=0x048)
 
     # the self-test's registers, without a START
     case.read("SELFTEST")
@@ -2024,6 +2028,146 @@
     return case
 
 
+# release 1.2 runs
+FAULTS_LIMIT = (1 << 20) - 1
+FAULT_MACROS = ("u_pyramid.u_mem0", "g_engine[1].u_engine.u_bank1")
+
+
+def case_tapeout_registers():
+    case = case_selftest_registers("tapeout/registers")
+    case.run(100)
+
+    # REVISION reads its value and ignores writes, POST at the same word index included
+    case.read("REVISION")
+    case.read("POST")
+    for value in (0xFFFF_FFFF, 0x0000_00ED, 0x0000_0000):
+        case.write("REVISION", value, gap=0)
+        case.read("REVISION", gap=6)
+    for name in SETTING_NAMES + ("CONTROL", "SELFTEST", "SELFTEST_RESULT", "REVISION"):
+        case.read(name)
+    case.read("REVISION", gap=0)
+    case.read("POST", gap=6, sequential=True)
+    case.write("POST", 0x0ABC, gap=0)
+    case.write("REVISION", 0x0000_0123, gap=0, sequential=True)
+    case.read("POST", gap=0)
+    case.read("REVISION", gap=6, sequential=True)
+
+    # A write of REVISION during a hand-over is not held, and one of POST is.
+    # Reading ID first lets the request rise before the writes reach the slave.
+    case.write("CONTROL", 1, gap=0)
+    case.read("ID", gap=0)
+    case.write("REVISION", 0x0000_0055, gap=0)
+    case.write("POST", 0x0ABC, gap=0)
+    case.read("REVISION", gap=150)
+    case.read("POST")
+    case.read("LOADS")
+
+    # the words beside REVISION, and REVISION at a wrong size or alignment
+    for address, size in ((0x048, 2), (0x04C, 2), (0x054, 2), (0x050, 0), (0x050, 1), (0x051, 2), (0x052, 2)):
+        case.read_error(address, size)
+    for address, data, size in ((0x048, 1, 2), (0x04C, 1, 2), (0x054, 1, 2), (0x050, 0x13, 0)):
+        case.write_error(address, data, size)
+    for name in ("REVISION", "POST", "SELFTEST", "SELFTEST_RESULT"):
+        case.read(name)
+    case.run(20)
+    return case
+
+
+def case_tapeout_test_mode():
+    case = SelftestCase("tapeout/test_mode", seed=3201)
+    case.wave = mixed_wave(321)
+    view_a = {"POST": 500, "WINDOW": 1400, "ORIGIN": fixed(-5000), "STEP": fixed(120), "TILE": 0,
+              "PERSIST": 0x101}
+    view_b = {"POST": 800, "WINDOW": 1800, "ORIGIN": fixed(-9000.5), "STEP": fixed(250), "TILE": 1,
+              "PERSIST": 0x201}
+    case.core_reset(20)
+    case.run(100)
+    case.settings(view_a)
+    case.frame()
+
+    # START under test_mode while armed. The march runs, but the hold and every
+    # BIST_EN stay low, so the core goes on rendering with the model's results.
+    case.run_until(case.state_is(ARMED))
+    case.run(100)
+    case.add_op("TEST_MODE", 0, 1, 0, gap=2)
+    case.log("START under test_mode")
+    begin = case.cycle
+    case.add_op("WRITE", OFFSETS["SELFTEST"], 1, 0, gap=40)
+    case.selftest_registers = {"SELFTEST": 1, "SELFTEST_RESULT": 0}
+    case.read("SELFTEST")
+    case.read("SELFTEST_RESULT")
+    case.read("STATUS")
+    case.read("LOADS")
+    case.frame(records=2)
+    case.run(90)
+    case.read("STATUS")
+    case.read("RECORDS")
+    case.read("SELFTEST")
+    case.settings(view_b)
+    case.run(150)
+    case.read("LOADS")
+    case.frame()
+    case.run(90)
+    case.read("STATUS")
+    case.read("SELFTEST")
+
+    # The march has ended by now. Its compares saw the functional words, so
+    # only DONE of the result is known.
+    if case.cycle > begin + DONE_WAIT:
+        raise ModelError("%s: the traffic under test_mode outlasts the march" % case.name)
+    case.run(begin + DONE_WAIT - case.cycle)
+    case.selftest_registers = {"SELFTEST": 0, "SELFTEST_RESULT": DONE}
+    case.read("SELFTEST")
+    case.read("SELFTEST_RESULT", mask=DONE)
+    case.add_op("TEST_MODE", 0, 0, 0, gap=2)
+    case.log("test_mode low")
+
+    # a test without test_mode passes and clears the fail bits
+    case.run_until(case.state_is(ARMED))
+    case.run(100)
+    case.test(figure=True)
+    case.run_until(case.state_is(ARMED))
+    case.frame()
+    case.run(90)
+    case.read("STATUS")
+    case.read("SELFTEST_RESULT")
+    case.run(20)
+    return case
+
+
+# A stuck bit at the given position, at a word and value drawn at random
+def fault_at_bit(generator, macro, bit):
+    fault = {"kind": "stuck", "address": generator.randrange(512), "bit": bit,
+             "value": generator.randrange(2), "victim": 0}
+    failures = march_failures(macro[4], fault)
+    if not any(background == "solid" for background, _, _ in failures):
+        raise ModelError("the solid background misses a stuck bit %d" % bit)
+    fault["macro"] = macro
+    fault["first"] = failures[0]
+    return fault
+
+
+def case_tapeout_faults():
+    case = SelftestCase("tapeout/faults", seed=3301)
+    case.limit = FAULTS_LIMIT
+    case.valid_policy = lambda c: False
+    case.idle_data = 0
+    faults = random.Random(3302)
+    case.core_reset(20)
+    case.run(700)
+    case.read("SELFTEST_RESULT")
+
+    # one march for each bit of one pyramid and one raster macro
+    for name in FAULT_MACROS:
+        macro = [entry for entry in case.macros if entry[0] == name][0]
+        for bit in range(macro[4]):
+            case.test(fault=fault_at_bit(faults, macro, bit))
+    case.read("SELFTEST_RESULT")
+    case.read("STATUS")
+    case.run(20)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "core_reset": case_core_reset,
@@ -2042,6 +2186,9 @@
     "selftest/resets": case_selftest_resets,
     "selftest/traffic": case_selftest_traffic,
     "selftest/registers": case_selftest_registers,
+    "tapeout/registers": case_tapeout_registers,
+    "tapeout/test_mode": case_tapeout_test_mode,
+    "tapeout/faults": case_tapeout_faults,
 }
 
 
diff -ruN a/tb/adr_sram_faults.sv b/tb/adr_sram_faults.sv
--- a/tb/adr_sram_faults.sv
+++ b/tb/adr_sram_faults.sv
@@ -18,6 +18,17 @@
   int    claimed = 0;
   int    effects = 0;
 
+  // The BIST enables of the macro models. Each model adds its pins to
+  // bist_pins, and counts in bist_high those high or unknown and in bist_rises
+  // every rise, so that the bench can watch them under test_mode. The state
+  // of each pin is kept here by its name, since a model's own flag may be
+  // set again by its initializer after a change at time zero.
+  int    bist_pins = 0;
+  int    bist_high = 0;
+  int    bist_rises = 0;
+  string bist_last = "";
+  bit    bist_state [string];
+
   // Split an instance path into its scopes, without the escapes and spaces of
   // a flattened netlist name
   function automatic void scopes(input string path, output string names[$]);
@@ -65,4 +76,21 @@
     return 1'b0;
   endfunction
 
+  // Follow one BIST_EN pin of a macro model
+  function automatic void bist_follow(input string pin, input logic enable);
+    bit high;
+    bit now_high;
+
+    high = bist_state.exists(pin) ? bist_state[pin] : 1'b0;
+    now_high = enable !== 1'b0;
+    if (now_high && !high) begin
+      bist_high++;
+      bist_rises++;
+      bist_last = pin;
+    end else if (!now_high && high) begin
+      bist_high--;
+    end
+    bist_state[pin] = now_high;
+  endfunction
+
 endpackage
diff -ruN a/tb/siarnaq_adr_tb.sv b/tb/siarnaq_adr_tb.sv
--- a/tb/siarnaq_adr_tb.sv
+++ b/tb/siarnaq_adr_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [7:0] OP_WATCH = 8'h0B;
   localparam logic [7:0] OP_RISE = 8'h0C;
   localparam logic [7:0] OP_FAULT = 8'h0D;
+  localparam logic [7:0] OP_TEST_MODE = 8'h0E;
 
   localparam logic [11:0] BEATS_OFFSET = 12'h030;
   localparam logic [11:0] SELFTEST_OFFSET = 12'h040;
@@ -36,6 +37,9 @@
   // From the write of START to the first read that shows DONE, with no tile on the link
   localparam int SELFTEST_CYCLE_LIMIT = 10500;
 
+  // BIST_EN pins of the ten macros: one on each pyramid macro, two on each raster macro
+  localparam int BIST_PINS = 18;
+
   // Design ports
   logic        core_clk = 1'b0;
   logic        core_rst_n = 1'b1;
@@ -59,6 +63,7 @@
   logic        ahb_hresp;
   logic [31:0] ahb_hrdata;
   logic [7:0]  scan_out;
+  logic        test_mode = 1'b0;
 
   // Vectors
   logic [71:0]  stim_lines [0:DEPTH-1];
@@ -85,6 +90,9 @@
   bit sequential = 1'b0;
   int start_write_cycle = -1;
   bit fault_planted = 1'b0;
+  int test_mode_cycles = 0;
+  int bist_rises_before = 0;
+  bit bist_reported = 1'b0;
 
   // Core-side history
   logic [67:0] applied = '0;
@@ -122,7 +130,7 @@
     .ahb_hresp    (ahb_hresp),
     .ahb_hrdata   (ahb_hrdata),
     .scan_en      (1'b0),
-    .test_mode    (1'b0),
+    .test_mode    (test_mode),
     .scan_in      (8'h00),
     .scan_out     (scan_out)
   );
@@ -153,6 +161,13 @@
         $display("ERROR cycle %0d: %s", cycle, problem);
       end
     end
+    if (test_mode) begin
+      end_test_mode(problem);
+      if (problem != "") begin
+        fault_count++;
+        $display("ERROR cycle %0d: %s", cycle, problem);
+      end
+    end
     $display("checked %0d of %0d cycles, %0d of %0d AHB operations, %0d errors",
              cycle + 1, run_length, ahb_op_index, ahb_op_count, fault_count);
     if (fault_count == 0)
@@ -454,6 +469,55 @@
     adr_sram_faults::serial++;
   endtask
 
+  // Raise or drop test_mode. Every macro's BIST_EN must stay low from the rise
+  // to the fall, as the macro models see it.
+  task automatic set_test_mode(input logic level);
+    string problem;
+
+    if (level && !test_mode) begin
+      if (adr_sram_faults::bist_pins != BIST_PINS)
+        report($sformatf("the macro models show %0d BIST_EN pins, %0d expected",
+                         adr_sram_faults::bist_pins, BIST_PINS));
+      bist_rises_before = adr_sram_faults::bist_rises;
+      bist_reported = 1'b0;
+      test_mode_cycles = 0;
+    end else if (!level && test_mode) begin
+      end_test_mode(problem);
+      if (problem != "")
+        report(problem);
+    end
+    test_mode = level;
+    $display("test_mode %b at core cycle %0d", level, cycle);
+  endtask
+
+  // Tell if a BIST_EN rose while test_mode was high, or no cycle was checked
+  task automatic end_test_mode(output string problem);
+    int rises;
+
+    problem = "";
+    rises = adr_sram_faults::bist_rises - bist_rises_before;
+    if (rises != 0)
+      problem = $sformatf("%0d rises of a macro's BIST_EN under test_mode, the last at %s", rises,
+                          adr_sram_faults::bist_last);
+    else if (test_mode_cycles == 0)
+      problem = "test_mode was high for no core cycle";
+    else
+      $display("test_mode high for %0d core cycles, every BIST_EN of the %0d stayed low",
+               test_mode_cycles, adr_sram_faults::bist_pins);
+  endtask
+
+  // Check the macros' BIST enables in every core cycle under test_mode
+  always @(negedge core_clk) begin
+    if (test_mode) begin
+      test_mode_cycles++;
+      if (adr_sram_faults::bist_high != 0 && !bist_reported) begin
+        bist_reported = 1'b1;
+        report($sformatf("%0d BIST_EN pins high under test_mode, the last to rise at %s",
+                         adr_sram_faults::bist_high, adr_sram_faults::bist_last));
+      end
+    end
+  end
+
   // Read one register in every fabric cycle until the deadline. A watch wants
   // the value under the mask in every read. A rise wants zero under the mask
   // until the value shows, and the value from then on.
@@ -633,6 +697,11 @@
         OP_FAULT:
           plant_fault(data, mask);
 
+        OP_TEST_MODE: begin
+          #(DRIVE_DELAY_NS);
+          set_test_mode(data[0]);
+        end
+
         default:
           report($sformatf("AHB operation %0d has unknown kind %h", ahb_op_index, kind));
       endcase
diff -ruN a/tb/sram_1p512x64_model.sv b/tb/sram_1p512x64_model.sv
--- a/tb/sram_1p512x64_model.sv
+++ b/tb/sram_1p512x64_model.sv
@@ -29,6 +29,11 @@
   int    serial_seen = 0;
 
   initial path = $sformatf("%m");
+  initial adr_sram_faults::bist_pins++;
+
+  // Tell the bench of every change of BIST_EN
+  always @(A_BIST_EN)
+    adr_sram_faults::bist_follow($sformatf("%m.A_BIST_EN"), A_BIST_EN);
 
   // BIST_EN selects every input of the port, the clock included
   wire        clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
diff -ruN a/tb/sram_2p512x32_model.sv b/tb/sram_2p512x32_model.sv
--- a/tb/sram_2p512x32_model.sv
+++ b/tb/sram_2p512x32_model.sv
@@ -48,6 +48,14 @@
   int    serial_seen = 0;
 
   initial path = $sformatf("%m");
+  initial adr_sram_faults::bist_pins += 2;
+
+  // Tell the bench of every change of either BIST_EN
+  always @(A_BIST_EN)
+    adr_sram_faults::bist_follow($sformatf("%m.A_BIST_EN"), A_BIST_EN);
+
+  always @(B_BIST_EN)
+    adr_sram_faults::bist_follow($sformatf("%m.B_BIST_EN"), B_BIST_EN);
 
   // Each port's BIST_EN selects every input of that port, its clock included
   wire        a_clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
diff -ruN a/tb/unit_coverage.py b/tb/unit_coverage.py
--- a/tb/unit_coverage.py
+++ b/tb/unit_coverage.py
@@ -8,6 +8,9 @@
 
 POINT = re.compile(r"^C '(.*)' (\d+)$")
 
+# Verilator names a copy of a module built for other parameter values after the module, with a suffix
+CLONE = re.compile(r"__[A-Z][A-Za-z0-9_]*$")
+
 
 def read_points(path):
     points = []
@@ -52,6 +55,7 @@
         for fields, count in read_points(os.path.join(arguments.data, name + ".dat")):
             page = fields.get("page", "")
             kind, _, unit = page.partition("/")
+            unit = CLONE.sub("", unit)
             if unit not in units or kind not in ("v_line", "v_branch"):
                 continue
             key = (unit, kind, fields.get("f", ""), int(fields.get("l", 0)), fields.get("n", ""),
@@ -69,14 +73,14 @@
             covered = sum(1 for key in keys if hits[key] > 0)
             counts[kind] = (covered, len(keys))
             uncovered += sorted(key for key in keys if hits[key] == 0)
-        if counts["v_line"][1] == 0:
+        if counts["v_line"][1] == 0 and counts["v_branch"][1] == 0:
             failed = True
             lines.append("%-22s not found in the coverage files" % unit)
             continue
         text = []
         for kind in ("v_line", "v_branch"):
             covered, total = counts[kind]
-            text.append("%4d of %4d %5.1f%%" % (covered, total, 100.0 * covered / total if total else 100.0))
+            text.append("%4d of %4d %5.1f%%" % (covered, total, 100.0 * covered / total) if total else "none")
         lines.append("%-22s %18s %18s" % (unit, text[0], text[1]))
 
     # show what no run reached
