Revision 2.3: receive framing, the start of data, a stopped receive clock and the receive reset
===============================================================================================

Revision 2.3 is release 2.2's grade, 1.0625 GHz, built again through the whole flow from
revised RTL, in 2.2's top and partition pins, pin order and outlines, with the same supply
grid and SRAMs. It fixes six faults of 2.2 that legal input reaches (review cases E40 to
E45). Runs are named as in ``runs/runs.csv``.

The faults
----------

====  ======================================  ============================================  =========================================
Case  2.2 on legal input                      Cause                                         Fix in 2.3
====  ======================================  ============================================  =========================================
E40   a payload word equal to the marker's    every FEC entry was stored as received, and   an FEC entry whose tag arrives as 2'b00
      data with its tag hit to 2'b00 loses    the read side took the whole marker entry     is stored with 2'b11; the read side takes
      the rest of its SKIP interval (705      for a marker                                  a marker by its tag 2'b00 alone
      words)
E41   payload or an idle entry whose line     the descrambler ended a block and took a      SKIP and SKIP_END are recognized only
      image meets the SKIP_END or SKIP byte   SKIP_END on any entry inside a block that     where a SKIP ordered set is due, after
      rule ends a block (423 words, a false   met the byte counts                           every 16th FEC block
      seed mismatch) or shifts framing
E42   a SKIP ordered set corrupted past       the replaced entry advanced the LFSR, and     an entry that is no set where one is due
      recognition delivers words never sent   the two-in-a-row rule kept the wrong          marks framing lost; only then does a
      in the next interval                    keystream at the SKIP_END where framing       control entry that is a set end a block
                                              returned                                      early, and that SKIP_END reloads the LFSR
E43   two ports facing each other with one    the early lane's first SKIP_END arrived       the common start's lead grows from 12 to
      receiving lane up to 120 ns longer      before its data state reached the write       31 blocks, so the first SKIP ordered set
      lose the first interval                 side, so the lanes started one interval       leaves 29 to 31 blocks after DATA
                                              apart
E44   a receive clock that stops as the       the receive side's reset never reached the    SLOS1 takes only lock seen low since the
      link falls makes the lane cycle         stopped clock, and SLOS1 took its old lock    retrain or core reset began
      through IDLE (16 retrains in 4 us)
E45   a receive reset at Gen 2 sets a lane's  the read pointer cleared at once, while the   the read side takes the core reset alone
      overflow bit                            write side, its data state late, still        and clears at a receive reset once the
                                              compared counts                               write side has left the data state
====  ======================================  ============================================  =========================================

For E41 the fix that keeps recognition inside a block for control-tagged entries alone
was not taken: an idle entry is control-tagged and scrambled, and an idle E23 with its
parity meets the SKIP_END rule at about the same rate as payload. With recognition only
where a set is due, a link partner must keep the SKIP schedule, which the specification's
SKIP ordered sets section already asks of it. The interval that follows a lost SKIP_END is
still framed one entry or block off until the next set; the top drops it whole, because a
block start where a marker is due restarts the port, so its miscorrected blocks never
reach the bus (``brubru_ll_skip_end_replaced``).

For E43 the receiving port enters DATA up to about 53 ns plus its lane skew after the
sending port. In 2.2 the first SKIP ordered set left 10 to 12 blocks (66 to 80 ns) after
DATA; the lead of 31 blocks, the largest that the 5-bit block count holds, puts it 29 to
31 blocks (191 to 205 ns) after DATA. The partition's pins do not change. Over the pair
bench's 28 trials a rate, the worst margin of the first SKIP_END's arrival over the
receiving lane's data state is 76.8 ns at Gen 3 and 60.8 ns at Gen 2, with the receiving lane's data state up to 173.7 ns after the sender's DATA entry (``unit_2_3``).

The cross-check of every place where one side's reset clears a pointer that the other side
uses found one more case, which is left open (E46): the transmit FIFO's write side empties
in QUIET_B, 4 core cycles after DATA ends, which leaves 0.56 ns over one Gen 2 ``tx_clk``
period for the skew between the state code's and the write pointer's paths; a core reset
clears both at once. The transmit side could then read one stale unit in its last DATA
cycle, on a link that is already going down.

RTL
---

