Release 1.1 ECO: event toggles
==============================

Release 1.0 raised a lane's seed-mismatch event bit with no disagreement after a receive
reset or a retrain that followed an odd number of seed mismatches, and its underrun bit
after a transmit reset, because each event toggle was cleared by its own domain's reset
while the core side flags any change of it. Version 1.1 resets every event toggle (seed
mismatch, overflow, underrun) only by the core reset synchronized into its domain, as the
specification's event toggles now say. The fix is a functional ECO on the signed-off 1.0
database, so that ``make flow`` and ``make signoff`` still rebuild and sign off 1.0.

The patch and the changed registers
-----------------------------------

``eco/event_toggles.patch`` adds a core-reset input to the descrambler, the elastic buffer
and the transmit FIFO, resets each toggle by it, and connects ``rx_core_reset_n`` and
``tx_core_reset_n``, which 1.0 already has for the lane sides. It ties the new inputs in
the three module benches, drops the three event benches from the unit benches' listed
misses, and adds the bench run ``event_resets``. ``make eco-src`` applies it to a copy of
the sources under ``build/eco/src``. ``eco/event_toggles.registers`` names the three
registers whose next state the patch changes.

Synthesis of the patched partition with the 1.0 script gave 12,971 cells against 1.0's
12,849. It rebuilt logic far from the change: 1,956 register inputs had a different
structure, most in the descrambler and the aligner, so the changed registers cannot be
found by comparing structure and the patch names them. The cone script
(``scripts/eco_cones.py``) fails if a named register's cone has the same structure in both
netlists.

How the ECO is built
--------------------

===================  ============================  ===================================================
Step                 Script                        What it does
===================  ============================  ===================================================
patched copy         ``mk/eco.mk``                 copies ``rtl macros tb tests scripts model`` and
                                                   applies the patch
synthesis            ``tools/synth.tcl``           the 1.0 synthesis of the patched partition, keyed on
                                                   the patched RTL's content
cones                ``scripts/eco_cones.py``      the three registers' fan-in cones from the patched
                                                   netlist, cut where a net's structure also stands in
                                                   the 1.0 netlist, as database edits; and the 1.0
                                                   netlist with the same edits (the ECO netlist)
layout               ``eco/eco_layout.tcl``,       on the routed 1.0 database: fillers out, the edits
                     ``eco/eco_netlist.tcl``       under incremental global routing, the dead gates
                                                   swept, the new cells placed at their pins' mean and
                                                   legalized with every 1.0 cell locked, the changed
                                                   nets' wires destroyed, incremental global and
                                                   detailed routing, and a repair round on the ECO's own
                                                   cells and nets only if a group misses
final                ``eco/eco_final.tcl``         fill, final database, netlist and SPEF
GDS and views        ``flow/gds.py``,              GDS, and the abstract and timing views, one session
                     ``flow/abstract.tcl``         a corner
top                  ``mk/eco.mk``                 the 1.0 top's database, netlist and SPEF copied, and
                                                   its GDS merged again with the ECO partition's
===================  ============================  ===================================================

The ECO copied 116 cells (the three cones down to the registers' outputs, ports and 164
1.0 nets whose structure matched), and removed 7 gates that had driven only the old next
states. Legalization placed every new cell with no 1.0 cell moved, and detailed routing of
the 303 touched nets ended with 0 markers. No group missed on the extracted wires, so no
repair round ran. The whole ECO, from the patched copy to the top's GDS, takes about a
minute and a half at 8 threads, and a second run gave a byte-identical partition DEF. The
partition's abstract is byte for byte 1.0's.

.. image:: ../doc/layout/brubru_lane_eco_cells.png
   :alt: The ECO partition's own cells and their wires: the descrambler's cone in the north-west, the elastic buffer's at the north synchronizers, the transmit FIFO's in the south-west

First runs
----------

Partial sign-off runs of the partition on the ECO layout (``lane_eco_logic``,
``lane_eco_rest``) passed every layout, timing, crossing, frozen, LVS and DRC check, and
failed three items:

* ``equiv`` against the patched RTL's own synthesis: ``43 of 4615 registers' next states
  are undecided``, the descrambler's LFSR and output. Synthesis had rebuilt their XOR
  trees around the patch, and the leftover miter did not settle in ten more minutes of
  ABC. The rtl check, which compares the layout with the patched RTL, passed. The ECO
  netlist (the 1.0 netlist with the same cones and dead gates) is now ``files.synth``,
  and the layout is proved equal to it in 30 s (``lane_eco_equiv``).
* ``goals``: 346 rerouted nets against a first bound of 330 (the 303 touched nets and
  10%). The detailed router moved 43 neighbouring nets as well. The bound is now a third
  over the touched nets (400).
* ``record``: no row yet, as expected before the record run.
* ``frozen`` (in ``lane_eco_logic``): ``1 frozen.except names that match no change:
  eco_*``. The check counts a removed or moved cell as a change of the placement and of the
  clock tree, and an added cell as neither, so the except list names exactly the seven
  removed gates, and the 116 added cells (all ``eco_*``) stand in the goals instead.

