diff -ruN a/rtl/adr_ahb_regs.sv b/rtl/adr_ahb_regs.sv
--- a/rtl/adr_ahb_regs.sv
+++ b/rtl/adr_ahb_regs.sv
@@ -32,7 +32,12 @@
   input  logic [15:0] triggers_ignored,
   input  logic [15:0] render_cycles,
   input  logic [7:0]  step_cycles,
-  input  logic [7:0]  loads_done
+  input  logic [7:0]  loads_done,
+  output logic        selftest_request,
+  input  logic        selftest_taken,
+  input  logic        selftest_done,
+  input  logic        core_in_reset,
+  input  logic [9:0]  selftest_fail
 );
 
   // number the register words by offset / 4
@@ -50,6 +55,10 @@
   localparam logic [3:0] TIMING_WORD  = 4'd14;
   localparam logic [3:0] LOADS_WORD   = 4'd15;
 
+  // number the self-test words by (offset - 0x040) / 4
+  localparam logic [3:0] SELFTEST_WORD = 4'd0;
+  localparam logic [3:0] RESULT_WORD   = 4'd1;
+
   // name the transfer types
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ    = 2'b11;
@@ -82,6 +91,20 @@
   logic [7:0]  records_next;
   logic [1:0]  decay_next;
   logic [31:0] read_value;
+  logic        selftest_word;
+  logic        write_selftest;
+  logic        start_set;
+  logic        result_load;
+  logic        busy_next;
+  logic        taken_next;
+  logic        request_next;
+  logic        result_done_next;
+  logic [9:0]  result_fail_next;
+  logic        selftest_busy;
+  logic        request_taken;
+  logic        done_seen;
+  logic        result_done;
+  logic [9:0]  result_fail;
 
   // decode the address phase
   assign word = haddr[5:2];
@@ -96,8 +119,11 @@
     endcase
   end
 
