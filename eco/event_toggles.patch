Release 1.1: event toggles reset only by the core reset

Each lane event that crosses from a lane clock into core_clk (seed mismatch and elastic-buffer
overflow on rx_clk, transmit underrun on tx_clk) flips a toggle whose every change the core side
reports. In 1.0 the toggles were cleared by their own domain's reset, so a receive reset, a retrain
or a transmit reset after an odd number of events raised an event that never happened. Each toggle
is now reset only by the core reset synchronized into its domain. The unit benches tie the new
reset inputs to the old ones, and the three event benches are no longer listed misses. The
top-level bench's lane_resets run goes on to check every lane's event bits across a receive reset,
a retrain, a transmit reset and a core reset of all four lanes, after odd and even numbers of real
events made at the pins, with a read of ERROR_STATUS in the first cfg_clk cycle after each reset
and the first events after each reset as early as the protocol allows; it fails on the 1.0 RTL.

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
index d4160bb..6c2b999 100644
--- a/tb/brubru_tb.sv
+++ b/tb/brubru_tb.sv
@@ -166,6 +166,9 @@ module brubru_tb;
   logic [3:0] rx_line_clk = 0;
   real  cfg_period = 10.0;
 
+  // The event check stops some tx_clk pins for a while, outside the clocking table
+  logic [3:0] tx_hold = 0;
+
   // Edges come from a running sum, so that a period with a ppm offset keeps its mean at 1 ps resolution
   initial begin
     realtime next_edge;
@@ -212,7 +215,7 @@ module brubru_tb;
       forever begin
         next_edge += tx_period[n] / 2;
         #(next_edge - $realtime);
-        tx_clk[n] = ~tx_clk[n];
+        if (!tx_hold[n] || tx_clk[n]) tx_clk[n] = ~tx_clk[n];
       end
     end
   end
@@ -236,6 +239,31 @@ module brubru_tb;
   // Last time the far end's signal went away at each lane's pins
   realtime signal_lost [4];
 
+  // Entries that the far end received beyond the SKIP schedule, one pair for each dry read at Gen 3
+  int extra_entries [4];
+  int intervals_closed [4];
+  int interval_entries [4];
+  int far_skips [4];
+
+  // Close a SKIP interval at the far end's SKIP_END and keep its excess
+  function automatic void count_interval(int n);
+    link_partner far_end = partner[n/2];
+    int i = n % 2;
+
+    if (!far_end.framed[i]) begin
+      far_skips[n] = 0;
+      return;
+    end
+    if (far_end.rx_skips[i] == 0) begin
+      if (far_skips[n] > 0 && far_end.rx_blocks_since_skip[i] == 0 && far_end.rx_entry[i] == 0) begin
+        extra_entries[n] += interval_entries[n] - SKIP_INTERVAL * BLOCK_ENTRIES;
+        intervals_closed[n]++;
+      end
+      interval_entries[n] = far_end.rx_blocks_since_skip[i] * BLOCK_ENTRIES + far_end.rx_entry[i];
+    end
+    far_skips[n] = far_end.rx_skips[i];
+  endfunction
+
   for (genvar n = 0; n < 4; n++) begin : g_lane
     always @(posedge rx_line_clk[n]) begin
       bit [131:0] bits;