==========================  ================================================================
Unit                        Change
==========================  ================================================================
``lane_rx_elastic_buffer``  an FEC entry whose tag arrives as 2'b00 is stored with 2'b11;
                            the read side takes a marker by its tag
``lane_descrambler``        FEC blocks counted from each SKIP_END; sets recognized only where
                            one is due, or from a control entry while framing is lost; LFSR
                            reloaded at the SKIP_END where lost framing returns
``lane_init_fsm``           SLOS1 takes lock only once lock has been seen low since the
                            retrain or core reset began
``brubru_pkg``              the common start's lead of 31 blocks, and the tag ``TAG_NONE``
``brubru_lane``             the elastic buffer's read side takes the core reset alone
==========================  ================================================================

No port, pin or top RTL changes. The storage constraint's comment was corrected, which
changes no constraint.

Verification
------------

Each fault has unit benches that fail on 2.2's RTL and pass on 2.3's (``make unit``, 941 ps,
seed 1). The failing lines on 2.2:

=========================================  ====================================================
Bench                                      2.2's RTL
=========================================  ====================================================
``lane_rx_elastic_buffer_marker_like``     entry 10, tag 2'b00 with the marker's data, was
                                           taken as a marker
``brubru_ll_marker_word``, ``_gen2``       words lost (462 of 8,937 received at Gen 3),
                                           UNCORRECTABLE0 74, ERROR_STATUS 00000503
``lane_descrambler_skip_end_payload``      marker where an FEC entry was expected, 8 seed
                                           mismatch events, expected 0
``lane_descrambler_skip_payload``          8 outputs missing, 4 seed mismatch events
``lane_descrambler_idle_skip_end``         an idle E23 taken as a SKIP_END at Gen 2
``lane_descrambler_skip_replaced``,        wrong entries after framing returns; 4 seed
``_skip_end_replaced``                     mismatch events, expected 2
``brubru_ll_skip_replaced``,               words never sent on port 0 (for example
``_skip_end_replaced``, both ``_gen2``     c4ec5467f9580496)
``brubru_ll_pair_start``, ``_gen2``        4 of 28 trials at Gen 3 and 6 at Gen 2 lose the first
                                           interval (words 0 to 751 lost, ERROR_STATUS
                                           00000502)
``brubru_ll_pair_clock_stop``              near lane 0 retrained 16 times, once expected
``lane_events_overflow_receive_reset_``    36 overflow pulses in 600 receive resets
``late_gen2``
=========================================  ====================================================

``lane_events_overflow_receive_reset_late`` runs the same at Gen 3 and passes on both
RTLs, since the write side's own reset comes first there. Benches whose checks the new
rules change were changed with them: ``lane_descrambler`` sends 16 FEC blocks between
SKIP ordered sets, ``lane_rx_elastic_buffer`` no longer draws tag 2'b00 outside its
``marker_like`` case, and ``brubru_lane``, ``lane_init_fsm`` and the ``lane_pair`` benches
take the lead of 31 blocks. On 2.3's RTL the unit benches pass 54 of 54 (``unit_2_3``).

The locked testbench passes, and its seed sweep (``make bench-sweep``) passes 280 of 280
in 227 s (``bench_sweep_2_3``). The lane_resets run over seeds 21 to 40, outside the
sweep, fails 3 on 2.3's RTL (seeds 21 and 31, a lane run dry with its ``tx_clk`` stopped,
and 36, nonzero syndromes at the far end after the same spells) and 1 on 2.2's (seed 35,
the same), all in the starve spells that stop a partner lane's ``tx_clk`` (E35, open).

Mutants and coverage
--------------------

The partition's mutant draw put one mutant into the new logic (the reload on lost framing
held off), which no run of the locked testbench can reach, since it never loses framing,
and the lane's enable register left at 1 after reset, which 2.2's registers run with
seed 2 caught, survives on 2.3's timing. With the locked testbench alone the partition
catches 25 of 30 (83.3%, bar 85%). A scan of the three other survivors (the core reset
kept off the receive side, the aligner's position kept over its reset, the enable
register) over seeds 1 to 5 of all twelve runs and 6 to 30 of five of them caught none,
apart from lane_resets seed 21, which fails without a mutant as well.