+  // flag SELFTEST and SELFTEST_RESULT
+  assign selftest_word = (haddr[11:6] == 6'd1) && ((word == SELFTEST_WORD) || (word == RESULT_WORD));
+
   // answer a bad size, alignment or offset with ERROR
-  assign transfer_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || (haddr[11:6] != 6'd0) || !mapped;
+  assign transfer_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || (((haddr[11:6] != 6'd0) || !mapped) && !selftest_word);
   assign read_taken = transfer && !hwrite && !transfer_error;
 
   // commit the write at the end of its last data phase cycle
@@ -119,7 +145,7 @@
   // form the LOAD bit
   // A LOAD written during a hand-over is kept in load_again, so that the
   // accept of the current hand-over leaves LOAD set for a new one.
-  assign load_set = write_commit && (write_word == CONTROL_WORD) && hwdata[0];
+  assign load_set = write_commit && (write_word == CONTROL_WORD) && hwdata[0] && !write_selftest;
   assign load_next = load_set || (load_accept ? load_again : load_request);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -132,6 +158,39 @@
     end
   end
 
+  // run the self-test request
+  // START counts only while no test is busy. The request stays high until
+  // the core has taken it, and the test is dropped when the core is seen in
+  // reset. The result is loaded only on a rise of done after the core took
+  // this request, so that a march begun before a fabric reset never shows.
+  assign start_set = write_commit && write_selftest && (write_word == SELFTEST_WORD) && hwdata[0] && !selftest_busy;
+  assign result_load = request_taken && selftest_done && !done_seen;
+  assign busy_next = !core_in_reset && (start_set || (selftest_busy && !result_load));
+  assign taken_next = busy_next && (request_taken || (selftest_request && selftest_taken));
+  assign request_next = busy_next && !taken_next && (selftest_request || !selftest_taken);
+
+  // clear the result on START and load it once done rises
+  assign result_done_next = !start_set && (result_done || result_load);
+  assign result_fail_next = start_set ? 10'd0 : (result_load ? selftest_fail : result_fail);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      selftest_busy <= 1'b0;
+      request_taken <= 1'b0;
+      selftest_request <= 1'b0;
+      done_seen <= 1'b0;
+      result_done <= 1'b0;
+      result_fail <= '0;
+    end else begin
+      selftest_busy <= busy_next;
+      request_taken <= taken_next;
+      selftest_request <= request_next;
+      done_seen <= selftest_done;
+      result_done <= result_done_next;
+      result_fail <= result_fail_next;
+    end
+  end
+
   // select read data, with the write of this cycle bypassed
   always_comb begin
     case (word)
@@ -150,6 +209,9 @@
       LOADS_WORD:   read_value = {24'd0, loads_done};
       default:      read_value = 32'd0;
     endcase
+    if (selftest_word) begin
+      read_value = (word == RESULT_WORD) ? {6'd0, result_fail_next, 14'd0, |result_fail_next, result_done_next} : {31'd0, busy_next};
+    end
   end
 
   // sequence the transfer response
@@ -160,6 +222,7 @@
       hrdata <= 32'd0;
       write_pending <= 1'b0;
       write_word <= 4'd0;
+      write_selftest <= 1'b0;
     end else begin
       hrdata <= read_taken ? read_value : 32'd0;
       if (hresp && !hreadyout) begin
@@ -171,6 +234,7 @@
         hresp <= transfer && transfer_error;
         write_pending <= transfer && hwrite && !transfer_error;
         write_word <= word;
+        write_selftest <= selftest_word;
       end
     end
   end
diff -ruN a/rtl/adr_cdc.sv b/rtl/adr_cdc.sv
--- a/rtl/adr_cdc.sv
+++ b/rtl/adr_cdc.sv
@@ -21,6 +21,10 @@
   output logic [15:0] fabric_render_cycles,
   output logic [7:0]  fabric_step_cycles,
   output logic [7:0]  fabric_loads_done,
+  input  logic        fabric_selftest_request,
+  output logic        fabric_selftest_taken,
+  output logic        fabric_selftest_done,
+  output logic        fabric_core_in_reset,
   input  logic        core_clk,
   input  logic        core_rst_n,
   output logic [11:0] staged_post,
@@ -40,7 +44,12 @@
   input  logic [15:0] core_records_done,
   input  logic [15:0] core_triggers_ignored,
   input  logic [15:0] core_render_cycles,
-  input  logic [7:0]  core_step_cycles
+  input  logic [7:0]  core_step_cycles,
+  input  logic        core_selftest_rst_n,
+  output logic        selftest_request,
+  input  logic        core_selftest_taken,
+  input  logic        core_selftest_done,
+  input  logic        core_selftest_in_reset
 );
 
   // pack the settings as {decay, records, tile, step, origin, window, post}
@@ -264,4 +273,23 @@
   // order the status bits as STATUS
   assign fabric_status = {settings_request, fabric_snapshot[96], state_sync};
 
+  // bring the self-test request to the core
+  // Its synchronizer is reset by the core reset alone, never by the hold.
+  adr_sync u_selftest_request_sync (
+    .clk      (core_clk),
+    .rst_n    (core_selftest_rst_n),
+    .async_in (fabric_selftest_request),
+    .sync_out (selftest_request)
+  );
+
+  // bring the self-test flags to the fabric
+  adr_sync #(
+    .WIDTH (3)
+  ) u_selftest_state_sync (
+    .clk      (fabric_clk),
+    .rst_n    (fabric_sync_rst_n),
+    .async_in ({core_selftest_in_reset, core_selftest_done, core_selftest_taken}),
+    .sync_out ({fabric_core_in_reset, fabric_selftest_done, fabric_selftest_taken})
+  );
+
 endmodule
diff -ruN a/rtl/adr_engine.sv b/rtl/adr_engine.sv
--- a/rtl/adr_engine.sv
+++ b/rtl/adr_engine.sv
@@ -25,7 +25,16 @@
   input  logic [4:0]             readout_pair,
   input  logic [1:0]             decay,
   output logic                   readout_valid,
-  output logic [63:0]            readout_data
+  output logic [63:0]            readout_data,
+
+  input  logic                   march_rst_n,
+  input  logic                   test_mode,
+  input  logic                   march_enable,
+  input  logic                   march_read,
+  input  logic                   march_write,
+  input  logic [8:0]             march_address,
+  input  logic [1:0]             march_pattern,
+  output logic [8/ENGINES-1:0]   march_fail
 );
 
   localparam int BANKS = 8 / ENGINES;
@@ -332,7 +341,15 @@
     .read_data     (bank_read_data[0]),
     .write_enable  (bank_write_enable[0]),
     .write_address (write_address),
-    .write_data    (bank_write_data[0])
+    .write_data    (bank_write_data[0]),
+    .march_rst_n   (march_rst_n),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail[0])
   );
 
   adr_sram_2p512x32 u_bank1 (
@@ -343,7 +360,15 @@
     .read_data     (bank_read_data[1]),
     .write_enable  (bank_write_enable[1]),
     .write_address (write_address),
-    .write_data    (bank_write_data[1])
+    .write_data    (bank_write_data[1]),
+    .march_rst_n   (march_rst_n),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail[1])
   );
 
   if (BANKS == 4) begin : g_upper_banks
@@ -355,7 +380,15 @@
       .read_data     (bank_read_data[2]),
       .write_enable  (bank_write_enable[2]),
       .write_address (write_address),
-      .write_data    (bank_write_data[2])
+      .write_data    (bank_write_data[2]),
+      .march_rst_n   (march_rst_n),
+      .test_mode     (test_mode),
+      .march_enable  (march_enable),
+      .march_read    (march_read),
+      .march_write   (march_write),
+      .march_address (march_address),
+      .march_pattern (march_pattern),
+      .march_fail    (march_fail[2])
     );
 
     adr_sram_2p512x32 u_bank3 (
@@ -366,7 +399,15 @@
       .read_data     (bank_read_data[3]),
       .write_enable  (bank_write_enable[3]),
       .write_address (write_address),
-      .write_data    (bank_write_data[3])
+      .write_data    (bank_write_data[3]),
+      .march_rst_n   (march_rst_n),
+      .test_mode     (test_mode),
+      .march_enable  (march_enable),
+      .march_read    (march_read),
+      .march_write   (march_write),
+      .march_address (march_address),
+      .march_pattern (march_pattern),
+      .march_fail    (march_fail[3])
     );
   end
 
