Revision 2.4: a receive clock that returns after SLOS1 entry
============================================================

Revision 2.4 is revision 2.3 with one more fault fixed (review case E47), built again
through the whole flow in release 2.2's top and partition pins, pin order and outlines,
with the same supply grid and SRAMs, and checked with the changed locked testbench. Runs
are named as in ``runs/runs.csv``.

The fault
---------

2.3 kept a lane from taking a stale block lock in SLOS1 (E44), but its receive side was
still reset only through ``receive_enable``, which crosses into ``rx_clk`` through a
synchronizer and rises again at SLOS1 entry. A receive clock that stopped in DATA and ran
again only after the lane had entered SLOS1 never saw the reset. When the line still
carried the far end's blocks at the alignment the aligner held, its lock never fell, SLOS1
never took it, and the lane waited for the training time-out, retrained a second time and
only then reset its receive side. The link came back about 9.6 us after the clock with
short timers, and after the whole 247 us time-out with normal ones.

The receive side now reports, at each ``rx_clk`` edge, whether its block search was held
in reset at that edge (``rx_search_held``, one more bit of the receive status
synchronizer). After a retrain or core reset the lane keeps ``receive_enable`` low until it
reads that report high, from the fourth cycle of a state on, so that the report was
sampled after the retrain began. A receive side whose last edge was held in reset keeps
its reset state until its next edge, so such a report is current even with the clock
stopped. SLOS1 counts block lock only once it has been seen low after the report, since
the lock and the report cross through separate synchronizer bits. With a running clock the
report arrives during IDLE's warm-reset time, so normal training is unchanged.

Raising ``receive_enable`` in SLOS1 only once lock had been seen low also passes the
reported case. It was not taken, since a lock lost before the clock stopped reads low
while the receive side still holds its old set counts, which SLOS2 and TS1 use.

==========================  ================================================================
Unit                        Change
==========================  ================================================================
``lane_init_fsm``           waits for the receive side's reset report before it raises
                            ``receive_enable`` in SLOS1; lock counts once low after it
``brubru_lane``             the report register on ``rx_clk``
==========================  ================================================================

No port, pin, top RTL or constraint changes. The report's crossing is named among the
partition's synchronized levels in its sign-off configuration.

Verification
------------

