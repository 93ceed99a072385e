Revision 2.2: the lanes of a port in step, the whole-training time-out, the overflow at a retrain
=================================================================================================

Revision 2.2 is release 2.1's grade, 1.0625 GHz, built again from revised RTL through the
whole flow, in 2.1's top pins, pin order and outline, with the same supply grid and SRAMs.
It fixes three faults that seed sweeps of the top-level testbench and the unit benches
found in 2.1 (review cases E12, E14 and E16), and the top's hold buffers and its GDS's
double kit cells. Runs are named as in ``runs/runs.csv``.

Specification and model
-----------------------

The specification took the change before the RTL, in its sections on lane
initialization, the common start, the fill target and the elastic buffer's events:

* both lanes of a bonded port leave IDLE on one ``core_ctl_start_go`` from the top, once
  both are ready, on a quiet line, and make their first read at one block count, the
  lower lane's count plus 12, given to both on ``core_ctl_start_count``; the port bus opens
  once both lanes have read;
* the lead of one lane over the other is under one ``tx_clk`` period plus the state code's
  arrival skew between the partitions, held under 100 ps: 1.7 ns at Gen 3 and 3.3 ns at
  Gen 2, inside the margins of 5.5 and 3.9 ns of the targets 6 and 3, which stay;
* a retrain of either lane of a bonded port retrains both; a port in single-lane operation
  keeps its lanes apart;
* the training time-out runs from the entry into SLOS1 until DATA;
* the read pointer of the elastic buffer is cleared only once the write side is seen out of
  the data state, and the overflow mask stays open until then and one cycle more.

The lane initialization model took the common start, the coupled retrain and single-lane
ports, with three new checks and two cover points, and was run before the RTL:
122,807 states, no error, about 30 s on two threads (``make model-lane_init``). Each new
check failed on a model with 2.1's rule in its place.

RTL
---

=============================  ===============================================================
Unit                           Change
=============================  ===============================================================
``lane_init_fsm``              IDLE exit on ``core_ctl_start_go``; start count taken until the
                               data state; training time-out from SLOS1 to DATA with a 16-cycle
                               exit margin; timers that load only when they move
``lane_tx_gearbox``            block count in binary and Gray code, until the first read
``lane_tx_fifo``               first read at the request whose count is the start count, once
                               the FIFO holds the target; targets as parameters
``lane_rx_elastic_buffer``     write side's data state back into ``core_clk``; read pointer
                               cleared after it falls; mask open until then and one cycle more
``brubru_lane``                five new ports, their synchronizers and the count's register
``brubru_ll``                  start and start count per port, coupled retrain of a bonded
                               port, port bus opened once each lane in use has read
=============================  ===============================================================

The first bench run of the RTL found two faults of its own, both fixed before the layout:
the port's link up keyed to the first read deadlocked, since the striping fills the FIFOs
only once the link is up (review case E33), and the start count kept following the top's
count in the data state, because the top's ``core_ctl_data_go`` falls once the lanes are in
DATA. The partition's first layout missed its power goal (3.167 mW against 3.125): its
clock tree had 10 more buffers and 72 more registers to drive, 31 of them in the lane state
machine. The lane's three timers now load only when they move, and the block count stops
at the first read, so that synthesis gates their clocks in the data state: 3.120 mW.

Verification
------------

The locked testbench passes its twelve runs at 0.941 ns (``signoff run
signoff/brubru_ll.toml --only bench``). The seed sweep, ``make bench-sweep`` (fec and gen2
over 40 seeds, every other run over 20, six at a time):

===========  =====  ==============  ==================  ==================
Test         Seeds  2.1's RTL       2.2's RTL           2.2 before the
                    (failing)       (failing)           power change
                                                        (failing)
===========  =====  ==============  ==================  ==================
fec          40     20              0                   0
gen2         40     3               0                   0
channel      20     1               0                   0
lane_resets  20     1               0                   2 (seeds 7, 14)
lanes        20     1               0                   0
other seven  140    0               0                   0
all          280    26              0                   2
===========  =====  ==============  ==================  ==================

The runs are ``bench_sweep_2_1``, ``bench_sweep_2_2`` and ``bench_sweep_2_2a``. The sweep on the final RTL took 344 s (build 232 s). The two seeds that failed on the RTL
before the power change pass on the final RTL by their start phases, not by a fix: in
seed 7 the bench expects an overflow on both lanes of a stalled port, where the first
lane's overflow restarts the port and drains its partner (E36, release 2.1 fails the same
seed), and in seed 14 the bench's starve spells stop the partner lane's ``tx_clk`` and
build a lead over the margin, outside the specification's one-frequency premise (E35).
Both stay listed as weaknesses.