The partition's sign-off therefore has a second bench, ``tests/lane_bench/
brubru_lane_bench_tb.sv``, written from the specification: the partition alone against a
far-end model through its PHY pins, with a seed error in step, a replaced SKIP block and a
replaced SKIP_END block, payload shaped like SKIP and SKIP_END, ready stalls, the transmit
line checked block by block from the training sets to the scrambled FEC entries, the block
count against the blocks sent, core resets in mid-traffic and the receive and transmit
resets. Six runs take about 1 s. With it the partition catches 28 of 30 and 20 of 20 in
control logic, and line and branch coverage are 99.7% and 99.4% (98.9% and 98.4% by the
locked testbench alone). The two survivors change nothing that the specification lets a
user see: both resets are repeated through the retrain before the receive side runs. Sign-off
counts only the design's own bench at a release, so a release run would fail the
partition's mutant check at 25 of 30; the locked testbench would need a run that loses
framing. The top catches 26 of 30 and 15 of 20 with the locked testbench.

Implementation
--------------

Both levels were built once through the whole flow with 2.2's flow and settings, unchanged
(``make flow handoff``, about 3 minutes at 8 threads), and signed off on befbdd8:

==============================  ==============  ==============  ==============
Figure                          2.2             2.3             Goal or limit
==============================  ==============  ==============  ==============
Partition power                 3.1203 mW       3.1064 mW       3.213 mW
Partition cell area             2,660.4 um2     2,675.5 um2     2,740.2 um2
Partition setup, hold slack     +126.8, +13.0   +99.7, +13.8    0 or more
Partition static drop           0.19%           0.20%           1.0%
Partition hold buffers          354             385             700
Top power                       34.28 mW        34.04 mW        35.30 mW
Top cell area                   4,367.7 um2     4,329.6 um2     4,498.7 um2
Top setup, hold slack           +60.1, +13.3    +68.5, +11.2    0 or more
Top static drop                 0.93%           0.93%           1.5%
Top hold buffers                1,402           1,018           1,689
Flat setup, hold slack          +62.4, +13.0    +68.3, +13.0    0 or more
core_clk insertion, skew flat   267.0, 63.1 ps  245.8, 79.8 ps  595, 100 ps
Lane clock insertion, skew      172.6, 17.8 ps  177.3, 9.5 ps   350, 80 ps
SLVT share, partition, top      1.4%, 8.6%      1.6%, 7.0%      32%
Gray bus delay, spread          439.2, 39.9 ps  425.6, 52.6 ps  700, 150 ps
Start arrival skew in a port    75.0 ps         68.9 ps         100 ps
==============================  ==============  ==============  ==============

The 2.2 column is ``lane_whole_2_2``, ``top_record_2_2b``, ``checks_2_2`` and, for the lane
clocks and SLVT share, ``release_build_2_2``. The 2.3 column is ``lane_record_2_3`` and
``top_record_2_3`` on befbdd8 and the own checks on the same build (``checks_2_3``, 10 of
10 pass). Slacks are in ps. Both levels keep 2.2's pins, pin order and outlines, which the
frozen checks compare with the layouts of ``make release-2.2``, rebuilt beside them equal to
its list (184 s).

The rtl check leaves 30 of 14,174 compare points in the partition and 11 of 17,957 at the
top to 20,000 random cycles instead of a proof (2.2: 29 and 9).

CI
--

The function checks of both levels in CI now include coverage, and the function checks of
release 1.1's, 1.2's and 2.1's configurations left CI, since those releases build only
from their own commits (``make releases``). CI passed from a clean clone of 88e179b with an empty home folder in 748 s (``ci_2_3``), against 866 s for 2.2; coverage took 125 s at the partition and 93 s at the top, beside the other checks.

In a clean clone of 88e179b beside the locked limits, with an empty build folder, ``make
signoff`` rebuilt release 2.2 (equal to its list), built both levels and signed them off:
SIGNOFF PASS at both levels with every figure equal to the record (the partition 31
checks, the top 33), and the ten own checks passed, in 2,955 s (``lane_clean_2_3``,
``top_clean_2_3``). Its final DEFs are byte for byte those of the recorded runs; the GDS
files differ only in their header's time stamp.

Not run or open
---------------

* No run with ``--release``: the partition's mutant check would count the locked
  testbench alone (25 of 30).
* E35, E36 and E46 stay open. The flush margin of E46 has no bench.
* The 1.25 GHz grade was not built on 2.3's RTL.
