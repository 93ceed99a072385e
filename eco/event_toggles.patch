Release 1.1: event toggles reset only by the core reset

Each lane event that crosses from a lane clock into core_clk (seed mismatch and elastic-buffer
overflow on rx_clk, transmit underrun on tx_clk) flips a toggle whose every change the core side
reports. In 1.0 the toggles were cleared by their own domain's reset, so a receive reset, a retrain
or a transmit reset after an odd number of events raised an event that never happened. Each toggle
is now reset only by the core reset synchronized into its domain. The unit benches tie the new
reset inputs to the old ones, and the three event benches are no longer listed misses.

Applied by make (mk/eco.mk) to a copy of the sources under the build folder, with patch -p1.

diff --git a/rtl/brubru_lane.sv b/rtl/brubru_lane.sv
index a1660ca..114a9a0 100644
--- a/rtl/brubru_lane.sv
+++ b/rtl/brubru_lane.sv
@@ -226,6 +226,7 @@ module brubru_lane
   lane_descrambler u_descrambler (
     .rx_clk               (rx_clk),
     .rx_rst_n             (rx_search_reset_n),
+    .rx_core_rst_n        (rx_core_reset_n),
     .framing_enable       (framing_enable_rx),
     .align_data           (align_data),
     .align_tag            (align_tag),
@@ -254,6 +255,7 @@ module brubru_lane
   lane_rx_elastic_buffer #(.DEPTH(FIFO_DEPTH)) u_rx_buffer (
     .rx_clk              (rx_clk),
     .rx_rst_n            (rx_reset_n),
+    .rx_core_rst_n       (rx_core_reset_n),
     .desc_data           (desc_data),
     .desc_tag            (desc_tag),
     .desc_valid          (desc_valid),
@@ -329,6 +331,7 @@ module brubru_lane
     .core_tx_ready   (core_tx_ready),
     .tx_clk          (tx_clk),
     .tx_rst_n        (tx_reset_n),
+    .tx_core_rst_n   (tx_core_reset_n),
     .tx_rate         (rate_tx),
     .tx_lane_state   (tx_lane_state),
     .read_request    (block_request),
diff --git a/rtl/lane_descrambler.sv b/rtl/lane_descrambler.sv
index 3b82b1f..f487200 100644
--- a/rtl/lane_descrambler.sv
+++ b/rtl/lane_descrambler.sv
@@ -5,6 +5,7 @@ module lane_descrambler
 (
   input  logic        rx_clk,
   input  logic        rx_rst_n,
+  input  logic        rx_core_rst_n,
   input  logic        framing_enable,
 
   input  logic [63:0] align_data,
@@ -139,8 +140,11 @@ module lane_descrambler
     end
   end
 
+  // The event toggle is reset only by the core reset, which also resets the core side that
+  // compares it with its last value. A receive reset or a retrain leaves it as it is, so
+  // neither shows the core side a change that no mismatch made.
   always_ff @(posedge rx_clk) begin
-    if (!rx_rst_n) begin
+    if (!rx_core_rst_n) begin
       seed_mismatch_toggle <= 1'b0;
     end else if (framing_enable & skip_end_seen & seed_differs) begin
       seed_mismatch_toggle <= ~seed_mismatch_toggle;
diff --git a/rtl/lane_rx_elastic_buffer.sv b/rtl/lane_rx_elastic_buffer.sv
index 78a265e..56f365f 100644
--- a/rtl/lane_rx_elastic_buffer.sv
+++ b/rtl/lane_rx_elastic_buffer.sv
@@ -9,6 +9,7 @@ module lane_rx_elastic_buffer
   // Write side
   input  logic        rx_clk,
   input  logic        rx_rst_n,
+  input  logic        rx_core_rst_n,
   input  logic [63:0] desc_data,
   input  logic [1:0]  desc_tag,
   input  logic        desc_valid,
@@ -101,8 +102,10 @@ module lane_rx_elastic_buffer
     end
   end
 
+  // The event toggle is reset only by the core reset, which also resets the core side that
+  // compares it with its last value, so a receive reset shows the core side no change.
   always_ff @(posedge rx_clk) begin
-    if (!rx_rst_n) begin
+    if (!rx_core_rst_n) begin
       overflow_toggle <= 1'b0;
     end else if (overflow) begin
       overflow_toggle <= ~overflow_toggle;
diff --git a/rtl/lane_tx_fifo.sv b/rtl/lane_tx_fifo.sv
index d392aea..df97365 100644
--- a/rtl/lane_tx_fifo.sv
+++ b/rtl/lane_tx_fifo.sv
@@ -20,6 +20,7 @@ module lane_tx_fifo
   // Read side
   input  logic        tx_clk,
   input  logic        tx_rst_n,
+  input  logic        tx_core_rst_n,
   input  logic        tx_rate,
   input  logic [2:0]  tx_lane_state,
   input  logic        read_request,
@@ -269,8 +270,10 @@ module lane_tx_fifo
     end
   end
 
+  // The event toggle is reset only by the core reset, which also resets the core side that
+  // compares it with its last value, so a transmit reset shows the core side no change.
   always_ff @(posedge tx_clk) begin
-    if (!tx_rst_n) begin
+    if (!tx_core_rst_n) begin
       underrun_toggle <= 1'b0;
     end else if (underrun) begin
       underrun_toggle <= !underrun_toggle;
diff --git a/tests/unit/lane_descrambler_tb.sv b/tests/unit/lane_descrambler_tb.sv
index 330edfe..c8e5d2c 100644
--- a/tests/unit/lane_descrambler_tb.sv
+++ b/tests/unit/lane_descrambler_tb.sv
@@ -9,6 +9,8 @@ module lane_descrambler_tb;
 
   logic        rx_clk = 1'b0;
   logic        rx_rst_n = 1'b0;
+  logic        rx_core_rst_n;
+  assign rx_core_rst_n = rx_rst_n;
   logic        framing_enable = 1'b0;
   logic [63:0] align_data = '0;
   logic [1:0]  align_tag = '0;
diff --git a/tests/unit/lane_rx_elastic_buffer_tb.sv b/tests/unit/lane_rx_elastic_buffer_tb.sv
index fb41881..91f43ef 100644
--- a/tests/unit/lane_rx_elastic_buffer_tb.sv
+++ b/tests/unit/lane_rx_elastic_buffer_tb.sv
@@ -11,6 +11,8 @@ module lane_rx_elastic_buffer_tb;
 
   logic        rx_clk = 1'b0;
   logic        rx_rst_n = 1'b0;
+  logic        rx_core_rst_n;
+  assign rx_core_rst_n = rx_rst_n;
   logic [63:0] desc_data = '0;
   logic [1:0]  desc_tag = '0;
   logic        desc_valid = 1'b0;
diff --git a/tests/unit/lane_tx_fifo_tb.sv b/tests/unit/lane_tx_fifo_tb.sv
index 7e20e51..15c4a42 100644
--- a/tests/unit/lane_tx_fifo_tb.sv
+++ b/tests/unit/lane_tx_fifo_tb.sv
@@ -27,6 +27,8 @@ module lane_tx_fifo_tb;
   logic        core_tx_ready;
   logic        tx_clk = 1'b0;
   logic        tx_rst_n = 1'b0;
+  logic        tx_core_rst_n;
+  assign tx_core_rst_n = tx_rst_n;
   logic        tx_rate = 1'b1;
   logic [2:0]  tx_lane_state = LANE_IDLE;
   logic        read_request = 1'b0;
diff --git a/tests/unit/run.py b/tests/unit/run.py
index f4e6103..ebdff82 100755
--- a/tests/unit/run.py
+++ b/tests/unit/run.py
@@ -52,11 +52,7 @@ BENCHES = [
 
 # Benches that fail for a known reason. They run and are reported, but do not fail the
 # suite, and a pass is reported so that the entry can be removed.
-MISSES = {
-    "lane_events_receive_reset": "the receive reset clears the descrambler's seed-mismatch toggle, and the core side reports the change as a seed mismatch",
-    "lane_events_retrain": "a retrain holds the descrambler in reset, which clears its seed-mismatch toggle, and the core side reports the change as a seed mismatch",
-    "lane_events_transmit_reset": "the transmit reset clears the FIFO's underrun toggle and the retrain clears the seed-mismatch toggle, so both status pulses report events that never happened",
-}
+MISSES = {}
 
 VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND",
                      "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