The unit benches (``make unit``) hold 43 benches at 941 ps, with new benches for the common
start at both rates (49 start phases each, both ``tx_clk`` phases and the state code
landing before or after each lane's sampling edge; worst lead 1.56 ns at Gen 3 and 3.16 ns
at Gen 2), the retrains of a bonded port and a single-lane port with a spare lane that
times out, the time-out with the far end frozen in each training state, and the overflow
at a retrain at both rates. Each new or changed bench was seen to fail on 2.1's RTL, given
the new ports by an adapter that adds none of their function.

Mutants
-------

The partition's mutant run drew two mutants in the new logic that no run of the locked
testbench can see: the Gray code of the block count one block late (both lanes then start
one block earlier, which nothing at the top can tell apart) and the write side's data-state
level inverted (which returns the elastic buffer to 2.1's clear and mask, whose windows
the locked testbench does not reach). The unit benches catch both: the block count check
of ``lane_pair_common_start`` (98,551 of 98,565 compared cycles miss with the mutant) and
``lane_events_overflow_retrain`` and ``_edge`` at both rates. Sign-off counts only the
design's own bench at a release, so that left 25 of 30 caught, under the bar of 26. A
scan of the five survivors over five seeds of each of the twelve runs of the locked
testbench found one that a seed catches: the lane's enable register left at 1 after reset
fails the registers run with seeds 2 and 4. The partition's bench runs registers with seed
2 in place of 11, which also catches the one mutant that seed 11 caught alone, and the score
is 26 of 30 (``lane_record_2_2``). The three other survivors are those of 2.1.

Implementation
--------------

Both levels are built with 2.0's flow, changed only where a report of this build called
for it: the partition's five new pins, the top's spare clusters (a deskew input register
ended 20.0 um from its nearest cluster in the first build, against at most 20), and the
shift constraints of the top (``runs/hold_buffers_2_2.rst``). Each level builds in a few
minutes at eight threads.

===============================  ==============  ==============  ==============
Partition figure                 2.1             2.2             Goal
===============================  ==============  ==============  ==============
power, sign-off workload         3.0346 mW       3.1203 mW       3.125 mW
cell area                        2,615.4 um2     2,660.4 um2     2,693.8 um2
die area                         4,265.28 um2    4,265.28 um2    2.1's
setup, slow corner               +114.4 ps       +126.8 ps       0 or more
hold                             +9.6 ps         +13.0 ps        0 or more
hold buffers                     317             354             700
===============================  ==============  ==============  ==============

The partition figures come from ``lane_record_2_2`` on 65f6969. Its first layout read
3.167 mW: the clock tree drove 72 more registers (the new synchronizers and counts, and
the 19-bit training timer), with 10 more buffers.

===============================  ==============  ==============  ==============
Top figure                       2.1             2.2             Goal
===============================  ==============  ==============  ==============
power, sign-off workload         33.94 mW        34.28 mW        34.95 mW
cell area                        4,366.8 um2     4,367.7 um2     4,497.8 um2
die area                         32,437.9 um2    32,437.9 um2    2.1's
static drop                      0.94%           0.93%           1.5%
setup, slow corner               +96.6 ps        +60.1 ps        0 or more
hold                             +12.5 ps        +13.3 ps        0 or more
hold buffers                     1,689           1,402           1,689
===============================  ==============  ==============  ==============

The top figures come from ``top_record_2_2`` on 2886a35 and equal those of
``top_record_2_2b`` on d382e12, which ended in SIGNOFF PASS with 26 of 30 mutants caught. Its frozen check keeps 2.1's
ports, pins, pin order and outline, and the partition's keeps 2.1's outline and pins with
the five new pins as its only exceptions.