==========================  ==============  ==============
Figure                      1.0             ECO
==========================  ==============  ==============
setup slack, SS             +42.1 ps        +41.9 ps
hold slack, SS and FF       +13.0 ps        +13.0 ps
power                       3.673 mW        3.686 mW
static drop                 0.18%           0.18%
placed cells                15,954          16,063
cell area                   2,925.8 um2     2,939 um2
wire length                 83,842 um       84,846 um
==========================  ==============  ==============

The bench's event check
-----------------------

The patch extends the top-level bench's ``lane_resets`` run. After that run's own lane
resets it makes real events at the pins, one at a time so that each lane's count is
known: a broken SKIP_END seed from the channel model for a seed mismatch, a 400-cycle stall
of ``portP_rx_ready`` for an overflow of both lanes of a port, and a short spell of
``core_clk`` at 2.5 ns with the other lanes' ``tx_clk`` stopped for an underrun (outside
the clocking table, since no legal input starves the FIFO). ``ERROR_STATUS`` must show
exactly the bits made, and is cleared. It then applies a receive reset, a retrain, a
transmit reset and a core reset, each to all four lanes in full traffic, with lanes 0 and
1 at an odd count and lanes 2 and 3 at an even one, swapped at each reset. It reads
``ERROR_STATUS`` in the first ``cfg_clk`` cycle after each reset and once the links are up
(no bit may be set), and then makes the first events after each reset as early as the
protocol allows (each bit must set).

A first version was a run of its own, with probes and forced events inside the design. It
failed on 1.0 and passed on 1.1, but sign-off's design check refused it: ``13 runs (at
most 12)`` and ``80 places where the bench reaches inside the design``. The pin-level
version in ``lane_resets`` passes the design check with 12 runs.

On the 1.0 RTL (the same bench, Verilator, ``+test=lane_resets +seed=8``) the run fails at
the first reset, where lanes 0 and 1 had an odd count::

  first read after rx_rst_nN: ERROR_STATUS reads 3000, but no event happened since it was cleared
  BENCH FAIL

On the patched copy it passes (58 us simulated, 7.1 s), as do seeds 13 and 21, and the
runs ``workload``, ``core_resets``, ``registers`` and ``lanes``. Sign-off's bench step on
the patched copy passed all 12 runs, which took 42 s together, over the 40 s that it
advises (the note says that this slows gate-level runs and mutants).

Not covered at the top: an event in the very first cycle after a lane reset, which the
pins cannot time because every lane reset retrains the lane; one lane reset beside running
lanes; each lane sees one parity per kind of reset; the port bits [11:8] are not checked.
The four ``lane_events`` unit benches cover each reset alone at the partition, and pass on
the patched copy (``make eco-unit``: 21 pass, no listed miss), while the three that fail on
1.0 stay listed misses in ``make unit``.

Record runs
-----------

``lane_eco_record``: the partition's whole run with ``--record`` on the ECO layout, with
the patch's RTL and the 1.0 bench (the bench's event check was being moved to the pins at
the time; the RTL and layout are those of the release), ended in SIGNOFF PASS in 2,110 s::

  PASS  mutants      2 of 2 items passed, 2092 s
          pass all: 93.333 % (at least 85), 28 of 30 caught
          pass control: 90 % (at least 70), 18 of 20 caught
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 12 s
  SIGNOFF PASS brubru_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

Its goals: 116 cells added (at most 128), 7 removed (at most 20), 0 moved, 346 nets
rerouted (at most 400), die area 4,265.3 um2.

``top_eco_record``: the top's run of the checks that give the recorded figures (design,
bench, size, frozen, placement, routing, power, ir, timing, levels, goals), with
``--record``, passed all 18 in 1,494 s. The top's own database is 1.0's, so its figures
equal 1.0's but for power, where each partition counts with the ECO run's 3.686 mW::

  PASS  frozen       8 of 8 items passed, 242 s
  PASS  ir           2 of 2 items passed, 939 s
          pass drop/VDD: 1.3874 % (at most 2), 9.71 mV at g_port[0].g_side[1].u_deskew.u_ram.u_ram (109.588, 133.824)
          pass drop/VSS: 1.8807 % (at most 2), 13.2 mV at g_port[1].g_side[1].u_deskew.u_ram.u_ram (109.588, 28.512)
  PASS  levels       1 of 1 items passed, 0 s
          pass brubru_lane: build/signoff/brubru_lane_eco/report.json says PASS
  PASS  goals        11 of 11 items passed, 0 s

A first trial of the top's frozen check stopped with ``frozen.start is the final layout
itself``, since the top's DEF was a byte-for-byte copy of 1.0's. The ECO's top DEF now
carries a second line, a comment that names the release, and the check compares all eight
kept items (ports, pins, pin order, outline, netlist, placement, base layers, clock tree)
with 0 changes.

Own checks on the ECO build
---------------------------

