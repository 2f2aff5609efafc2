--- a/rtl/crop_engine/core_registers.sv
+++ b/rtl/crop_engine/core_registers.sv
@@ -95,7 +95,9 @@
     .count   (tile_count)
   );
 
-  event_counter u_illegal_count (
+  event_counter #(
+    .SATURATE (1'b1)
+  ) u_illegal_count (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
@@ -103,7 +105,9 @@
     .count   (illegal_count)
   );
 
-  event_counter u_fill_error_count (
+  event_counter #(
+    .SATURATE (1'b1)
+  ) u_fill_error_count (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
--- a/rtl/crop_engine/event_counter.sv
+++ b/rtl/crop_engine/event_counter.sv
@@ -1,6 +1,7 @@
-// Wrapping 32-bit event counter with a gated clock and a synchronous clear.
+// 32-bit event counter with a gated clock and a synchronous clear, wrapping or saturating at all ones.
 module event_counter #(
-  parameter int STEP_BITS = 1
+  parameter int STEP_BITS = 1,
+  parameter bit SATURATE  = 1'b0   // hold at 0xFFFFFFFF, for a one-bit step only
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
@@ -10,15 +11,34 @@
 );
 
   logic gated_clk;
+  logic enable;
+
+  // GATE ENABLE
+  // The clear needs a clock edge, so reset opens the gate as well.
+  if (SATURATE) begin : g_saturate
+    logic high_ones;
+
+    // The step is one bit, so a count of all ones was 0xFFFFFFFE or 0xFFFFFFFF
+    // a cycle earlier, and the registered compare of bits 31:1 with bit 0 now
+    // is exact. After a reset the flag may be stale for a cycle, which is
+    // harmless because count[0] is then 0.
+    always_ff @(posedge clk) begin
+      high_ones <= &count[31:1];
+    end
+
+    assign enable = ((step != '0) & !(high_ones & count[0])) | !rst_n;
+  end else begin : g_wrap
+    assign enable = (step != '0) | !rst_n;
+  end
 
-  // The clear needs a clock edge, so reset opens the gate as well
   clock_gate u_gate (
     .clk         (clk),
-    .enable      ((step != '0) | !rst_n),
+    .enable      (enable),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
 
+  // COUNT
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       count <= '0;
--- a/rtl/crop_engine/register_block.sv
+++ b/rtl/crop_engine/register_block.sv
@@ -46,7 +46,7 @@
 );
 
   localparam logic [23:0] BLOCK_ID = 24'h524F49;
-  localparam logic [7:0]  REVISION = 8'h31;
+  localparam logic [7:0]  REVISION = 8'h32;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
--- a/tb/crop_engine_tb.sv
+++ b/tb/crop_engine_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_BUFFER_STATE     = 12'h080;
   localparam logic [11:0] ADDR_BUFFER_ORIGIN    = 12'h0A0;
 
-  localparam logic [31:0] ID_VALUE           = 32'h524F4931;
+  localparam logic [31:0] ID_VALUE           = 32'h524F4932;
   localparam logic [31:0] DEFAULT_THRESHOLD0 = 32'd12544;
   localparam logic [31:0] DEFAULT_THRESHOLD1 = 32'd50176;
   localparam logic [31:0] DEFAULT_THRESHOLD2 = 32'd200704;
@@ -2730,6 +2730,9 @@
     longint response;
     DescJob stream [$];
     string outcomes;
+    int illegal_first;
+    int t2;
+    int error_reads [3] = '{130, 270, 410};
 
     // Reset values
     expect_register(ADDR_ID, ID_VALUE, "reset value");
@@ -2939,6 +2942,34 @@
     note($sformatf("close-write sweep: %0d reads before the 8 lite_clk cycles showed zero references, %0d of them with a box on the old tile",
                    early_zeros, early_misses));
     expect_counters_model(4, "after the close-write sweep");
+
+    // Error counters read after each event
+    illegal_first = m.boxes_illegal;
+    for (int i = 0; i < 3; i++) begin
+      if (i == 0) job = m.send_box(60, 5, 20, 40, 16'h4448, 0);          // inverted in x
+      else if (i == 1) job = m.send_box(10, 30, 40, 30, 16'h4448, 0);    // empty in y
+      else job = m.send_box(0, 0, 497, 110, 16'h4448, 0);                // level 2, too wide
+      wait_accepted(job, 100, "illegal box counted alone");
+      wait_packet_done(job, 200, "illegal box counted alone");
+      wait_cycles(16);
+      if (m.boxes_illegal != illegal_first + i + 1) fail("registers: the model did not take the box as illegal");
+      expect_register(ADDR_ILLEGAL_COUNT, 32'(illegal_first + i + 1), $sformatf("illegal box %0d counted alone", i + 1));
+    end
+    t2 = m.new_tile(2, 16'h2A2A, 0, 0, 0);
+    fill = m.fill_tile(t2, 0);
+    fill.last_early.push_back(60);
+    fill.last_early.push_back(200);
+    fill.first_again = 340;
+    fill.last_missing = 1'b1;
+    foreach (error_reads[i]) begin
+      while (fill.beat < error_reads[i]) @(posedge clk);
+      expect_register(ADDR_FILL_ERROR_COUNT, 32'(5 + i), $sformatf("framing error %0d counted alone", i + 1));
+    end
+    wait_fill(fill, 1000, "tile with spaced framing errors");
+    wait_cycles(40);
+    expect_register(ADDR_FILL_ERROR_COUNT, 32'd8, "framing error on the last beat");
+    wait_idle(1000, "error counters read after each event");
+    expect_counters_model(8, "after the error counters");
   endtask
 
   // ILLEGAL BOXES