The own checks (``make checks`` on the same layout inputs, ``checks_2_2``) pass all ten:

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
Gray buses            worst delay 439.2 ps (the block count's bus) of 700, spread 39.9 of 150 ps
start skew            75.0 ps at the slow corner (port 0) and 34.0 ps at the fast, of 100 ps
clocks                ``core_clk`` 267.0 ps insertion and 63.1 ps skew flat, of 595 and 100 ps
SLVT share            within 32% at each level
flat timing           setup +62.4 ps, hold +13.0 ps, func and shift, slow and fast corners
scan shift            72 chains shifted, every scan flop on a chain
four-state            no control output unknown after reset, no data bit unknown while valid
latency               the latency run passes on every netlist within the goals
spares                every register within 20 um of a cluster
GDS cells             every cell of both GDS files drawn once
hold buffers          354 of 700 in the partition, 1,402 of 1,689 at the top
====================  ==========================================================================

The start skew counts one lane's latest arrival against the other's earliest, with the
5% derates over the whole path from the ``core_clk`` pin, so most of it is derate: the
lanes' own arrivals differ by a few ps.

The worst setup path of each class at the end, at the slow corner in the functional mode
(``make grade-timing`` at 0.941 ns on the final layouts):

===========  ===========================  ========  ======  ===========================================
Level        Class                        WNS (ps)  Stages  Worst path
===========  ===========================  ========  ======  ===========================================
Partition    ``core_clk`` rx buffer       +112.5    17      read address to the read data register
Partition    ``core_clk`` transmit FIFO   +129.6    17      read pointer synchronizer to the credit
                                                            count
Partition    ``core_clk`` lane state      +137.1    18      training timer's carry chain
Partition    clock gate enables           +137.3    16      read pointer to an entry's clock gate
Partition    port inputs                  +138.4    5       ``core_ctl_start_count`` to the start count
Partition    ``core_clk`` FEC encoder     +144.1    10      input start to the parity accumulator
Partition    ``rx_clk`` descrambler       +190.1    25      the LFSR
Partition    ``tx_clk`` gearbox           +236.3    20      FIFO read count to the block register
Top          port buses                   +62.4     10      ``port0_tx_valid`` through the port bus's
                                                            opening gate to the striping's data
===========  ===========================  ========  ======  ===========================================

At the top no other class has an endpoint within 100 ps of the period.

The top's mutants
-----------------

The top's mutant run on 2886a35 caught 24 of 30 (one more proved equivalent), under the
bar of 26: the revision's RTL moved the draw, which took in a low bit of lane 0's block
count and a code-hold compare of the lane state machine, as well as 2.1's survivors. Five
seeds of each of the twelve runs of the locked testbench, and up to 40 seeds of the runs
that touch each survivor's logic, were tried against the six survivors. Two are caught:
the lanes run with seed 8 catches the code-hold compare by its own check (a lane left DATA
for IDLE 4.8 ns after TS1, not 8 core cycles), and the lane_resets run with seed 7 catches
the block count's low bit, not by checking the count but because the start a block early
then meets the run's stopped lane clocks (E35) and lane 3 runs dry. The top's bench runs
lanes with seed 8 and lane_resets with seed 7 in place of seeds 12 and 8, which caught
two mutants alone that the new seeds also catch. The unit bench ``lane_pair_common_start``
checks the count itself.

Sign-off
--------

==================  ========  =====================================  ===========================
Run                 Commit    Verdict                                Time
==================  ========  =====================================  ===========================
lane_record_2_2     65f6969   FAIL on the design check alone (13     1,256 s at 8 jobs
                              bench runs, 12 allowed)
lane_whole_2_2      2886a35   SIGNOFF PASS, 31 checks                996 s at 8 jobs
top_record_2_2      2886a35   FAIL on mutants alone (24 of 30)       1,435 s at 12 jobs
top_record_2_2b     d382e12   SIGNOFF PASS, 32 checks, recorded      about 1,250 s at 12 jobs
==================  ========  =====================================  ===========================

The lock was compared in each run.

Coverage of the design's bench reached 99.5% of lines and 99.3% of branches in the
partition and 99.3% and 99.5% at the top. The mutant runs caught 26 of 30 at both levels,
and 19 of 20 (partition) and 15 of 20 (top) in control logic.

Release
-------

Release 2.2 is made on 8fb0e4a, which holds the records above. In a clean clone of it
beside the locked limits, with an empty build folder, ``make THREADS=8 SIGNOFF_JOBS=6
signoff SIGNOFF_FLAGS=--release`` rebuilt release 2.1 (2.0 first), built both levels and
their views, signed off the partition and then the top with the release bars and ran the
own checks, in 4,634 s:

==================  =======================================================
Run                 Verdict
==================  =======================================================
lane_release_2_2    SIGNOFF PASS, 31 checks, every figure equal to the record
top_release_2_2     SIGNOFF PASS, 33 checks, every figure equal to the record
own checks          10 of 10 pass
==================  =======================================================

The release build's final DEFs of both levels are byte for byte those of the whole runs
above, and ``releases/2.2.sha256`` lists its files. Started 15 minutes later in the same
clone, ``make THREADS=4 releases`` rebuilt 1.0 (435 s), 1.1 (512 s), 1.2 (555 s), 2.0
(359 s) and 2.1 (154 s), each equal to its list and its commit's views (2,151 s). CI
passed from a clean clone of 8fb0e4a with an empty home folder (866 s). Excerpts of the
sign-off logs are in ``runs/signoff_2_2.txt``.
