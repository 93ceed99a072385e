Revision 2.5: an underrun bit set by a lane reset
=================================================

Revision 2.5 is revision 2.4 with one more fault fixed (review case E48), built again
through the whole flow in release 2.2's top and partition pins, pin order and outlines,
with the same supply grid and SRAMs. Runs are named as in ``runs/runs.csv``.

The fault
---------

A receive or transmit reset of one lane of a bonded port, in traffic at Gen 2, could set
the transmit underrun bit of either lane of the port in ``ERROR_STATUS`` (about 3 in 300
runs of six lane resets). The striping stops at the port's link down and drops the credits
that the lanes granted and it had not filled, and a lane still in DATA grants credits for
a few more core cycles. A lane therefore leaves DATA below its fill target. Its read side
served requests while ``tx_started`` was high, and that flag clears only at the end of the
first ``tx_clk`` cycle whose state code no longer reads DATA. A request in that cycle
found the FIFO dry, sent an idle unit and flipped the underrun toggle, which the core side
reported and the register file kept through the relink.

Two changes remove it:

==================  ====================================================================
Unit                Change
==================  ====================================================================
``lane_tx_fifo``    the read side serves requests only while its state code reads
                    DATA, so a request in the first QUIET_A cycle is neither served nor
                    counted
``brubru_ll``       a lane's underrun event sets its ``ERROR_STATUS`` bit only while the
                    port's ``link_up``, which the striping follows, is high
==================  ====================================================================

The second change covers the last data-state cycles. A FIFO that the dropped credits
leave dry runs dry only after ``link_up`` has fallen, because every entry that the
striping sends before then is written. The event then needs the toggle's synchronizer and
the status register, at least three core cycles, to reach the register file, and
``link_up`` stays low until both lanes have trained again. Flagging underruns only while
the state code reads DATA, the first change alone, passed the three reported cases, but it
leaves the last data-state cycles to the timing of the credits, which nothing bounds.

The first change also settles E46: the write side's flush in QUIET_B now has to reach the
read side 3.76 ns ahead of the state code to be read, against the Gray paths' bound of
700 ps, where 2.4 left 0.56 ns. No pin, port, constraint or flow setting changes.

Verification
------------