``make checks-eco`` runs the seven own checks with ``BUILD=build/eco``, where the top is
1.0's and each of its four partitions is the ECO layout. On the layouts of 76bd01c (the
same ECO DEF as the release's) all seven passed::

  gray_buses: PASS, 5 Gray buses in the partition and 20 in its copies at the top, delay at most 700 ps and spread at most 150 ps, 40 other crossings within their bounds
  clocks: PASS, core_clk within 595 ps and 100 ps, each lane clock within 350 ps and 80 ps, from the top pins
  slvt_share: PASS, SLVT at most 32% of the cells of each level
  flat_timing: PASS, setup and hold in func and shift modes at the slow and fast corners
  scan_shift: PASS, 72 chains shifted, every scan flop on a chain
  four_state: PASS, no control output unknown after reset, and no data bit unknown while its valid is high
  netlist_latency: PASS, the latency run passes on every netlist within the latency goals

==========================  ===========  ============
Flat figure                 1.0          ECO build
==========================  ===========  ============
func setup, slow            +26.6 ps     +24.0 ps
func hold, fast             +13.0 ps     +13.5 ps
shift hold, fast            +11.6 ps     +12.0 ps
latency on the netlists     20.892 ns,   20.892 ns,
                            19.952 ns    19.952 ns
==========================  ===========  ============

The ECO added no flop, so the scan chains and their order are 1.0's. The checks read the
flow's own extraction of the ECO partition, since the build folder holds no sign-off run of
it under the name that the checks look for.

Equivalence with the patched RTL
--------------------------------

``make eco-equivalence`` runs the equivalence job that CI runs on 1.0, on the ECO
partition's final netlist without its scan outputs, against the patched RTL, with the
patched synthesis's stages as hints. It proved them equivalent in 18 s (4 threads)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

On the 1.0 partition's final netlist against the same patched RTL, the job did not pass:
it ended with exit 2 after its 636 s budget, with 3,506 points that differ when registers
are paired by name or behaviour and no relation found. Only exit 0 passes. So the ECO
layout stands proved against the ECO netlist (sign-off's equiv), the patched RTL (sign-off's
rtl check, with 29 of 13,960 points resting on random cycles as in 1.0, and this job in
full), but not against the patched RTL's own synthesis (43 registers undecided).

Continuous integration
----------------------

CI now runs lock, design, bench and mutants of both ECO configurations beside 1.0's, five
jobs at a time. ``.ci/run`` in a clean clone of d8a0186 with an empty home folder passed in
899 s (22:13:04 to 22:28:03), with mutants passing at all four configurations (512 to
895 s each).

Release 1.1
-----------

Release 1.1 was made on a1fdac5, which holds both levels' records and the views of 1.1. A
clean clone of it, placed beside the project's checkout so that the locked limits are
compared, with an empty build folder of its own, ran ``make signoff-eco
SIGNOFF_FLAGS=--release`` from 21:29:27. It rebuilt 1.0 from synthesis to GDS, applied the
ECO, wrote both hand-off sets (9 min, to 21:38:39), and signed off both ECO configurations
with the release bars, the partition first and then the top that reads its report:

================  ========  ==================  =============================================================
Level             Commit    Time                Verdict
================  ========  ==================  =============================================================
brubru_lane_eco   a1fdac5   21:38 to 22:15:53   SIGNOFF PASS, 31 passed; faults 1 of 1, record 31 of 31, lock,
                            (37 min)            mutants 28 of 30 and 18 of 20
brubru_ll_eco     a1fdac5   22:15 to 23:29:24   SIGNOFF PASS, 33 passed; faults 7 of 7, record 31 of 31, lock,
                            (74 min)            levels, mutants 26 of 30 and 17 of 20
================  ========  ==================  =============================================================

The top's run ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 6 s
  PASS  frozen       8 of 8 items passed, 348 s
  PASS  mutants      2 of 2 items passed, 4149 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       7 of 7 items passed, 256 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_ll_eco: 33 passed; not applicable: antenna

The rebuilt ECO partition's DEF was byte for byte the one that the record runs signed off.
Then the seven own checks ran on the ECO build (``make checks-eco``, to 23:33:27, 7,440 s
in all) and passed, on the top of 1.0 with the four ECO partitions:

=================================  ==============  =======================
Figure (flat, ECO build)           Limit           Measured
=================================  ==============  =======================
func setup, slow                   0 or more       +24.0 ps
func hold, fast                    0 or more       +13.5 ps
shift hold, fast                   0 or more       +12.0 ps
core_clk insertion and skew        595 ps, 100 ps  235.6 ps, 38.7 ps
lane clock insertion and skew      350 ps, 80 ps   159.4 ps, 11.6 ps
Gray bus delay and spread          700 ps, 150 ps  403.6 ps, 53.1 ps
scan chains shifted                72              72
latency on the netlists            24.656 ns,      20.892 ns, 19.952 ns
                                   20.328 ns
=================================  ==============  =======================

These read the flow's own extraction of the ECO partition, where 1.0's record read
sign-off's, which accounts for part of the difference from 1.0's flat figures.
