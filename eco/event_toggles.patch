Release 1.1: event toggles reset only by the core reset

Each lane event that crosses from a lane clock into core_clk (seed mismatch and elastic-buffer
overflow on rx_clk, transmit underrun on tx_clk) flips a toggle whose every change the core side
reports. In 1.0 the toggles were cleared by their own domain's reset, so a receive reset, a retrain
or a transmit reset after an odd number of events raised an event that never happened. Each toggle
is now reset only by the core reset synchronized into its domain. The unit benches tie the new
reset inputs to the old ones, and the three event benches are no longer listed misses. The
top-level bench gains the run event_resets, which checks every lane's event bits across each reset
alone and a retrain, after odd and even numbers of events, with an event in the first cycle after
each reset ends; it fails on the 1.0 RTL.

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
diff --git a/tb/brubru_tb.sv b/tb/brubru_tb.sv
index d4160bb..7c8a3fa 100644
--- a/tb/brubru_tb.sv
+++ b/tb/brubru_tb.sv
@@ -98,6 +98,99 @@ module brubru_tb;
   link_partner partner [2];
   channel      line [4];
 
+  // Per-lane event kinds of ERROR_STATUS, with the bit of lane 0
+  localparam int EVENT_OVERFLOW = 0;
+  localparam int EVENT_UNDERRUN = 1;
+  localparam int EVENT_SEED     = 2;
+  localparam int EVENT_KINDS    = 3;
+  localparam int EVENT_BIT [EVENT_KINDS] = '{0, 4, 12};
+
+  // Events seen at each lane's toggle: since the core reset, since the last W1C, and since the lane's last reset
+  int event_total [EVENT_KINDS][4];
+  int event_pending [EVENT_KINDS][4];
+  int event_recent [EVENT_KINDS][4];
+  int force_request [EVENT_KINDS][4];
+  int first_watch [EVENT_KINDS][4];
+  bit search_running [4];
+  realtime first_forced [EVENT_KINDS][4];
+
+  function automatic string event_name(int kind);
+    return kind == EVENT_OVERFLOW ? "overflow" : (kind == EVENT_UNDERRUN ? "underrun" : "seed mismatch");
+  endfunction
+
+  function automatic void count_event(int kind, int n);
+    event_total[kind][n]++;
+    event_pending[kind][n]++;
+    event_recent[kind][n]++;
+  endfunction
+
+  // Count each lane's events where they flip the toggle, sampled mid-cycle. A forced event is held from
+  // just after one falling edge to just after the next, so it is counted once and caught by one rising edge.
+  // The seed-mismatch condition has three terms, so all three are forced. Underruns are forced only
+  // in cycles without a read, so that nothing reaches the line.
+  `define LANE_EVENT_HOOKS(N) \
+    always @(negedge rx_clk[N]) begin \
+      search_running[N] = dut.u_lane``N.u_descrambler.rx_rst_n === 1'b1; \
+      if (dut.u_lane``N.u_descrambler.framing_enable === 1'b1 && dut.u_lane``N.u_descrambler.skip_end_seen === 1'b1 \
+          && dut.u_lane``N.u_descrambler.seed_differs === 1'b1) count_event(EVENT_SEED, N); \
+      if (dut.u_lane``N.u_rx_buffer.overflow === 1'b1) count_event(EVENT_OVERFLOW, N); \
+    end \
+    always @(negedge tx_clk[N]) begin \
+      if (dut.u_lane``N.u_tx_fifo.underrun === 1'b1) count_event(EVENT_UNDERRUN, N); \
+    end \
+    initial forever begin \
+      bit now_seed; \
+      bit now_overflow; \
+      @(negedge rx_clk[N]); \
+      now_seed = first_step(EVENT_SEED, N, dut.u_lane``N.u_descrambler.rx_rst_n === 1'b1); \
+      now_overflow = first_step(EVENT_OVERFLOW, N, dut.u_lane``N.u_rx_buffer.data_state_rx === 1'b1); \
+      if (now_seed || now_overflow) begin \
+        #0.2; \
+        if (now_seed) begin \
+          force dut.u_lane``N.u_descrambler.framing_enable = 1'b1; \
+          force dut.u_lane``N.u_descrambler.skip_end_seen = 1'b1; \
+          force dut.u_lane``N.u_descrambler.seed_differs = 1'b1; \
+        end \
+        if (now_overflow) force dut.u_lane``N.u_rx_buffer.overflow = 1'b1; \
+        @(negedge rx_clk[N]); \
+        #0.2; \
+        release dut.u_lane``N.u_descrambler.framing_enable; \
+        release dut.u_lane``N.u_descrambler.skip_end_seen; \
+        release dut.u_lane``N.u_descrambler.seed_differs; \
+        release dut.u_lane``N.u_rx_buffer.overflow; \
+      end \
+    end \
+    initial forever begin \
+      bit now_underrun; \
+      @(negedge tx_clk[N]); \
+      now_underrun = first_step(EVENT_UNDERRUN, N, dut.u_lane``N.u_tx_fifo.tx_rst_n === 1'b1); \
+      if (!now_underrun && force_request[EVENT_UNDERRUN][N] > 0 && dut.u_lane``N.u_tx_fifo.read_take === 1'b0) begin \
+        force_request[EVENT_UNDERRUN][N]--; \
+        now_underrun = 1; \
+      end \
+      if (now_underrun) begin \
+        #0.2 force dut.u_lane``N.u_tx_fifo.underrun = 1'b1; \
+        @(negedge tx_clk[N]); \
+        #0.2 release dut.u_lane``N.u_tx_fifo.underrun; \
+      end \
+    end
+
+  // Step the watch for the first cycle after a reset: armed (1), reset seen (2), then force at its end
+  function automatic bit first_step(int kind, int n, bit running);
+    if (first_watch[kind][n] == 1 && !running) first_watch[kind][n] = 2;
+    if (first_watch[kind][n] == 2 && running) begin
+      first_watch[kind][n] = 0;
+      first_forced[kind][n] = $realtime;
+      return 1;
+    end
+    return 0;
+  endfunction
+
+  `LANE_EVENT_HOOKS(0)
+  `LANE_EVENT_HOOKS(1)
+  `LANE_EVENT_HOOKS(2)
+  `LANE_EVENT_HOOKS(3)
+
   // Bench state shared by the processes
   int      errors;
   string   first_error;
@@ -1333,6 +1426,252 @@ module brubru_tb;
     drain(3000);
   endtask
 
+  // Lane bits that the events since the last W1C must have set, and the port bits that an overflow may set
+  function automatic bit [15:0] event_bits();
+    bit [15:0] bits = 0;
+    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
+      for (int n = 0; n < 4; n++) if (event_pending[kind][n] > 0) bits[EVENT_BIT[kind] + n] = 1;
+    end
+    return bits;
+  endfunction
+
+  function automatic bit [15:0] event_free_bits();
+    bit [15:0] free = 0;
+    for (int p = 0; p < 2; p++) begin
+      if (event_pending[EVENT_OVERFLOW][2*p] > 0 || event_pending[EVENT_OVERFLOW][2*p+1] > 0) begin
+        free[8 + p] = 1;
+        free[10 + p] = 1;
+      end
+    end
+    return free;
+  endfunction
+
+  // Compare ERROR_STATUS with the events counted, then clear it
+  task automatic check_events(string what, bit clear = 1);
+    bit [31:0] status;
+    bit [15:0] expected = event_bits();
+    bit [15:0] mask = 16'hFFFF & ~event_free_bits();
+
+    reg_read(REG_ERROR_STATUS, status);
+    note($sformatf("%s: ERROR_STATUS %h, expected %h under mask %h", what, status[15:0], expected, mask));
+    if ((status[15:0] & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: ERROR_STATUS reads %h, expected %h under mask %h", what, status[15:0], expected, mask));
+    end
+    if (clear) begin
+      reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
+      for (int kind = 0; kind < EVENT_KINDS; kind++) for (int n = 0; n < 4; n++) event_pending[kind][n] = 0;
+      expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, $sformatf("%s, after the W1C", what));
+    end
+  endtask
+
+  function automatic string parity_name(bit odd);
+    string name;
+    if (odd) name = "odd";
+    else name = "even";
+    return name;
+  endfunction
+
+  function automatic string event_counts(int n);
+    return $sformatf("lane %0d has seen %0d/%0d/%0d overflow/underrun/seed events since the core reset, %0d/%0d/%0d since its last reset",
+                     n, event_total[EVENT_OVERFLOW][n], event_total[EVENT_UNDERRUN][n], event_total[EVENT_SEED][n],
+                     event_recent[EVENT_OVERFLOW][n], event_recent[EVENT_UNDERRUN][n], event_recent[EVENT_SEED][n]);
+  endfunction
+
+  // Break seeds on one lane, leaving a good seed between two broken ones because two in a row reload the descrambler
+  task automatic break_seeds(int n, int seeds);
+    int corrupted = line[n].seeds_corrupted;
+    for (int k = 0; k < seeds; k++) begin
+      if (k > 0) wait_ns(1500);
+      line[n].seed_faults = 1;
+      line[n].seed_bit = random_below(23);
+      while (line[n].seeds_corrupted == corrupted + k) @(posedge core_clk);
+    end
+  endtask
+
+  // Stall one port until both of its lanes have overflowed again and reached the parity
+  task automatic stall_port(int p, bit odd);
+    int overflows [2];
+    for (int i = 0; i < 2; i++) overflows[i] = event_total[EVENT_OVERFLOW][2*p+i];
+    for (int k = 0; k < 4; k++) begin
+      bit done = 1;
+      for (int i = 0; i < 2; i++) begin
+        int count = event_total[EVENT_OVERFLOW][2*p+i];
+        if (count == overflows[i] || count % 2 != odd) done = 0;
+      end
+      if (done) break;
+
+      // Let the loss of the last stall reach the checker before its excuse window moves
+      if (k > 0) wait_ns(1200);
+      drop_from[p] = partner[p].serial - 8;
+      drop_to[p] = partner[p].serial + 40;
+      stall(p, 400);
+      wait_ns(400);
+    end
+  endtask
+
+  // Real events on every lane until each kind's count since the core reset has the lane's parity, and at least one more.
+  // Seeds are broken by the channel, one per SKIP ordered set, and overflows come from stalls of 400 cycles,
+  // which overflow both lanes of a port, so both lanes of a port share a parity. No legal input within the
+  // clocking table starves the transmit FIFO, so each underrun is the FIFO's underrun condition forced for
+  // one tx_clk cycle.
+  task automatic make_events(bit [3:0] odd);
+    int seeds [4];
+    int seen_before [4];
+    realtime start = $realtime;
+
+    for (int n = 0; n < 4; n++) begin
+      seeds[n] = (event_total[EVENT_SEED][n] % 2 == odd[n]) ? 2 : 1;
+      seen_before[n] = event_total[EVENT_SEED][n];
+      force_request[EVENT_UNDERRUN][n] = (event_total[EVENT_UNDERRUN][n] % 2 == odd[n]) ? 2 : 1;
+      note($sformatf("lane %0d: %0d seed errors, %0d forced underruns and stalls for an %s count of each", n, seeds[n],
+                     force_request[EVENT_UNDERRUN][n], parity_name(odd[n])));
+    end
+    fork
+      break_seeds(0, seeds[0]);
+      break_seeds(1, seeds[1]);
+      break_seeds(2, seeds[2]);
+      break_seeds(3, seeds[3]);
+      stall_port(0, odd[0]);
+      stall_port(1, odd[2]);
+    join
+    for (int n = 0; n < 4; n++) while (force_request[EVENT_UNDERRUN][n] > 0 && $realtime - start < 10000) @(posedge core_clk);
+    wait_ns(200);
+
+    for (int n = 0; n < 4; n++) begin
+      if (event_total[EVENT_SEED][n] - seen_before[n] != seeds[n]) fail($sformatf("lane %0d counted %0d seed mismatches for %0d broken seeds", n, event_total[EVENT_SEED][n] - seen_before[n], seeds[n]));
+      if (event_total[EVENT_OVERFLOW][n] % 2 != odd[n]) fail($sformatf("lane %0d: four stalls left an overflow count of %0d", n, event_total[EVENT_OVERFLOW][n]));
+      if (force_request[EVENT_UNDERRUN][n] > 0) fail($sformatf("lane %0d: forced underruns not applied", n));
+      if (event_total[EVENT_UNDERRUN][n] % 2 != odd[n]) fail($sformatf("lane %0d: underrun count of %0d", n, event_total[EVENT_UNDERRUN][n]));
+      note(event_counts(n));
+    end
+  endtask
+
+  typedef enum int {RESET_RECEIVE, RESET_TRANSMIT, RESET_RETRAIN, RESET_CORE} event_reset_t;
+
+  function automatic string reset_label(event_reset_t kind);
+    case (kind)
+      RESET_RECEIVE:  return "rx_rst_nN";
+      RESET_TRANSMIT: return "tx_rst_nN";
+      RESET_RETRAIN:  return "a retrain";
+      default:        return "core_rst_n";
+    endcase
+  endfunction
+
+  // Apply one reset to the lanes in mask, then read ERROR_STATUS at the first cfg_clk edge after it ends
+  task automatic apply_reset(event_reset_t kind, bit [3:0] lanes, output bit [31:0] first_status, output bit first_error);
+    for (int n = 0; n < 4; n++) begin
+      if (!lanes[n]) continue;
+      for (int k = 0; k < EVENT_KINDS; k++) event_recent[k][n] = 0;
+    end
+    case (kind)
+      RESET_RECEIVE: begin
+        rx_rst_n = rx_rst_n & ~lanes;
+        wait_ns(24 * 1.6);
+        rx_rst_n = rx_rst_n | lanes;
+      end
+      RESET_TRANSMIT: begin
+        tx_rst_n = tx_rst_n & ~lanes;
+        wait_ns(24 * 1.6);
+        tx_rst_n = tx_rst_n | lanes;
+      end
+      RESET_RETRAIN: begin
+        realtime start;
+        reg_write_value(REG_LANE_CONTROL, lane_control | {12'b0, lanes, 16'b0});
+
+        // Wait for the end of the receive hold, which a retrain keeps until the lane leaves IDLE
+        start = $realtime;
+        for (int n = 0; n < 4; n++) if (lanes[n]) while (search_running[n] && $realtime - start < 2000) @(posedge core_clk);
+        for (int n = 0; n < 4; n++) if (lanes[n]) while (!search_running[n] && $realtime - start < 5000) @(posedge core_clk);
+        if ($realtime - start >= 5000) fail("the receive hold of the retrain did not end within 5000 ns");
+      end
+      default: begin
+        @(posedge core_clk) core_rst_n <= 0;
+        repeat (64) @(posedge core_clk);
+        core_rst_n <= 1;
+        for (int k = 0; k < EVENT_KINDS; k++) begin
+          for (int n = 0; n < 4; n++) begin
+            event_total[k][n] = 0;
+            event_pending[k][n] = 0;
+          end
+        end
+      end
+    endcase
+    @(posedge cfg_clk);
+    while (reg_ack === 1'b1) @(posedge cfg_clk);
+    reg_request(0, REG_ERROR_STATUS, 0);
+    reg_complete(REG_ERROR_STATUS, first_status, first_error);
+  endtask
+
+  // One reset of every lane after events of each lane's parity, with the register read in the first cycle after it.
+  // Lanes in first also get an event forced in the first cycle in which each toggle's logic is out of the reset:
+  // the descrambler's own reset for a seed mismatch and the FIFO's read-side reset for an underrun. Overflows
+  // are forced in the first cycle of the data state, because the buffer reports them only there, and on both
+  // lanes of the ports in first_ports, because stalls can only move both lanes of a port together.
+  task automatic reset_after_events(event_reset_t kind, bit [3:0] odd, bit [3:0] first, bit [1:0] first_ports);
+    bit [31:0] status;
+    bit error;
+    bit [15:0] allowed;
+    bit seed = kind != RESET_TRANSMIT;
+    bit overflow = kind != RESET_TRANSMIT;
+    bit underrun = kind == RESET_TRANSMIT || kind == RESET_CORE;
+
+    note($sformatf("---- %s after an odd number of events on lanes %b and an even number on the others, first-cycle events on lanes %b, overflows on ports %b",
+                   reset_label(kind), odd, first, first_ports));
+    make_events(odd);
+    check_events("events before the reset");
+
+    // Arm the first-cycle events
+    for (int n = 0; n < 4; n++) begin
+      first_watch[EVENT_SEED][n] = seed & first[n];
+      first_watch[EVENT_OVERFLOW][n] = overflow & first_ports[n/2];
+      first_watch[EVENT_UNDERRUN][n] = underrun & first[n];
+      for (int k = 0; k < EVENT_KINDS; k++) first_forced[k][n] = -1;
+    end
+
+    // Read at once, allowing only the bits of events counted by the end of the read
+    apply_reset(kind, 4'hF, status, error);
+    allowed = event_bits() | event_free_bits();
+    note($sformatf("first read after %s: ERROR_STATUS %h, reg_error %0d, bits of events so far %h", reset_label(kind), status[15:0], error, allowed));
+    if ((status[15:0] & ~allowed) != 0) begin
+      fail($sformatf("%s: ERROR_STATUS reads %h in the first access after it, events happened only for %h",
+                     reset_label(kind), status[15:0], allowed));
+    end
+
+    if (kind == RESET_CORE) bring_up(4'hF, 0, 2'b11);
+    else wait_links(2'b11, 20000);
+    wait_ns(300);
+
+    // Check that every armed event was forced
+    for (int n = 0; n < 4; n++) begin
+      for (int k = 0; k < EVENT_KINDS; k++) begin
+        if (first_watch[k][n] != 0) fail($sformatf("lane %0d: the end of the reset for the %s event was never seen", n, event_name(k)));
+        first_watch[k][n] = 0;
+        if (first_forced[k][n] >= 0) note($sformatf("lane %0d: %s forced at %0.1f ns", n, event_name(k), first_forced[k][n]));
+      end
+    end
+    check_events($sformatf("%s, link up again", reset_label(kind)));
+  endtask
+
+  // Apply each reset once to every lane, with the ports on opposite parities that swap from one reset to the
+  // next. One lane of each port gets the first-cycle seed and underrun events, so that every reset also has a
+  // lane with an odd count and no event before the first read.
+  task automatic run_event_resets();
+    time_limit = 100000;
+    setup_lanes(no_skew, lower_late, 0);
+    reset_all();
+    bring_up(4'hF, 0, 2'b11);
+    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
+    sources(SOURCE_FULL, 100);
+    wait_ns(300);
+    check_events("traffic before any event");
+
+    reset_after_events(RESET_RECEIVE,  4'b0011, 4'b0101, 2'b10);
+    reset_after_events(RESET_RETRAIN,  4'b1100, 4'b0101, 2'b10);
+    reset_after_events(RESET_TRANSMIT, 4'b0011, 4'b1010, 2'b00);
+    reset_after_events(RESET_CORE,     4'b1100, 4'b1010, 2'b01);
+    drain(3000);
+  endtask
+
   // Hold portP_rx_ready low for a number of cycles. Ready changes a quarter period after the
   // edge, because the simulator may let the bus monitor see a change made at the edge while
   // the DUT still samples the old value.
@@ -1829,6 +2168,7 @@ module brubru_tb;
       "stall":        run_stall();
       "registers":    run_registers();
       "lanes":        run_lanes();
+      "event_resets": run_event_resets();
       default:        fail($sformatf("unknown run %s", test));
     endcase
     finish_run();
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