@@ -271,6 +299,7 @@ module brubru_tb;
       if (partner[n/2] != null) begin
         saw_ts = partner[n/2].count_ts[n % 2] > 0;
         partner[n/2].receive_word(n % 2, phy_tx_data[n], phy_tx_idle[n] !== 1'b0, tx_last_edge[n]);
+        count_interval(n);
         if (!saw_ts && partner[n/2].count_ts[n % 2] > 0 && line[n].train_delivered < 8) begin
           fail($sformatf("lane %0d sent TS1 after receiving only %0d SLOS2, TS1 or TS2 blocks", n, line[n].train_delivered));
         end
@@ -1266,6 +1295,263 @@ module brubru_tb;
     for (int n = 0; n < 4; n++) reset_lane(n, 1);
     for (int n = 0; n < 4; n++) reset_lane(n, 0);
     drain(3000);
+    check_event_resets();
+  endtask
+
+  // Event check across lane and core resets
+
+  // Events of each lane since the core reset, known exactly from one injection at a time
+  int        overflows [4];
+  int        underruns [4];
+  int        seed_mismatches [4];
+  realtime   stall_last [2] = '{-1.0e6, -1.0e6};
+  real       spell_ns [4] = '{16.0, 16.0, 16.0, 16.0};
+  realtime   seed_time [4] = '{-1.0e6, -1.0e6, -1.0e6, -1.0e6};
+  int        dry_reads [4];
+  localparam bit [15:0] LANE_BITS = 16'hF0FF;
+
+  // Stall one port long enough to overflow both of its lanes once. A buffer that overflowed
+  // discards until the next SKIP ordered set, so one stall is one overflow per lane. Stalls of a
+  // port stay 1600 ns apart, so that the loss of one reaches the scoreboard before the excuse
+  // window moves.
+  task automatic overflow_port(int p);
+    while ($realtime - stall_last[p] < 1600) @(posedge core_clk);
+    stall_last[p] = $realtime;
+    drop_from[p] = partner[p].serial - 8;
+    drop_to[p] = partner[p].serial + 40;
+    stall(p, 400);
+    wait_ns(400);
+  endtask
+
+  // Break the next SKIP_END seed of each lane in the mask. Two broken seeds in a row make the
+  // descrambler reload, so a lane's next break waits until a good SKIP_END has left the channel
+  // (one SKIP interval is about 1290 ns at Gen 3).
+  task automatic break_seeds(bit [3:0] lanes);
+    int corrupted [4];
+    realtime start;
+
+    for (int n = 0; n < 4; n++) while (lanes[n] && $realtime - seed_time[n] < 1400) @(posedge cfg_clk);
+    start = $realtime;
+    for (int n = 0; n < 4; n++) begin
+      corrupted[n] = line[n].seeds_corrupted;
+      if (!lanes[n]) continue;
+      line[n].seed_bit = random_below(23);
+      line[n].seed_faults = 1;
+    end
+    for (int n = 0; n < 4; n++) begin
+      while (lanes[n] && line[n].seeds_corrupted == corrupted[n] && $realtime - start < 4000) @(posedge cfg_clk);
+      if (lanes[n] && line[n].seeds_corrupted == corrupted[n]) fail($sformatf("lane %0d: the channel sent no SKIP_END to break within 4000 ns", n));
+      if (lanes[n]) seed_time[n] = $realtime;
+    end
+    wait_ns(300);
+  endtask
+
+  // Run the transmit FIFOs of the lanes in the mask dry by a short spell of slow core_clk, and
+  // count their dry reads at the far end from the entries beyond the SKIP schedule. A period of
+  // 2.5 ns is outside the clocking table, and it is the only pin-level way to starve a FIFO. The
+  // other lanes' tx_clk stops for the spell, so that their FIFOs are not read, and each lane has
+  // its own spell. The stopped partner lane holds the port's striping, so the lane gets no entries
+  // and runs dry after its fill target. The core clock is slowed rather than stopped, because two
+  // dry reads inside a stop would flip the toggle back before the core side sampled it. Each
+  // lane's spell is tuned for one dry read.
+  task automatic starve_lanes(bit [3:0] lanes);
+    real nominal = core_period;
+    int extra_before [4];
+    int closed [4];
+    realtime start;
+
+    for (int p = 0; p < 2; p++) begin
+      partner[p].damage_allowed = 1;
+      tx_dry_ok[p] = 1;
+    end
+    for (int n = 0; n < 4; n++) extra_before[n] = extra_entries[n];
+
+    // Slow the core clock and stop the other lanes' tx_clk at a low phase
+    for (int n = 0; n < 4; n++) begin
+      if (!lanes[n]) continue;
+      @(posedge core_clk);
+      tx_hold = ~(4'b0001 << n);
+      core_period = 2.5;
+      wait_ns(spell_ns[n]);
+      core_period = nominal;
+      tx_hold = 0;
+      wait_ns(60);
+    end
+    wait_ns(40);
+
+    // Wait for the SKIP_END that closes each lane's interval at the far end
+    start = $realtime;
+    for (int n = 0; n < 4; n++) closed[n] = intervals_closed[n];
+    for (int n = 0; n < 4; n++) begin
+      while (intervals_closed[n] == closed[n] && $realtime - start < 4000) @(posedge core_clk);
+      if (intervals_closed[n] == closed[n]) fail($sformatf("lane %0d: the far end saw no SKIP_END within 4000 ns of the slow spell", n));
+    end
+    wait_ns(300);
+    for (int p = 0; p < 2; p++) begin
+      partner[p].damage_allowed = 0;
+      tx_dry_ok[p] = 0;
+    end
+
+    for (int n = 0; n < 4; n++) begin
+      int entries = extra_entries[n] - extra_before[n];
+      int per_read = lane_gen3[n] ? 2 : 1;
+      dry_reads[n] = entries / per_read;
+      if (entries < 0 || entries % per_read != 0) fail($sformatf("lane %0d: the far end counted %0d entries beyond the SKIP schedule", n, entries));
+      if (!lanes[n] && entries != 0) fail($sformatf("lane %0d ran dry with its tx_clk stopped", n));
+    end
+
+    // Aim for one or two dry reads a lane
+    for (int n = 0; n < 4; n++) begin
+      if (lanes[n] && dry_reads[n] == 0) spell_ns[n] += 2.0;
+      else if (lanes[n] && dry_reads[n] > 1 && spell_ns[n] > 4.0) spell_ns[n] -= 2.0;
+    end
+    note($sformatf("core_clk slowed, dry reads on lanes 3 to 0: %0d %0d %0d %0d", dry_reads[3], dry_reads[2], dry_reads[1], dry_reads[0]));
+  endtask
+
+  // One event of each chosen kind on each chosen lane, all at once, then ERROR_STATUS must show
+  // exactly those lane bits. Clear it for the next round.
+  task automatic event_round(bit [3:0] seed_lanes, bit [1:0] stall_ports, bit [3:0] dry_lanes, string what);
+    bit [31:0] status;
+    bit [15:0] expected = 0;
+
+    note($sformatf("%s: seeds broken on lanes %b, ports %b stalled, FIFOs starved on lanes %b", what, seed_lanes, stall_ports, dry_lanes));
+    for (int n = 0; n < 4; n++) dry_reads[n] = 0;
+    fork
+      if (seed_lanes != 0) break_seeds(seed_lanes);
+      if (stall_ports[0]) overflow_port(0);
+      if (stall_ports[1]) overflow_port(1);
+      if (dry_lanes != 0) starve_lanes(dry_lanes);
+    join
+
+    for (int n = 0; n < 4; n++) begin
+      seed_mismatches[n] += seed_lanes[n];
+      overflows[n] += stall_ports[n/2];
+      underruns[n] += dry_reads[n];
+      expected[12 + n] = seed_lanes[n];
+      expected[n] = stall_ports[n/2];
+      expected[4 + n] = dry_reads[n] > 0;
+    end
+    reg_read(REG_ERROR_STATUS, status);
+    note($sformatf("%s: ERROR_STATUS %h, expected %h under mask %h", what, status[15:0], expected, LANE_BITS));
+    if ((status[15:0] & LANE_BITS) != expected) fail($sformatf("%s: ERROR_STATUS reads %h, expected %h under mask %h", what, status[15:0], expected, LANE_BITS));
+    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
+    expect_reg(REG_ERROR_STATUS, LANE_BITS, 0, $sformatf("%s, after the clear", what));
+  endtask
+
+  // Events on every lane until each count since the core reset has the lane's parity, with at
+  // least one new event of each kind. Stalls move both lanes of a port, so the two lanes of a
+  // port share a parity.
+  task automatic make_events(bit [3:0] odd, string what);
+    bit [3:0] seed_new = 0;
+    bit [3:0] dry_new = 0;
+    bit [1:0] stall_new = 0;
+
+    for (int round = 0; round < 8; round++) begin
+      bit [3:0] seed_lanes = 0;
+      bit [3:0] dry_lanes = 0;
+      bit [1:0] stall_ports = 0;
+
+      for (int n = 0; n < 4; n++) begin
+        seed_lanes[n] = !seed_new[n] || seed_mismatches[n] % 2 != odd[n];
+        dry_lanes[n] = !dry_new[n] || underruns[n] % 2 != odd[n];
+        if (!stall_new[n/2] || overflows[n] % 2 != odd[n]) stall_ports[n/2] = 1;
+      end
+      if (seed_lanes == 0 && dry_lanes == 0 && stall_ports == 0) break;
+      event_round(seed_lanes, stall_ports, dry_lanes, $sformatf("%s, round %0d", what, round));
+      seed_new |= seed_lanes;
+      stall_new |= stall_ports;
+      for (int n = 0; n < 4; n++) if (dry_reads[n] > 0) dry_new[n] = 1;
+    end
+
+    for (int n = 0; n < 4; n++) begin
+      note($sformatf("lane %0d: %0d overflows, %0d underruns and %0d seed mismatches since the core reset", n, overflows[n], underruns[n], seed_mismatches[n]));
+      if (overflows[n] % 2 != odd[n] || underruns[n] % 2 != odd[n] || seed_mismatches[n] % 2 != odd[n]) begin
+        fail($sformatf("lane %0d did not reach %s event counts in eight rounds", n, odd[n] ? "odd" : "even"));
+      end
+    end
+  endtask
+
+  // Read ERROR_STATUS and require no lane bit
+  task automatic expect_no_events(string what, bit in_core_reset = 0);
+    bit [31:0] status;
+    bit error;
+
+    reg_request(0, REG_ERROR_STATUS, 0);
+    reg_complete(REG_ERROR_STATUS, status, error);
+    note($sformatf("%s: ERROR_STATUS %h, reg_error %0d", what, status[15:0], error));
+    if (error && !(in_core_reset && status == 0)) fail($sformatf("%s: the read of ERROR_STATUS failed", what));
+    if ((status[15:0] & LANE_BITS) != 0) fail($sformatf("%s: ERROR_STATUS reads %h, but no event happened since it was cleared", what, status[15:0]));
+  endtask
+
+  // Apply one reset to every lane at once in full traffic, and read ERROR_STATUS in the first
+  // cfg_clk cycle after it ends and again once the links are up
+  task automatic reset_for_events(string kind);
+    realtime start;
+
+    note($sformatf("---- %s on every lane", kind));
+    if (kind == "rx_rst_nN") begin
+      @(posedge rx_clk[0]) rx_rst_n <= 4'h0;
+      repeat (24) @(posedge rx_clk[0]);
+      rx_rst_n <= 4'hF;
+    end else if (kind == "tx_rst_nN") begin
+      @(posedge tx_clk[0]) tx_rst_n <= 4'h0;
+      repeat (24) @(posedge tx_clk[0]);
+      tx_rst_n <= 4'hF;
+    end else if (kind == "core_rst_n") begin
+      @(posedge core_clk) core_rst_n <= 0;
+      repeat (64) @(posedge core_clk);
+      core_rst_n <= 1;
+      for (int n = 0; n < 4; n++) begin
+        overflows[n] = 0;
+        underruns[n] = 0;
+        seed_mismatches[n] = 0;
+      end
+    end else begin
+      // A retrain ends on a lane when the lane leaves IDLE for SLOS1 and sends again
+      reg_write_value(REG_LANE_CONTROL, lane_control | 32'h000F_0000);
+      start = $realtime;
+      while (phy_tx_idle !== 4'hF && $realtime - start < 3000) @(posedge core_clk);
+      while (phy_tx_idle !== 4'h0 && $realtime - start < 8000) @(posedge core_clk);
+      if (phy_tx_idle !== 4'h0) fail($sformatf("the retrain did not take every lane through electrical idle (phy_tx_idle %b)", phy_tx_idle));
+    end
+    @(posedge cfg_clk);
+    while (reg_ack === 1'b1) @(posedge cfg_clk);
+    expect_no_events($sformatf("first read after %s", kind), kind == "core_rst_n");
+
+    if (kind == "core_rst_n") bring_up(4'hF, 0, 2'b11);
+    else wait_links(2'b11, 20000);
+    @(posedge cfg_clk);
+    expect_no_events($sformatf("%s, links up again", kind));
+  endtask
+
+  // Each reset alone, in full traffic, after odd counts on one port's lanes and even counts on the
+  // other's, swapped at every reset. The first round of events after each reset starts as soon as
+  // the links are up, and must be reported. A receive event cannot be timed at the pins for the
+  // first cycle after a lane reset, because every lane reset retrains the lane.
+  task automatic check_event_resets();
+    bit [31:0] status;
+
+    note("---- event bits across resets");
+    time_limit = $realtime + 80000;
+    reg_read(REG_ERROR_STATUS, status);
+    if ((status[15:0] & LANE_BITS) != 0) fail($sformatf("ERROR_STATUS reads %h before any event", status[15:0]));
+    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
+    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
+    sources(SOURCE_FULL, 100);
+    wait_ns(300);
+
+    make_events(4'b0011, "before rx_rst_nN");
+    reset_for_events("rx_rst_nN");
+    make_events(4'b1100, "after rx_rst_nN, before a retrain");
+    reset_for_events("a retrain");
+    make_events(4'b0011, "after a retrain, before tx_rst_nN");
+    reset_for_events("tx_rst_nN");
+    make_events(4'b1100, "after tx_rst_nN, before core_rst_n");
+    reset_for_events("core_rst_n");
+    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
+    sources(SOURCE_FULL, 100);
+    event_round(4'hF, 2'b11, 4'hF, "first events after core_rst_n");
+    drain(3000);
   endtask
 
   task automatic run_core_resets();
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
