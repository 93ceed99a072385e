Release 2.1: the lost overflow, fixed in the metal of 2.0
=========================================================

Release 2.0 left one functional fault open, review case E5: an elastic-buffer overflow
that comes less than one core cycle before a receive reset begins is never reported. The
unit bench ``lane_events_overflow_edge`` showed it as a listed miss. Version 2.1 fixes it
in the RTL and then on the routed 2.0 partition in its metal and via masks alone, with
spare cells of 2.0's clusters. The top is 2.0's, unchanged.

Cause
-----

The overflow crosses from ``rx_clk`` to ``core_clk`` as a toggle. ``overflow_toggle`` flips
on the write side, ``u_overflow_sync`` brings it into ``core_clk`` in two stages, and the
pulse register ``core_rx_overflow`` is set when the synchronized toggle differs from
``overflow_core_last``. The lane's status register ``core_sts_rx_overflow`` takes the pulse
one cycle later.

In 2.0 the pulse register was reset by the read side's reset, which is the core reset and
the receive reset synchronized into ``core_clk`` (``rx_read_reset_n``), and masked by the
data state. A receive reset that begins less than one core cycle after the overflow
reaches the read side's reset in the same core cycle in which the toggle's change reaches
the compare, so the pulse is cleared, and the data state ends one cycle later. The toggle
itself is reset only by the core reset, so the event is gone for good.

In the 2.0 netlist the pulse register's input is one ``AOI211xp5`` (``_18209_``): its A1
and A2 take the inverted outputs of ``u_overflow_sync.level_out`` and
``overflow_core_last``, C takes their AND (``_10361_``), and B takes ``net5414``, the
read side's shared clear (not reset or not data state), which also drives 21 other
registers of the read side.

Fix in the RTL
--------------

The pulse register is now cleared by the core reset alone (``core_event_rst_n``), and the
mask is the data state of this cycle or the one before (``core_data_state |
core_data_state_last``). The data state of the cycle before is the lane state status
register, ``core_sts_state == LANE_DATA``, which holds the state one cycle late, so the
change needs no new register.

The mask stays for the reason it was there. Leaving the data state clears the read
pointer first, and the write side can see a false full buffer until its own clear. That
false change reaches the compare at least six core cycles after the data state ends: the
read pointer's clear one cycle after, two ``rx_clk`` synchronizer stages (3.2 ns at
Gen 3), the toggle on the next ``rx_clk`` edge, and two ``core_clk`` stages. The mask now
ends one cycle after the data state. A true overflow before the receive reset is sampled
reaches the compare at most one cycle after the data state ends, even with one more cycle
of synchronizer resolution. The review rows E7 onward (``doc/design_review.rst``) name
the test of each case that the change could open.

Mapping onto the spares
-----------------------

The old input gate could not simply take a new clear on B: ``net5414`` reaches M6 in 2.0,
so its wires could not be routed again without changing V4, M5, V5 and M6. The same holds
for the core reset's own net (``_05574_``, up to M6) and the data state flop's output
(``_04012_``, up to M6). The change therefore leaves the old gate's output open and
builds the whole new input from spares, tapping only nets whose 2.0 wires end at M4: the
inverted core reset (``_05640_``), the data state after its inverter (``_06104_``), the
status bits after their port inverters, and the toggle's two stages and their AND.

``eco/metal_netlist.tcl`` finds every net from the registers that drive it, picks the
cluster nearest the old gate that has all seven cells free (cluster 4, 12.7 um away), and
joins:

===================  ======================  ==============================================
Spare                Output net              Function
===================  ======================  ==============================================
``spare_4_nand2_0``  metal_state_both_low    NAND of ``core_sts_state[0]`` and ``[1]``
``spare_4_nor2_0``   metal_data_state_last   NOR of that and ``core_sts_state[2]``'s
                                             inverse: the data state one cycle late
``spare_4_inv_0``    metal_core_reset        the synchronized core reset
``spare_4_oai22_0``  metal_overflow_clear    not (core reset and (data state or the
                                             data state one cycle late)); B2 stays tied
