diff -ru a/rtl/demosaic_pkg.sv b/rtl/demosaic_pkg.sv
--- a/rtl/demosaic_pkg.sv
+++ b/rtl/demosaic_pkg.sv
@@ -16,6 +16,12 @@
   // power domain reset length
   localparam int DOMAIN_RESET_CYCLES = 16;
 
+  // VDD_PYR settling after pwr_good, counted from the synchronized rise
+  localparam int SETTLE_CYCLES = 1093;
+
+  // read-only ring field at bits 47:45
+  localparam logic [2:0] REVISION = 3'd1;
+
   typedef struct packed {
     logic [3:0] gain_l0;
     logic [3:0] gain_l1;
diff -ru a/rtl/power_sequencer.sv b/rtl/power_sequencer.sv
--- a/rtl/power_sequencer.sv
+++ b/rtl/power_sequencer.sv
@@ -27,12 +27,13 @@
     RESET,
     WARM,
     READY,
-    ON
+    ON,
+    SETTLE
   } state_t;
 
   state_t state;
   state_t state_next;
-  logic [3:0] count;
+  logic [10:0] count;
   logic pwr_good_seen;
   logic domain_ok;
   logic domain_up;
@@ -42,6 +43,8 @@
   logic powered;
   logic fail;
   logic reset_done;
+  logic settle_done;
+  logic fell_settling;
   logic arm;
   logic up_next;
 
@@ -58,7 +61,12 @@
 
   assign powered = state == RESET || state == WARM || state == READY || state == ON;
   assign fail = powered && !pwr_good_seen;
-  assign reset_done = count == 4'(DOMAIN_RESET_CYCLES - 1);
+  assign reset_done = count[3:0] == 4'(DOMAIN_RESET_CYCLES - 1);
+  assign settle_done = count == 11'(SETTLE_CYCLES - 1);
+
+  // The synchronizers show a fall two cycles late, so a fall seen in the
+  // first two RESET cycles came during the wait and is no power failure.
+  assign fell_settling = state == RESET && count[3:1] == 3'd0;
 
   always_comb begin
     state_next = state;
@@ -72,6 +80,15 @@
         if (!pyramid_enable) begin
           state_next = OFF;
         end else if (pwr_good_seen) begin
+          state_next = SETTLE;
+        end
+      end
+      SETTLE: begin
+        if (!pyramid_enable) begin
+          state_next = OFF;
+        end else if (!pwr_good_seen) begin
+          state_next = WAIT_GOOD;
+        end else if (settle_done) begin
           state_next = RESET;
         end
       end
@@ -110,7 +127,7 @@
     end
   end
 
-  assign arm = state == WAIT_GOOD && state_next == RESET;
+  assign arm = state == SETTLE && state_next == RESET;
   assign up_next = state_next == WARM || state_next == READY || state_next == ON;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -123,15 +140,15 @@
       pwr_fail <= 1'b0;
     end else begin
       state <= state_next;
-      count <= state == RESET ? count + 4'd1 : 4'd0;
+      count <= state == RESET || (state == SETTLE && !settle_done) ? count + 11'd1 : 11'd0;
       request <= state_next != OFF;
       clock_on <= state_next == RESET || up_next;
       force_gates <= state_next == RESET;
-      pwr_fail <= (pwr_fail & ~status_clear) | fail;
+      pwr_fail <= (pwr_fail & ~status_clear) | (fail & ~fell_settling);
     end
   end
 
-  // domain_ok stays low after a fall until the next WAIT_GOOD to RESET step,
+  // domain_ok stays low after a fall until the next SETTLE to RESET step,
   // so a pulse shorter than the synchronizer delay cannot reopen the clamps
   always_ff @(posedge clk or negedge select_rst_n) begin
     if (!select_rst_n) begin
diff -ru a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -58,12 +58,12 @@
   // ring register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      shift_reg <= {3'b000, 1'b0, 1'b1, 9'd0, 1'b0, GAIN_RESET, GAIN_RESET, 1'b0, 2'd0, HEIGHT_RESET, WIDTH_RESET};
+      shift_reg <= {REVISION, 1'b0, 1'b1, 9'd0, 1'b0, GAIN_RESET, GAIN_RESET, 1'b0, 2'd0, HEIGHT_RESET, WIDTH_RESET};
     end else if (ring_shift) begin
       shift_reg <= {ring_in, shift_reg[RING_BITS-1:1]};
     end else if (update) begin
       // status[9] travels inverted so that its reset value reads as idle
-      shift_reg <= {3'b000, busy, ~status_seen[9], status_seen[8:0], 1'b0, shift_reg[32:0]};
+      shift_reg <= {REVISION, busy, ~status_seen[9], status_seen[8:0], 1'b0, shift_reg[32:0]};
     end
   end
 