=======================================  ======================================  ====================================
Bench                                    2.4's RTL                               2.5's RTL
=======================================  ======================================  ====================================
``brubru_ll_pair_lane_reset_gen2``       12 of 256 resets fail: after rx and     pass, 0 of 256
(two bonded ports facing each other,     tx resets of lanes 0 and 3 the
random traffic, receive and transmit     partner's underrun bit stays set
reset of every lane, 32 phase steps)     (0x0020, 0x0040)
``brubru_ll_pair_lane_reset`` (Gen 3)    pass: no dry read in 256 resets         pass
``lane_tx_fifo_exit``, ``_gen2``         fail: 20 reads and 15 underrun flips    pass: no read or flip outside DATA
(state code stepped out of DATA          outside DATA (Gen 3), 46 and 42
around the last entry)                   (Gen 2)
``brubru_ll_underrun_link_down``,        fail in 4 and 10 of 16 steps, bit 4     pass
``_gen2`` (one lane stopped, then        set by an underrun after link down
reset)
``brubru_ll_underrun``, ``_gen2`` (one   pass                                    pass
lane's clocks stopped, link up)
=======================================  ======================================  ====================================

The lane-reset benches sweep the reset over 32 steps of 250 ps, 0 to 7.75 ns after the
partner lane's pattern start, which covers one read interval at either rate. Phase alone
was not enough: the fault needs the partner lane to lead its port by nearly one
``tx_clk`` period, so that its credits wait for the other lane's. Each reset is held 300
to 450 ns, past the warm-reset time, and released so that the port's common start falls
between the two lanes' ``tx_clk`` edges, which makes lane 1 and lane 2 lead by 2.82 ns at
Gen 2 and 1.22 ns at Gen 3. With that aim the fault shows in one window 4.9 to 5.6 ns into
the pattern, where 12 of 12 resets failed on 2.4. The Gen 3 bench found no dry read on
2.4 and stays as a guard. After each relink both benches require ``ERROR_STATUS`` clear on
both chips, one retrain of each lane of the port, one link fall of that port only, and
every word delivered in order with gaps only across a link fall.

The FIFO exit cases count the entries written and read in the bench, and fail if no step
puts a request in the first QUIET_A cycle with the FIFO dry. The link-down cases stop one
lane's clocks and reset it 0 to 30 core cycles later, so that its partner runs dry before
or after the link falls, and require each underrun bit to equal whether its lane reported
an underrun with the link up. They compare against the gate's own signals
(``sts_tx_underrun`` and ``link_up``) rather than an independent timing model. Mutants of
the two changes, made one at a time on the fixed RTL: removing the top's gate is caught
only by the link-down cases, zeroing it by both top cases, and putting back the read in
the first QUIET_A cycle only by the FIFO exit cases, since the top's gate hides it.

The unit benches pass 70 of 70 on fe4de6e (``unit_2_5``, 25.9 minutes), and the nine
pair benches, the lane-reset pair among them, pass on b9fbdaa with the changed pair bench
(``unit_2_5_pair``). The locked testbench's seed sweep passes 280 of 280 on 2.5's RTL in 251 s
(``bench_sweep_2_5``). Its lane_resets run over seeds 41 to 340, outside the sweep, fails
the same 11 seeds with the same messages on 2.4's and on 2.5's RTL (``probe_resets_2_5``):
six lanes ran dry with a ``tx_clk`` stopped and four blocks had a nonzero FEC syndrome, all
after the starve spells that stop a partner lane's ``tx_clk`` (E35), and one port stall
left an overflow bit unset (E36). That run is at Gen 3, where the fault was not seen.

Implementation
--------------

Both levels were built through the whole flow with 2.4's flow and settings, unchanged
(``make flow handoff``, 3 min 16 s at 8 threads), on 8b612ad's RTL, and signed off on
b56316d:

==============================  ================  ================  ==============
Figure                          2.4               2.5               Goal or limit
==============================  ================  ================  ==============
Partition power                 3.1264 mW         3.1441 mW         3.220 mW
Partition cell area             2,667.2 um2       2,662.5 um2       2,747.2 um2
Partition setup, hold slack     +126.2, +11.3     +124.9, +14.7     0 or more
Partition static drop           0.22%             0.18%             1.0%
Partition hold buffers          373               391               700
Top power                       34.22 mW          34.23 mW          35.25 mW
Top cell area                   4,371.4 um2       4,352.4 um2       4,502.5 um2
Top setup, hold slack           +83.4, +13.1      +57.3, +12.6      0 or more
Top static drop                 0.93%             0.92%             1.5%
Top hold buffers                1,038             1,009             1,689
Flat setup, hold slack          +80.0, +11.3      +60.7, +12.3      0 or more
core_clk insertion, skew flat   226.5, 62.1 ps    232.3, 48.0 ps    595, 100 ps
Lane clock insertion, skew      171.3, 14.8 ps    165.7, 9.6 ps     350, 80 ps
SLVT share, partition, top      1.4%, 7.0%        1.0%, 4.3%        32%
Gray bus delay, spread          427.9, 125.8 ps   423.9, 69.4 ps    700, 150 ps
Start arrival skew in a port    84.0 ps           61.9 ps           100 ps
==============================  ================  ================  ==============

The 2.4 column is ``lane_record_2_4``, ``top_record_2_4`` and ``checks_2_4``. The 2.5
column is ``lane_record_2_5`` and ``top_record_2_5`` on b56316d and the own checks on the
same build (``checks_2_5``, 10 of 10 pass). Slacks are in ps. The goals are 2.4's record
figures plus 3% for power and cell area. The synthesized partition grew by 70 cells
(12,751) for a change of a few gates, and its placement and routing moved with it. The
top's worst setup path is now port 0's ``port0_tx_valid`` into the striping's entry
registers (+57.3 ps), behind the port's 470 ps input budget and two hold buffers. The lane
state's Gray spread fell back to 69.4 ps. The rtl check leaves 30 of 14,186 compare points
in the partition and 13 of 17,957 at the top to 20,000 random cycles instead of a proof.

Mutants and coverage
--------------------

The partition's mutant draw, which follows the RTL, catches 26 of 30 with the locked
testbench alone (86.7%, bar 85%), 28 of 30 with the second bench, and 20 of 20 in control
logic. The two survivors are those of 2.4: the core reset kept off the receive side, and
the aligner's position kept over its reset. The top catches 26 of 30 and 15 of 20 in
control logic with the locked testbench, the same survivors as in 2.4. Line and branch
coverage are 99.7% and 99.4% at the partition and 99.4% and 99.5% at the top.

Release run
-----------

In a clean clone of fe4de6e beside the locked limits, with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` ran from 05:38 to 06:48 UTC (4,231 s, 8 threads for the
flow, 4 jobs for sign-off). It rebuilt release 2.2 for the frozen starts, equal to its list
(26 files and 12 views), built both levels and their views, and signed them off with the
release bars: SIGNOFF PASS at the partition (31 checks) and the top (33), with every
figure equal to the record (31 of 31 at each level), and the ten own checks passed
(``lane_release_2_5``, ``top_release_2_5``). Both final DEFs are byte for byte those of the
recorded runs. At the release the partition's mutants count the locked testbench alone,
26 of 30::

  PASS  mutants      2 of 2 items passed, 1150 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_lane: 31 passed; not applicable: macros, antenna, levels
  SIGNOFF PASS brubru_ll: 33 passed; not applicable: antenna

``releases/2.5.sha256`` was written from that build by ``make release-sums-2.5``, and
``make release-2.5`` rebuilds fe4de6e from its commit and compares it with the list
(``release_2_5_rebuilt``: 26 files and 12 views equal, 244 s). 2.5 is therefore made as a
release on fe4de6e.

CI
--

CI passed from a clean clone of fe4de6e with an empty home folder in 788 s (``ci_2_5``),
with coverage and mutants at both levels.

Not run or open
---------------

* An underrun whose event reaches the top after the link has gone down is not reported,
  whatever its cause. At the specified clocks none happens while the link is up.
* Only one lane of each port can lead by a full period, so the lane-reset benches catch
  the fault through resets of lanes 0 and 3 alone, and they hold each reset past the
  warm-reset time, longer than the reported 117 and 239 ns. Their aim rests on the reset's
  release gating the common start; without it the leading-lane case falls back to about
  one relink in eight. A fault window under 250 ps could fall between their steps. The
  reported transmit reset of lane 2 failed only in an exploration map of 5,280 phases at
  fixed clocks on 2.4's RTL (62 failures), not in a committed bench.
* The top benches judge the register against the gate's own signals, and the FIFO exit
  cases reach their phases through the bench's clock jitter; each fails if its target
  phase never occurs.
* A receive clock that returns too late in SLOS1 for training to end within the training
  time-out still retrains once more at the time-out, as in 2.4.
* E35 and E36 stay open. E46 is settled by the first change, by reasoning; no bench moves
  the two synchronizer paths apart.
* The 1.25 GHz grade was not built on 2.5's RTL, and ``make model`` was not run (no model
  checker installed here).