``spare_4_aoi22_0``  metal_overflow_change   exclusive OR of the toggle's two stages
``spare_4_inv_1``    metal_overflow_same     its inverse
``spare_4_nor2_1``   metal_overflow_pulse    the pulse register's new input
                     _next
===================  ======================  ==============================================

No cell is added, removed, moved or resized, and no flop is used, so the scan chains and
the clock tree are 2.0's. The list of used spares is written by the script and committed
(``eco/metal_spares.tsv``); the build fails if the two differ.

Routing
-------

The router moves neighbours' wires on a routed database. So ``eco/metal_route.tcl``
reads the changed layout as DEF in a scratch session, turns every other signal net (14,052
of them) into a special net whose 324,614 wire and via shapes become special wiring, and
routes only the 17 changed nets, with M4 as the highest layer. It took 3.2 s and left 0
markers. ``eco/metal_final.tcl`` then copies the new wires into the changed database,
path by path, and writes the final database, netlist and extraction.

The 17 nets are the seven new ones, the eight 2.0 nets that gained a load, the tie-low
net of cluster 4, which lost six, and the old gate's output, which lost the register.

=========================  ======================  ======================
Wires of the 17 nets       2.0                     2.1
=========================  ======================  ======================
M2                         25.6 um                 38.0 um
M3                         32.1 um                 95.5 um
M4                         13.9 um                 45.2 um
total                      71.5 um                 178.8 um
=========================  ======================  ======================

A first build read the spliced DEF into a new database. The abstract then listed the
supply pins before the signal pins, so it differed from 2.0's in order, and the port
budgets' reference registers came out in another order too. Building from the database
itself keeps 2.0's order, and the abstract equals 2.0's.

Timing on the flow's extraction
-------------------------------

================  ==============================  ==============================
Group, corner     2.0 setup / hold (ps)           2.1 setup / hold (ps)
================  ==============================  ==============================
core_clk slow     +105.9 / +46.0                  +105.9 / +46.0
core_clk fast     +327.6 / +14.5                  +327.6 / +14.4
rx_clk slow       +183.6 / +48.0                  +183.6 / +48.0
tx_clk slow       +249.5 / +45.1                  +249.5 / +45.1
scan_clk shift    +3,847.7 / +10.1 (fast)         +3,833.8 / +10.1 (fast)
================  ==============================  ==============================

Sign-off of the partition
-------------------------

The quick run (``lane_metal_quick``, on the first build, ``--only`` the logic, routing,
slack and frozen checks) passed every check that it ran, and its goals item failed only on
the figures that the checks it left out measure. The record run of the partition
(``lane_record_2_1``, b6d5af8, 8 jobs, from 15:42 UTC for 1,229 s) ended in SIGNOFF PASS
with every goal met::

  PASS  frozen       10 of 10 items passed, 90 s
  PASS  equiv        5 of 5 items passed, 140 s
  PASS  rtl          6 of 6 items passed, 633 s
        note: not a full proof: 30 of 13960 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1213 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 10 s
  SIGNOFF PASS brubru_lane_metal: 30 passed; not applicable: macros, antenna, levels, record

===========================  ==================  ==================  ==================
Figure                       Goal                2.0                 2.1
                                                 (lane_record_2_0)   (lane_record_2_1)
