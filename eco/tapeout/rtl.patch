diff -ruN a/rtl/adr_ahb_regs.sv b/rtl/adr_ahb_regs.sv
--- a/rtl/adr_ahb_regs.sv
+++ b/rtl/adr_ahb_regs.sv
@@ -1,7 +1,8 @@
 // AHB-Lite register slave
 
 module adr_ahb_regs #(
-  parameter int ENGINES = 4
+  parameter int ENGINES = 4,
+  parameter logic [7:0] REVISION = 8'h12
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -58,6 +59,7 @@
   // number the self-test words by (offset - 0x040) / 4
   localparam logic [3:0] SELFTEST_WORD = 4'd0;
   localparam logic [3:0] RESULT_WORD   = 4'd1;
+  localparam logic [3:0] REVISION_WORD = 4'd4;
 
   // name the transfer types
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -105,6 +107,8 @@
   logic        done_seen;
   logic        result_done;
   logic [9:0]  result_fail;
+  logic        revision_word;
+  logic [7:0]  revision;
 
   // decode the address phase
   assign word = haddr[5:2];
@@ -122,8 +126,12 @@
   // flag SELFTEST and SELFTEST_RESULT
   assign selftest_word = (haddr[11:6] == 6'd1) && ((word == SELFTEST_WORD) || (word == RESULT_WORD));
 
+  // flag REVISION, read-only, whose writes are ignored
+  assign revision_word = (haddr[11:6] == 6'd1) && (word == REVISION_WORD);
+
   // answer a bad size, alignment or offset with ERROR
-  assign transfer_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || (((haddr[11:6] != 6'd0) || !mapped) && !selftest_word);
+  assign transfer_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00)
+                          || (((haddr[11:6] != 6'd0) || !mapped) && !selftest_word && !revision_word);
   assign read_taken = transfer && !hwrite && !transfer_error;
 
   // commit the write at the end of its last data phase cycle
@@ -212,6 +220,9 @@
     if (selftest_word) begin
       read_value = (word == RESULT_WORD) ? {6'd0, result_fail_next, 14'd0, |result_fail_next, result_done_next} : {31'd0, busy_next};
     end
+    if (revision_word) begin
+      read_value = {24'd0, revision};
+    end
   end
 
   // sequence the transfer response
@@ -230,15 +241,24 @@
       end else if (write_pending && !hreadyout) begin
         hreadyout <= !load_busy;
       end else begin
-        hreadyout <= !(transfer && (transfer_error || (hwrite && settings_word && load_busy)));
+        hreadyout <= !(transfer && (transfer_error || (hwrite && settings_word && !revision_word && load_busy)));
         hresp <= transfer && transfer_error;
-        write_pending <= transfer && hwrite && !transfer_error;
+        write_pending <= transfer && hwrite && !transfer_error && !revision_word;
         write_word <= word;
         write_selftest <= selftest_word;
       end
     end
   end
 
+  // hold the revision in tie cells, one pair for each bit
+  for (genvar index = 0; index < 8; index++) begin : g_revision
+    adr_revision_bit #(
+      .VALUE (REVISION[index])
+    ) u_bit (
+      .q (revision[index])
+    );
+  end
+
   // gate the register file clock
   adr_clock_gate u_register_gate (
     .clk       (clk),
diff -ruN a/rtl/adr_revision_bit.sv b/rtl/adr_revision_bit.sv
--- a/rtl/adr_revision_bit.sv
+++ b/rtl/adr_revision_bit.sv
@@ -0,0 +1,24 @@
+// One bit of the revision: a tie-high and a tie-low cell side by side, the bit taken from the one
+// that VALUE names. Both cells stay under dont_touch, so that a metal-only change can move the
+// read multiplexer's input from one to the other and flip the bit.
+
+module adr_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic q
+);
+
+  logic high;
+  logic low;
+
+  (* dont_touch = "true" *) sg13g2_tiehi u_tie_hi (
+    .L_HI (high)
+  );
+
+  (* dont_touch = "true" *) sg13g2_tielo u_tie_lo (
+    .L_LO (low)
+  );
+
+  assign q = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -12,6 +12,7 @@
 rtl/adr_engine.sv
 rtl/adr_readout.sv
 rtl/adr_cdc.sv
+rtl/adr_revision_bit.sv
 rtl/adr_ahb_regs.sv
 rtl/adr_selftest.sv
 rtl/siarnaq_adr.sv