diff -ruN a/rtl/adr_pyramid.sv b/rtl/adr_pyramid.sv
--- a/rtl/adr_pyramid.sv
+++ b/rtl/adr_pyramid.sv
@@ -14,7 +14,16 @@
   input  logic        read_enable,
   input  logic        read_select,
   input  logic [8:0]  read_address,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+
+  input  logic        march_rst_n,
+  input  logic        test_mode,
+  input  logic        march_enable,
+  input  logic        march_read,
+  input  logic        march_write,
+  input  logic [8:0]  march_address,
+  input  logic [1:0]  march_pattern,
+  output logic [1:0]  march_fail
 );
 
   localparam int LEVELS = 12;
@@ -81,14 +90,22 @@
   assign mem0_address = level_complete[0] ? level_address[0] : read_address;
 
   adr_sram_1p512x64 u_mem0 (
-    .clk        (clk),
-    .scan_en    (scan_en),
-    .enable     (mem0_enable),
-    .write      (level_complete[0]),
-    .address    (mem0_address),
-    .write_data ({level_max[0], level_min[0], level_staged[0]}),
-    .write_mask (byte_mask(level_slots[0])),
-    .read_data  (mem0_dout)
+    .clk           (clk),
+    .scan_en       (scan_en),
+    .enable        (mem0_enable),
+    .write         (level_complete[0]),
+    .address       (mem0_address),
+    .write_data    ({level_max[0], level_min[0], level_staged[0]}),
+    .write_mask    (byte_mask(level_slots[0])),
+    .read_data     (mem0_dout),
+    .march_rst_n   (march_rst_n),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail[0])
   );
 
   // grant the finest pending level
@@ -185,14 +202,22 @@
   assign mem1_address = mem1_write ? write_address : read_address;
 
   adr_sram_1p512x64 u_mem1 (
-    .clk        (clk),
-    .scan_en    (scan_en),
-    .enable     (mem1_enable),
-    .write      (mem1_write),
-    .address    (mem1_address),
-    .write_data (write_word),
-    .write_mask (byte_mask(write_slots)),
-    .read_data  (mem1_dout)
+    .clk           (clk),
+    .scan_en       (scan_en),
+    .enable        (mem1_enable),
+    .write         (mem1_write),
+    .address       (mem1_address),
+    .write_data    (write_word),
+    .write_mask    (byte_mask(write_slots)),
+    .read_data     (mem1_dout),
+    .march_rst_n   (march_rst_n),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail[1])
   );
 
   // A level must not put out its next pair while its word still waits,