===========================  ==================  ==================  ==================
cells added, removed,        0                   (new layout)        0, 0, 0, 0
moved, resized
nets rerouted                17 (the change's)                       17
die area                     2.0's               4,265.3 um2         4,265.3 um2
power                        3.32 mW             3.034 mW            3.035 mW
cell area                    2,645 um2           2,615.4 um2         2,615.4 um2
setup slack, SS              0 or more           +114.9 ps           +114.4 ps
hold slack, SS and FF        0 or more           +9.6 ps             +9.6 ps
static drop                  1.0%                0.19%               0.19%
synthesized cells            (figure)            12,555              12,563
mutants, control             85%, 70%            28 of 30, 18 of 20  28 of 30, 18 of 20
===========================  ==================  ==================  ==================

The equiv check fails on the 2.0 layout against the same synthesis of the fixed RTL, on
exactly the pulse register (``lane_metal_equiv_2_0``, ``-D layout=build/releases/2.0/build``,
``--only equiv``)::

  FAIL  equiv        4 of 5 items passed, 71 s
        fail registers: 1 of 4615 registers' next states differ from the synthesised netlist: u_rx_buffer.core_rx_overflow

Sign-off of the top
-------------------

The first record run of the top (``top_record_2_1a``, b6d5af8) failed two checks out of 32::

  ERROR frozen       0 of 1 items passed, 23 s
        error run: frozen.start is the final layout itself
  ERROR goals        ... this run measured no figure cells_added ...

The 2.1 top's DEF was a byte-for-byte copy of 2.0's, and sign-off takes such a file for its
own start. The copy now begins with a comment line that names it as the 2.1 top, and the
frozen check then compares every kept item (25 of 25 in a run of that check alone). The
second record run (``top_record_2_1``, eecdbe8, 8 jobs, from 16:53 UTC for 2,152 s) ended
in SIGNOFF PASS, its levels check reading ``lane_record_2_1``::

  PASS  frozen       25 of 25 items passed
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       7 of 7 items passed, 136 s
  SIGNOFF PASS brubru_ll_metal: 32 passed; not applicable: antenna, record

===========================  ==================  ==================  ==================
Figure                       Goal                2.0                 2.1
                                                 (top_record_2_0)    (top_record_2_1)
===========================  ==================  ==================  ==================
cells added, removed,        0                   (new layout)        0
resized, moved; nets
rerouted
die area                     2.0's               32,437.9 um2        32,437.9 um2
power                        35.44 mW            33.94 mW            33.94 mW
cell area                    4,450 um2           4,366.8 um2         4,366.8 um2
static drop                  1.5%                0.94%               0.94%
setup slack, SS              0 or more           +96.6 ps            +96.6 ps
hold slack, SS and FF        0 or more           +12.5 ps            +12.5 ps
mutants, control             85%, 70%            26 of 30, 17 of 20  26 of 30, 17 of 20
===========================  ==================  ==================  ==================

The own checks on the 2.1 build (``make checks-metal``, on the flow's extraction of both
levels) all pass: flat setup +91.7 ps and hold +13.0 ps in both modes at both corners,
``core_clk`` 238.4 ps of insertion and 70.5 ps of skew, lane clocks 162.5 ps and 14.3 ps,
Gray buses 431.9 ps and 73.3 ps, SLVT, scan shift through all 72 chains, the four-state run,
the latency run on the netlists, and the spares. 2.0's figures (+96.6 ps, 237.6 ps and
69.4 ps) read sign-off's extraction, so the two are not measured alike.

Masks, nets and abstract
------------------------

``make metal-reports`` compares the 2.1 build with release 2.0's. Every base layer of the
flattened partition GDS and V4 to V9 are equal, and seven masks change, all inside 74.6 to
89.3 um by 17.0 to 33.1 um of the partition:

======  ============  ============  ============
Mask    XOR (um2)     added (um2)   removed (um2)
======  ============  ============  ============
M1      0.001         0.001         0.000
V1      0.020         0.011         0.009
M2      0.666         0.451         0.215
V2      0.033         0.021         0.013
M3      1.818         1.487         0.331
V3      0.024         0.019         0.005
M4      1.207         0.987         0.220
======  ============  ============  ============

At the top every own shape is equal, and only the partition cell's contents differ, in the
same seven masks. The partition DEFs have the same outline, 62,451 components, 262 pins and
supply wires, and 17 nets change: the seven new ones, the eight that gained a load, the
tie-low net of cluster 4 and the old gate's output, which now has only its driver. The
hand-off LEF equals 2.0's after its first line.

Spares used and left
--------------------

