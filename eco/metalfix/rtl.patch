diff -ruN a/rtl/adr_ahb_regs.sv b/rtl/adr_ahb_regs.sv
--- a/rtl/adr_ahb_regs.sv
+++ b/rtl/adr_ahb_regs.sv
@@ -2,7 +2,7 @@
 
 module adr_ahb_regs #(
   parameter int ENGINES = 4,
-  parameter logic [7:0] REVISION = 8'h12
+  parameter logic [7:0] REVISION = 8'h13
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -138,8 +138,8 @@
   assign write_commit = write_pending && hreadyout;
   assign settings_strobe = write_commit && (write_word >= POST_WORD) && (write_word <= PERSIST_WORD);
 
-  // clamp STEP to 2^15 samples per column, judged on the whole written word
-  assign step_written = (hwdata > 32'h0200_0000) ? STEP_LIMIT : hwdata[25:0];
+  // clamp STEP to 2^15 samples per column, judged on bits 25:0 alone
+  assign step_written = (hwdata[25:0] > STEP_LIMIT) ? STEP_LIMIT : hwdata[25:0];
 
   // form the settings as they stand after this cycle
   assign post_next = (settings_strobe && write_word == POST_WORD) ? hwdata[11:0] : post;
diff -ruN a/rtl/adr_selftest_port.sv b/rtl/adr_selftest_port.sv
--- a/rtl/adr_selftest_port.sv
+++ b/rtl/adr_selftest_port.sv
@@ -105,11 +105,10 @@
     end
   end
 
-  // keep a failure until the next march begins
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      march_fail <= 1'b0;
-    end else if (march_enable && !enable) begin
+  // Keep a failure until the next march begins. The flag has no reset, so that a core reset
+  // after the end of a march cannot clear it before the fabric has copied the result.
+  always_ff @(posedge clk) begin
+    if (march_enable && !enable) begin
       march_fail <= 1'b0;
     end else if (compared && |mismatch) begin
       march_fail <= 1'b1;