diff -ruN a/rtl/adr_selftest.sv b/rtl/adr_selftest.sv
--- a/rtl/adr_selftest.sv
+++ b/rtl/adr_selftest.sv
@@ -0,0 +1,198 @@
+// Memory self-test sequencer
+
+module adr_selftest (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       test_mode,
+
+  input  logic       request,
+  output logic       taken,
+  output logic       done,
+  output logic       in_reset,
+
+  input  logic       readout_start,
+  input  logic       tile_done,
+  output logic       hold,
+
+  output logic       march_enable,
+  output logic       march_read,
+  output logic       march_write,
+  output logic [8:0] march_address,
+  output logic [1:0] march_pattern
+);
+
+  typedef enum logic [1:0] {
+    IDLE,
+    WAIT,
+    MARCH,
+    FINISH
+  } state_t;
+
+  localparam logic [2:0] LAST_ELEMENT = 3'd5;
+
+  // Done rises once the last read's compare has reached every fail flag,
+  // five cycles after that read is broadcast.
+  localparam logic [2:0] FINISH_LAST = 3'd4;
+
+  state_t     state;
+  logic       request_valid;
+  logic       request_low_seen;
+  logic       take;
+  logic       tile_on_link;
+  logic       link_free;
+  logic       holding;
+  logic [2:0] finish_count;
+
+  // march position
+  logic       background;
+  logic [2:0] element;
+  logic       second;
+  logic [8:0] address;
+  logic       down;
+  logic       two_operations;
+  logic       element_end;
+  logic       march_end;
+  logic       next_down;
+
+  // operation at the position
+  logic       operation_read;
+  logic       operation_write;
+  logic       value;
+  logic       even_value;
+
+  // take a request only on a rise after a low seen since the reset
+  // The synchronizer shows its reset value for two cycles after the core
+  // reset, and a request that stood through the reset must not start a test.
+  assign take = (state == IDLE) && request && request_low_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_reset <= 1'b1;
+      request_valid <= 1'b0;
+      request_low_seen <= 1'b0;
+      taken <= 1'b0;
+    end else begin
+      in_reset <= 1'b0;
+      request_valid <= !in_reset;
+      request_low_seen <= !take && (request_low_seen || (request_valid && !request));
+      taken <= request && (taken || take);
+    end
+  end
+
+  // follow the tile on the link
+  // The hold waits until the link has taken a tile's last word, so that
+  // rl_valid never falls before a transfer.
+  assign link_free = !tile_on_link && !readout_start;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_on_link <= 1'b0;
+    end else begin
+      tile_on_link <= (tile_on_link || readout_start) && !tile_done;
+    end
+  end
+
+  // decode the march position
+  assign down = (element == 3'd3) || (element == 3'd4);
+  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
+  assign element_end = (two_operations ? second : 1'b1) && (down ? (address == 9'd0) : (address == 9'd511));
+  assign march_end = element_end && background && (element == LAST_ELEMENT);
+  assign next_down = (element == 3'd2) || (element == 3'd3);
+
+  // step through the march
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= IDLE;
+      holding <= 1'b0;
+      done <= 1'b0;
+      finish_count <= '0;
+      background <= 1'b0;
+      element <= '0;
+      second <= 1'b0;
+      address <= '0;
+    end else begin
+      case (state)
+        IDLE: begin
+          if (take) begin
+            state <= WAIT;
+            done <= 1'b0;
+          end
+        end
+        WAIT: begin
+          if (link_free) begin
+            state <= MARCH;
+            holding <= 1'b1;
+          end
+        end
+        MARCH: begin
+          if (two_operations && !second) begin
+            second <= 1'b1;
+          end else begin
+            second <= 1'b0;
+            if (march_end) begin
+              state <= FINISH;
+              background <= 1'b0;
+              element <= '0;
+              address <= '0;
+            end else if (element_end) begin
+              background <= background ^ (element == LAST_ELEMENT);
+              element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
+              address <= next_down ? 9'd511 : 9'd0;
+            end else begin
+              address <= down ? address - 9'd1 : address + 9'd1;
+            end
+          end
+        end
+        FINISH: begin
+          finish_count <= finish_count + 3'd1;
+          if (finish_count == FINISH_LAST) begin
+            state <= IDLE;
+            holding <= 1'b0;
+            done <= 1'b1;
+            finish_count <= '0;
+          end
+        end
+        default: begin
+          state <= IDLE;
+        end
+      endcase
+    end
+  end
+
+  // form the operation
+  // Element 1 writes 0 and element 6 reads 0. Elements 2 to 5 read the
+  // value that the element before wrote and then write its complement.
+  assign operation_read = (state == MARCH) && (element != 3'd0) && !second;
+  assign operation_write = (state == MARCH) && (element != LAST_ELEMENT) && (second || (element == 3'd0));
+  assign value = ((element == 3'd2) || (element == 3'd4)) ^ second;
+
+  // form the pattern of an even and an odd bit
+  // In the checkerboard an even bit is the value XOR the address parity,
+  // and an odd bit is its complement. Each port repeats the pair.
+  assign even_value = value ^ (background & (^address));
+
+  // register the broadcast
+  // The enable leads the first operation and trails the last by a cycle,
+  // so that every port switches its macro over while idle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      march_enable <= 1'b0;
+      march_read <= 1'b0;
+      march_write <= 1'b0;
+      march_address <= '0;
+      march_pattern <= '0;
+    end else begin
+      march_enable <= ((state == WAIT) && link_free) || (state == MARCH) || ((state == FINISH) && (finish_count == 3'd0));
+      march_read <= operation_read;
+      march_write <= operation_write;
+      if (state == MARCH) begin
+        march_address <= address;
+        march_pattern <= {even_value ^ background, even_value};
+      end
+    end
+  end
+
+  // hold the core in reset around the march, never under test
+  assign hold = holding & ~test_mode;
+
+endmodule
diff -ruN a/rtl/adr_selftest_port.sv b/rtl/adr_selftest_port.sv
--- a/rtl/adr_selftest_port.sv
+++ b/rtl/adr_selftest_port.sv
@@ -0,0 +1,119 @@
+// SRAM self-test port
+
+module adr_selftest_port #(
+  parameter int WIDTH = 64,
+  parameter bit SINGLE_PORT = 1'b1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             test_mode,
+
+  input  logic             march_enable,
+  input  logic             march_read,
+  input  logic             march_write,
+  input  logic [8:0]       march_address,
+  input  logic [1:0]       march_pattern,
+  output logic             march_fail,
+
+  output logic             bist_enable,
+  output logic             bist_access,
+  output logic             bist_read,
+  output logic             bist_write,
+  output logic [8:0]       bist_address,
+  output logic [WIDTH-1:0] bist_data,
+  input  logic [WIDTH-1:0] read_data
+);
+
+  localparam int GROUPS = WIDTH / 4;
+
+  logic              enable;
+  logic [1:0]        pattern;
+  logic              read_taken;
+  logic [1:0]        expected;
+  logic              compared;
+  logic              compare_clk;
+  logic [GROUPS-1:0] mismatch;
+
+  // register the broadcast beside the macro
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable <= 1'b0;
+      bist_read <= 1'b0;
+      bist_write <= 1'b0;
+      bist_address <= '0;
+      pattern <= '0;
+    end else begin
+      enable <= march_enable;
+      bist_read <= march_read;
+      bist_write <= march_write;
+      bist_address <= march_address;
+      pattern <= march_pattern;
+    end
+  end
+
+  // A single-port macro needs its enable for both operations from a
+  // register of its own, so that no gate stands in front of the pin.
+  if (SINGLE_PORT) begin : g_access
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        bist_access <= 1'b0;
+      end else begin
+        bist_access <= march_read | march_write;
+      end
+    end
+  end else begin : g_no_access
+    assign bist_access = 1'b0;
+  end
+
+  // keep the macro on its functional pins in test mode
+  assign bist_enable = enable & ~test_mode;
+
+  // repeat the two-bit pattern over the word
+  assign bist_data = {(WIDTH / 2){pattern}};
+
+  // line the expected pattern up with DOUT
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_taken <= 1'b0;
+      expected <= '0;
+      compared <= 1'b0;
+    end else begin
+      read_taken <= bist_read;
+      expected <= pattern;
+      compared <= read_taken;
+    end
+  end
+
+  // compare DOUT in groups of four bits
+  // DOUT has little slack left, so it meets one XOR and a four-bit
+  // reduction here and the rest of the reduction a cycle later.
+  adr_clock_gate u_compare_gate (
+    .clk       (clk),
+    .enable    (read_taken),
+    .scan_en   (scan_en),
+    .gated_clk (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mismatch <= '0;
+    end else begin
+      for (int group = 0; group < GROUPS; group++) begin
+        mismatch[group] <= |(read_data[4*group +: 4] ^ {2{expected}});
+      end
+    end
+  end
+
+  // keep a failure until the next march begins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      march_fail <= 1'b0;
+    end else if (march_enable && !enable) begin
+      march_fail <= 1'b0;
+    end else if (compared && |mismatch) begin
+      march_fail <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/adr_sram_1p512x64.sv b/rtl/adr_sram_1p512x64.sv
--- a/rtl/adr_sram_1p512x64.sv
+++ b/rtl/adr_sram_1p512x64.sv
@@ -8,7 +8,16 @@
   input  logic [8:0]  address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+
+  input  logic        march_rst_n,
+  input  logic        test_mode,
+  input  logic        march_enable,
+  input  logic        march_read,
+  input  logic        march_write,
+  input  logic [8:0]  march_address,
+  input  logic [1:0]  march_pattern,
+  output logic        march_fail
 );
 
   logic macro_enable;
@@ -16,6 +25,37 @@
   // keep the array still while the chains shift
   assign macro_enable = enable & ~scan_en;
 
+  // self-test port
+  logic        bist_enable;
+  logic        bist_access;
+  logic        bist_read;
+  logic        bist_write;
+  logic [8:0]  bist_address;
+  logic [63:0] bist_data;
+
+  adr_selftest_port #(
+    .WIDTH       (64),
+    .SINGLE_PORT (1'b1)
+  ) u_selftest (
+    .clk           (clk),
+    .rst_n         (march_rst_n),
+    .scan_en       (scan_en),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail),
+    .bist_enable   (bist_enable),
+    .bist_access   (bist_access),
+    .bist_read     (bist_read),
+    .bist_write    (bist_write),
+    .bist_address  (bist_address),
+    .bist_data     (bist_data),
+    .read_data     (read_data)
+  );
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (macro_enable),
@@ -26,14 +66,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        (write_mask),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_access),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_read),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (bist_data),
+    .A_BIST_BM   (64'hffff_ffff_ffff_ffff)
   );
 
 endmodule
diff -ruN a/rtl/adr_sram_2p512x32.sv b/rtl/adr_sram_2p512x32.sv
--- a/rtl/adr_sram_2p512x32.sv
+++ b/rtl/adr_sram_2p512x32.sv
@@ -8,7 +8,16 @@
   output logic [31:0] read_data,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
-  input  logic [31:0] write_data
+  input  logic [31:0] write_data,
+
+  input  logic        march_rst_n,
+  input  logic        test_mode,
+  input  logic        march_enable,
+  input  logic        march_read,
+  input  logic        march_write,
+  input  logic [8:0]  march_address,
+  input  logic [1:0]  march_pattern,
+  output logic        march_fail
 );
 
   logic port_a_enable;
@@ -18,6 +27,36 @@
   assign port_a_enable = read_enable & ~scan_en;
   assign port_b_enable = write_enable & ~scan_en;
 
+  // self-test port
+  logic        bist_enable;
+  logic        bist_read;
+  logic        bist_write;
+  logic [8:0]  bist_address;
+  logic [31:0] bist_data;
+
+  adr_selftest_port #(
+    .WIDTH       (32),
+    .SINGLE_PORT (1'b0)
+  ) u_selftest (
+    .clk           (clk),
+    .rst_n         (march_rst_n),
+    .scan_en       (scan_en),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail),
+    .bist_enable   (bist_enable),
+    .bist_access   (),
+    .bist_read     (bist_read),
+    .bist_write    (bist_write),
+    .bist_address  (bist_address),
+    .bist_data     (bist_data),
+    .read_data     (read_data)
+  );
+
   // port A reads and port B writes
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
@@ -29,14 +68,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        (32'd0),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_read),
     .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
+    .A_BIST_REN  (1'b1),
+    .A_BIST_ADDR (bist_address),
     .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
+    .A_BIST_BM   (32'hffff_ffff),
     .B_CLK       (clk),
     .B_MEN       (port_b_enable),
     .B_WEN       (1'b1),
@@ -46,14 +85,14 @@
     .B_DLY       (1'b1),
     .B_DOUT      (),
     .B_BM        (32'hffff_ffff),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
+    .B_BIST_CLK  (clk),
+    .B_BIST_EN   (bist_enable),
+    .B_BIST_MEN  (bist_write),
+    .B_BIST_WEN  (1'b1),
     .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
+    .B_BIST_ADDR (bist_address),
+    .B_BIST_DIN  (bist_data),
+    .B_BIST_BM   (32'hffff_ffff)
   );
 
 endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,6 +1,7 @@
 rtl/adr_sync.sv
 rtl/adr_reset_sync.sv
 rtl/adr_clock_gate.sv
+rtl/adr_selftest_port.sv
 rtl/adr_sram_1p512x64.sv
 rtl/adr_sram_2p512x32.sv
 rtl/adr_ingest.sv
@@ -12,4 +13,5 @@
 rtl/adr_readout.sv
 rtl/adr_cdc.sv
 rtl/adr_ahb_regs.sv
+rtl/adr_selftest.sv
 rtl/siarnaq_adr.sv
diff -ruN a/rtl/siarnaq_adr.sv b/rtl/siarnaq_adr.sv
--- a/rtl/siarnaq_adr.sv
+++ b/rtl/siarnaq_adr.sv
@@ -35,8 +35,11 @@
 );
 
   localparam int COLUMN_BITS = (ENGINES == 4) ? 4 : 5;
+  localparam int BANKS = 8 / ENGINES;
 
   logic core_rst_sync_n;
+  logic core_hold_rst_n;
+  logic selftest_hold;
 
   // core reset
   adr_reset_sync u_core_reset (
@@ -46,6 +49,12 @@
     .rst_n       (core_rst_sync_n)
   );
 
+  // hold the core in reset during a self-test
+  // The hold comes from a register, so that its release stays synchronous.
+  // It is itself reset by the synchronized reset, so the two inputs of the
+  // gate never change at one edge.
+  assign core_hold_rst_n = core_rst_sync_n & ~selftest_hold;
+
   // chains are stitched after synthesis
   assign scan_out = 8'd0;
 
@@ -67,6 +76,11 @@
   logic [15:0] fabric_render_cycles;
   logic [7:0]  fabric_step_cycles;
   logic [7:0]  fabric_loads_done;
+  logic        fabric_selftest_request;
+  logic        fabric_selftest_taken;
+  logic        fabric_selftest_done;
+  logic        fabric_core_in_reset;
+  logic [9:0]  march_fail;
 
   adr_ahb_regs #(
     .ENGINES (ENGINES)
@@ -100,7 +114,12 @@
     .triggers_ignored   (fabric_triggers_ignored),
     .render_cycles      (fabric_render_cycles),
     .step_cycles        (fabric_step_cycles),
-    .loads_done         (fabric_loads_done)
+    .loads_done         (fabric_loads_done),
+    .selftest_request   (fabric_selftest_request),
+    .selftest_taken     (fabric_selftest_taken),
+    .selftest_done      (fabric_selftest_done),
+    .core_in_reset      (fabric_core_in_reset),
+    .selftest_fail      (march_fail)
   );
 
   // core copies of the settings
@@ -126,6 +145,19 @@
   logic [15:0] core_render_cycles;
   logic [7:0]  core_step_cycles;
 
+  // self-test handshake
+  logic        selftest_request;
+  logic        selftest_taken;
+  logic        selftest_done;
+  logic        selftest_in_reset;
+
+  // march broadcast
+  logic        march_enable;
+  logic        march_read;
+  logic        march_write;
+  logic [8:0]  march_address;
+  logic [1:0]  march_pattern;
+
   adr_cdc u_cdc (
     .fabric_clk              (fabric_clk),
     .fabric_rst_n            (fabric_rst_n),
@@ -147,8 +179,12 @@
     .fabric_render_cycles    (fabric_render_cycles),
     .fabric_step_cycles      (fabric_step_cycles),
     .fabric_loads_done       (fabric_loads_done),
+    .fabric_selftest_request (fabric_selftest_request),
+    .fabric_selftest_taken   (fabric_selftest_taken),
+    .fabric_selftest_done    (fabric_selftest_done),
+    .fabric_core_in_reset    (fabric_core_in_reset),
     .core_clk                (core_clk),
-    .core_rst_n              (core_rst_sync_n),
+    .core_rst_n              (core_hold_rst_n),
     .staged_post             (staged_post),
     .staged_window           (staged_window),
     .staged_origin           (staged_origin),
@@ -166,7 +202,12 @@
     .core_records_done       (core_records_done),
     .core_triggers_ignored   (core_triggers_ignored),
     .core_render_cycles      (core_render_cycles),
-    .core_step_cycles        (core_step_cycles)
+    .core_step_cycles        (core_step_cycles),
+    .core_selftest_rst_n     (core_rst_sync_n),
+    .selftest_request        (selftest_request),
+    .core_selftest_taken     (selftest_taken),
+    .core_selftest_done      (selftest_done),
+    .core_selftest_in_reset  (selftest_in_reset)
   );
 
   // ingest
@@ -177,7 +218,7 @@
 
   adr_ingest u_ingest (
     .clk          (core_clk),
-    .rst_n        (core_rst_sync_n),
+    .rst_n        (core_hold_rst_n),
     .smp_data     (smp_data),
     .smp_valid    (smp_valid),
     .smp_trigger  (smp_trigger),
@@ -204,7 +245,7 @@
 
   adr_record u_record (
     .clk              (core_clk),
-    .rst_n            (core_rst_sync_n),
+    .rst_n            (core_hold_rst_n),
     .pair_valid       (pair_valid),
     .pair_trigger     (pair_trigger),
     .staged_post      (staged_post),
@@ -250,7 +291,7 @@
 
   adr_pyramid u_pyramid (
     .clk           (core_clk),
-    .rst_n         (core_rst_sync_n),
+    .rst_n         (core_hold_rst_n),
     .scan_en       (scan_en),
     .pair_valid    (pair_valid),
     .pair_min      (pair_min),
@@ -262,7 +303,15 @@
     .read_enable   (pyramid_read_enable),
     .read_select   (pyramid_read_select),
     .read_address  (pyramid_read_address),
-    .read_data     (pyramid_read_data)
+    .read_data     (pyramid_read_data),
+    .march_rst_n   (core_rst_sync_n),
+    .test_mode     (test_mode),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern),
+    .march_fail    (march_fail[1:0])
   );
 
   // zoom mapper
@@ -278,7 +327,7 @@
     .ENGINES (ENGINES)
   ) u_mapper (
     .clk            (core_clk),
-    .rst_n          (core_rst_sync_n),
+    .rst_n          (core_hold_rst_n),
     .render_start   (render_start),
     .trigger_beat   (beat_number),
     .post           (active_post),
@@ -324,7 +373,7 @@
       .ENGINES (ENGINES)
     ) u_engine (
       .clk            (core_clk),
-      .rst_n          (core_rst_sync_n),
+      .rst_n          (core_hold_rst_n),
       .scan_en        (scan_en),
       .span_valid     (span_valid[engine]),
       .span_column    (span_column),
@@ -341,7 +390,15 @@
       .readout_pair   (readout_pair),
       .decay          (active_decay),
       .readout_valid  (readout_valid[engine]),
-      .readout_data   (readout_data[engine*64 +: 64])
+      .readout_data   (readout_data[engine*64 +: 64]),
+      .march_rst_n    (core_rst_sync_n),
+      .test_mode      (test_mode),
+      .march_enable   (march_enable),
+      .march_read     (march_read),
+      .march_write    (march_write),
+      .march_address  (march_address),
+      .march_pattern  (march_pattern),
+      .march_fail     (march_fail[2 + BANKS*engine +: BANKS])
     );
   end
 
@@ -355,7 +412,7 @@
     .ENGINES (ENGINES)
   ) u_readout (
     .clk            (core_clk),
-    .rst_n          (core_rst_sync_n),
+    .rst_n          (core_hold_rst_n),
     .scan_en        (scan_en),
     .start          (readout_start),
     .engine_read    (readout_read),
@@ -370,4 +427,23 @@
     .tile_done      (tile_done)
   );
 
+  // memory self-test
+  adr_selftest u_selftest (
+    .clk           (core_clk),
+    .rst_n         (core_rst_sync_n),
+    .test_mode     (test_mode),
+    .request       (selftest_request),
+    .taken         (selftest_taken),
+    .done          (selftest_done),
+    .in_reset      (selftest_in_reset),
+    .readout_start (readout_start),
+    .tile_done     (tile_done),
+    .hold          (selftest_hold),
+    .march_enable  (march_enable),
+    .march_read    (march_read),
+    .march_write   (march_write),
+    .march_address (march_address),
+    .march_pattern (march_pattern)
+  );
+
 endmodule