``make checks-metal`` reads the committed list and passes: the seven listed spares drive
their listed nets, and every other spare is fixed, tied and open.

=======  ====  ====
Kind     Used  Left
=======  ====  ====
inv      2     24
nand2    1     25
nor2     2     24
aoi22    1     12
oai22    1     12
buf      0     13
dff      0     13
tiehi    0     13
=======  ====  ====

All seven are in cluster 4, which keeps a NAND2, a buffer, the flop and the tie-high
cell; the other twelve clusters are whole. The top's 286 spares are all left.

Release 2.1
-----------

Release 2.1 is made on 03ed938, which holds both records. Times are UTC, and the runs below
went side by side on the 15 cores, so their wall times are longer than alone.

* In a clean clone of 03ed938 beside the locked limits, with an empty build folder,
  ``make THREADS=8 METAL_THREADS=8 SIGNOFF_JOBS=4 signoff SIGNOFF_FLAGS=--release`` ran
  from 17:32:15 for 6,658 s and ended with status 0:

  - release 2.0 rebuilt from 42e0002 in 380 s, its 26 files equal to
    ``releases/2.0.sha256`` and its 12 views to 42e0002's;
  - the metal change and the hand-off views of both levels, to 17:41:25, the views equal
    to the committed ones;
  - ``lane_release_2_1`` (``brubru_lane_metal``) from 17:41:26 for 1,626 s: SIGNOFF PASS,
    lock 3 of 3, frozen 10 of 10, faults 1 of 1, record 31 of 31;
  - ``top_release_2_1`` (``brubru_ll_metal``) from 18:08:36 for 4,212 s: SIGNOFF PASS,
    lock 3 of 3, frozen 25 of 25, levels, faults 7 of 7, record 31 of 31;
  - the eight own checks, to 19:23:13: all eight PASS, with the figures of
    ``checks-metal`` above. The final DEFs of both levels are byte for byte those of the
    project's checkout.

* In the same clone, ``make THREADS=4 releases RELEASES_DIR=build/releases_check`` ran
  from 17:42:15 for 2,035 s and ended with status 0. Release 1.0 from 789d479 was built in
  440 s, 1.1 from a1fdac5 in 543 s, 1.2 from f6b262a in 581 s and 2.0 from 42e0002 in
  364 s, each equal to its list in ``releases/`` and to its commit's views.

* In the project's checkout, whole runs on 03ed938 at 4 jobs: ``lane_whole_2_1`` from
  17:32:40 for 1,692 s, SIGNOFF PASS, record 31 of 31; then ``top_whole_2_1`` for 4,179 s,
  SIGNOFF PASS, its levels check reading ``lane_whole_2_1``, record 31 of 31.

* CI from a clean clone of 03ed938 with an empty home folder (``ci_2_1a``, 980 s) failed in
  one step: the floorplan check of the partition that CI places from this checkout's RTL::

    FAIL  fences/rx_sync: 77 cells at x 76.2 um, between the middle rx_clk flop at 40.6 and the middle core_clk flop at 75.8 of the north half

  2.0's RTL gives 76.5 um there, 0.3 um east of the fence's centre, so the half-height
  synchronizer fence held the rule by chance. The base flow now fences each half's
  synchronizers over the whole half height (6f2f268), and the check passes with the fence
  at 74.5 um and the middle ``core_clk`` flop at 77.2 um; CI's equivalence and early checks
  pass on that placement. No release is built by the base flow.
  CI then passed from a clean clone of 9b2bca4 with an empty home folder, from 19:25:31
  for 817 s (``ci_2_1``).

The release run's log, at its end::

  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_ll_metal: 33 passed; not applicable: antenna
  spares: PASS, listed spares used, every other spare fixed, tied and open, each register within 20 um of a cluster
  flat_timing: PASS, setup and hold in func and shift modes at the slow and fast corners

What was not run: the base flow with the full-height synchronizer fences beyond global
placement, and the Gen 2 and late-synchronizer cases at the top level (the unit benches
cover them at the partition).