=====================================  =======================================  ======================================
Bench                                  2.3's RTL                                2.4's RTL
=====================================  =======================================  ======================================
``brubru_ll_pair_clock_return``,       all 8 points fail: each near lane        pass: one retrain a lane, links back
``_gen2`` (both receive clocks of a    retrains twice, links back 8.5 to        1.50 to 3.10 us (Gen 3) and 1.54 to
port return 100 to 2,000 ns after      11.9 us after the clocks (9.57 us for    4.93 us (Gen 2) after the clocks,
SLOS1 entry)                           the return 1.2 us after SLOS1 entry)     within 3.33 and 5.03 us
``brubru_ll_pair_clock_return_lane``,  all 8 points fail the same way           pass
``_lane_gen2`` (one lane's clock,
returns 20 to 400 ns after the far
end's SLOS1 entry)
``lane_init_fsm`` (receive side        7 errors: ``receive_enable`` high in     pass: enable 9 cycles after the
model on its own ``rx_clk``, clock     SLOS1 with the clock stopped, SLOS2      return, SLOS2 125 cycles after it,
stopped across a retrain)              7,127 ns after the return, 2 retrains    one retrain
=====================================  =======================================  ======================================

The pair benches' link-up bound is derived in the bench from the aligner's worst header
search on training sets (263 blocks at Gen 3, 520 at Gen 2), three training exchanges, the
TS2 hold and the time to the first read. The benches make a stopped clock return at the
word where the far end's restarted pattern has the phase that the aligner holds, which is
the case that keeps the old lock; without it 2.3 recovers, since its lock breaks on
invalid headers. On 2.4's RTL the unit benches pass 64 of 64 (``unit_2_4``), among them
``brubru_ll_pair_clock_stop`` and ``brubru_ll_pair_start`` and ``_gen2`` (28 of 28 trials
each).

The locked testbench changed: its channel run now damages a SKIP ordered set past
recognition on lane 0, first at its first SKIP block and then at its SKIP_END block, and
checks the drop, the restart count and that nothing is lost once framing has returned. Its
seed sweep passes 280 of 280 on 2.4's RTL in 276 s (``bench_sweep_2_4``). The lane_resets
run over seeds 21 to 40, outside the sweep, fails seeds 21, 31 and 36, as on 2.3, all in the
starve spells that stop a partner lane's ``tx_clk`` (E35, open).

Mutants and coverage
--------------------

With the new channel run the locked testbench alone catches the reload where framing
returns. The partition's mutant draw, which follows the RTL, catches 26 of 30 with the
locked testbench alone (86.7%, bar 85%), 28 of 30 with the second bench, and 20 of 20 in
control logic. The two mutants that only the second bench catches are the lane enable's
reset value (its core_reset run) and a block code bit (its lane_resets run at Gen 2). The
two survivors are those of 2.3: the core reset kept off the receive side, and the
aligner's position kept over its reset. The top catches 26 of 30 and 15 of 20 in control
logic with the locked testbench. Line and branch coverage are 99.7% and 99.4% at the
partition and 99.4% and 99.5% at the top.

Implementation
--------------

Both levels were built through the whole flow with 2.3's flow and settings, unchanged
(``make flow handoff``, about 4.5 minutes at 8 threads), first on a44f947 and again on
d942e07, whose RTL differs by a comment: both final DEFs were byte-equal. Both levels were
signed off on 9e24bdf:

==============================  ================  ================  ==============
Figure                          2.3               2.4               Goal or limit
==============================  ================  ================  ==============
Partition power                 3.1064 mW         3.1264 mW         3.199 mW
Partition cell area             2,675.5 um2       2,667.2 um2       2,755.7 um2
Partition setup, hold slack     +99.7, +13.8      +126.2, +11.3     0 or more
Partition static drop           0.20%             0.22%             1.0%
Partition hold buffers          385               373               700
Top power                       34.04 mW          34.22 mW          35.05 mW
Top cell area                   4,329.6 um2       4,371.4 um2       4,459.5 um2
Top setup, hold slack           +68.5, +11.2      +83.4, +13.1      0 or more
Top static drop                 0.93%             0.93%             1.5%
Top hold buffers                1,018             1,038             1,689
Flat setup, hold slack          +68.3, +13.0      +80.0, +11.3      0 or more
core_clk insertion, skew flat   245.8, 79.8 ps    226.5, 62.1 ps    595, 100 ps
Lane clock insertion, skew      177.3, 9.5 ps     171.3, 14.8 ps    350, 80 ps
SLVT share, partition, top      1.6%, 7.0%        1.4%, 7.0%        32%
Gray bus delay, spread          425.6, 52.6 ps    427.9, 125.8 ps   700, 150 ps
Start arrival skew in a port    68.9 ps           84.0 ps           100 ps
==============================  ================  ================  ==============

The 2.3 column is ``lane_record_2_3``, ``top_record_2_3`` and ``checks_2_3``. The 2.4
column is ``lane_record_2_4`` and ``top_record_2_4`` on 9e24bdf and the own checks on the
same build (``checks_2_4``, 10 of 10 pass). Slacks are in ps. The goals are 2.3's record
figures plus 3% for power and cell area. The Gray spread rose on the lane state's 3-bit
bus into ``tx_clk`` (121.2 ps in the partition, 125.8 ps at the top), and with it the start
arrival skew, both inside their bounds. The rtl check leaves 27 of 14,186 compare points in
the partition and 12 of 17,957 at the top to 20,000 random cycles instead of a proof.

Release run
-----------

In a clean clone of 54b5d1f beside the locked limits, with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` ran from 02:26 to 03:41 UTC (4,473 s, 8 threads for the
flow, 4 jobs for sign-off). It rebuilt release 2.2 for the frozen starts in 231 s, equal to
its list (26 files and 12 views), built both levels and their views, and signed them off
with the release bars: SIGNOFF PASS at the partition (31 checks) and the top (33), with
every figure equal to the record, and the ten own checks passed (``lane_release_2_4``,
``top_release_2_4``). Both final DEFs are byte for byte those of the recorded runs. At the
release the partition's mutants count the locked testbench alone::

  PASS  mutants      2 of 2 items passed, 1132 s
        note: survivor 7 (all): rtl/lane_init_fsm.sv:97: the value after 'if (!core_rst_n) begin' stuck at 1, in the logic of u_init_fsm.enable
        note: survivor 10 (all): rtl/lane_tx_gearbox.sv:77: bit 0 of a constant inverted in 'block_count + 1'b1', in the logic of u_tx_gearbox.block_code
        note: survivor 14 (all): rtl/brubru_lane.sv:129: rx_core_reset_n stuck at 1 in 'rx_own_reset_n && rx_core_reset_n', in the logic of rx_reset_n
        note: survivor 21 (all): rtl/lane_rx_aligner.sv:98: u_descrambler.rx_rst_n stuck at 1 as the condition of 'if (!rx_rst_n) begin', in the logic of u_rx_aligner.position
  SIGNOFF PASS brubru_lane: 31 passed; not applicable: macros, antenna, levels
  SIGNOFF PASS brubru_ll: 33 passed; not applicable: antenna

``releases/2.4.sha256`` was written from that build by ``make release-sums-2.4``, and
``make release-2.4`` rebuilds 54b5d1f from its commit and compares it with the list
(``release_2_4_rebuilt``: 26 files and 12 views equal, 233 s). 2.4 is therefore made as a
release on 54b5d1f.

CI
--

CI passed from a clean clone of 54b5d1f with an empty home folder in 750 s
(``ci_2_4``), with coverage and mutants at both levels.

Documents
---------

The documents of 2.3 gave 29 to 31 blocks (191 to 205 ns) from a lane's entry into DATA
to its first transmit read. In 1,476 lane starts in simulation of 2.3's RTL the time was
194.0 to 208.0 ns at Gen 2 and 196.0 to 206.0 ns at Gen 3. The range was derived again
from the registers: the block count is sampled 6 core cycles before DATA and can be almost
one request interval old, so the read comes 31 to 32 request intervals after the sample,
and the upper lane of a bonded port reads up to the lead bound before or after the lower
lane. That gives 192.6 to 208.9 ns at Gen 2 and 195.8 to 207.3 ns at Gen 3, now in the
specification (Common start), the interface, the hand-off notes and the release notes.
The lower bound, which a partner's 190 ns rests on, held in 2.3 too.

Not run or open
---------------

* The unit benches do not move the reset report and the lock apart, since their receive
  side model changes both on one edge, so neither the read from the fourth cycle of a state
  nor the lock counted only after the report is caught when removed. Both guard a
  synchronizer's one-cycle skew.
* The fault shows only when the returning clock finds the block alignment that the aligner
  holds; the benches force that case and do not sample how often it occurs.
* A receive clock that returns too late in SLOS1 for training to end within the training
  time-out still retrains once more at the time-out (about 2.5 us after SLOS1 entry at
  Gen 2 with short timers, whose worst lock takes 3.4 us). At Gen 2 the pair benches keep
  96 ns of their bound at the 2,000 ns point.
* E35, E36 and E46 stay open.
* The 1.25 GHz grade was not built on 2.4's RTL, and ``make model`` was not run (no model
  checker installed here).
