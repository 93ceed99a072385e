Brubru-LL release notes
=======================

Brubru-LL is the logical layer of a two-port USB4 Gen 2/Gen 3 host controller, built in
the ASAP7 kit as one hardened block with four lane partitions and four deskew SRAMs. The
hand-off notes tell you how to integrate it.

The 1.25 GHz grade (not released)
---------------------------------

A grade with ``core_clk`` at 1.25 GHz, in the pins, pin order, outlines, grid and SRAMs of
2.1, was built and signed off as far as it goes, and is not released: there is no version
3.0, and 2.1 stays the block's release. The layouts of both levels close at 0.8 ns, but the
RTL misses the transmit latency bound of 8 core and 8 lane cycles, 19.2 ns at that period
(up to 20.776 ns), and a fill target that meets it lets a lane run dry when the two lanes of
a port read out of step (review cases E15 and E16 of the design review). The testbench
passes on this RTL down to a core period of 0.935 ns. No hand-off view of the grade is
committed, and you should integrate 2.1.

Version 2.1
-----------

Version 2.1 fixes the last functional fault that 2.0 left open, in the partition's metal
and via masks alone, as a fault found after tape-out is fixed. An elastic-buffer overflow
that came less than one core cycle before a receive reset began was never reported,
because the receive reset, synchronized into ``core_clk``, cleared the overflow pulse
before the toggle's change arrived (review case E5). The pulse is now cleared by the core
reset alone, and its data-state mask also takes the cycle after the data state ends, so
such an overflow is reported while the false overflow that the mask exists for still is
not.

The change is a scripted stage on the routed 2.0 partition (``make metal``, scripts in
``eco/metal_*.tcl``). It joins seven spare gates of the cluster nearest the pulse
register and routes only the 17 nets whose pins changed, on M1 to M4, with every other
wire held. No cell is added, removed, moved or resized, and V4, M5, V5 and M6 and every
base layer are 2.0's. The top is 2.0's, with its GDS merged again.

Status
~~~~~~

Both levels' record runs ended in SIGNOFF PASS with every goal met: the partition's on
b6d5af8 (``lane_record_2_1``) and the top's on eecdbe8 (``top_record_2_1``), and the own
checks pass on that build. Release 2.1 is made on 03ed938: there both
levels' whole runs and, from a clean clone with an empty build folder, their release runs
ended in SIGNOFF PASS with the locked limits compared, the own checks passed on the clone's
build, and releases 1.0, 1.1, 1.2 and 2.0 rebuilt to their release builds
(``runs/metal_2_1.rst``).

=================================  ==============  ===================  =======================
Figure                             Goal or limit   Measured             Run
=================================  ==============  ===================  =======================
Cells added, removed, moved,       0               0                    lane_record_2_1
resized, partition
Nets rerouted, partition           17              17                   lane_record_2_1
Partition power                    3.32 mW         3.035 mW             lane_record_2_1
Partition cell area                2,645 um2       2,615.4 um2          lane_record_2_1
Top power                          35.44 mW        33.94 mW             top_record_2_1
Top cell area                      4,450 um2       4,366.8 um2          top_record_2_1
Top static drop                    1.5%            0.94%                top_record_2_1
Setup slack, partition, top        0 or more       +114.4, +96.6 ps     both record runs
Hold slack, partition, top         0 or more       +9.6, +12.5 ps       both record runs
Flat setup and hold                0 or more       +91.7, +13.0 ps      checks-metal
Spares used, partition             (figure)        7 of 143             checks-metal
=================================  ==============  ===================  =======================

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ================================================================
Item                           2.1 against 2.0
=============================  ================================================================
function                       an overflow just ahead of a receive reset is reported
partition masks                M1 to M4 and V1 to V3 change around the change; every base
                               layer and V4 to M6 are 2.0's
partition netlist              seven spares joined, seven new nets; no cell added, removed,
                               moved or resized; scan chains unchanged
partition SPEF, Liberty, SDC   new, from the new extraction
partition LEF                  2.0's but for its first line
top GDS, Liberty               new, with the 2.1 partition
top netlist, layout, LEF, SDC  2.0's
spares                         7 of the partition's 143 used; the top's 286 unused
pins, outlines, grid, bumps,   unchanged
SRAMs
=============================  ================================================================

Replace the partition's GDS, netlist, SPEF, Liberty and SDC and the top's GDS and Liberty
with those that ``make metal-handoff`` writes into ``build/metal/handoff/``. The LEF,
Liberty and SDC of 2.1 stand in ``views/metal/``. Release 2.0 still builds from its
commit (``make release-2.0``), as 1.0, 1.1 and 1.2 do.

Version 2.0
-----------

Version 2.0 builds both levels anew for less power and area, and changes nothing that an
integrator builds around: the pins, outlines, bumps, supply grid, SRAMs and function are
those of 1.2. The 1.1 change now stands in the sources themselves, and the bench is the
one that 1.1's change left.

The breakdown of 1.2 (``runs/recovery_2_0.rst``) put most of the power into the clocks of
free-running registers, most of the partition's hold buffers onto scan links between two
clock gates' branches, and a tenth of the top's hold buffers onto the SRAM inputs. Version
2.0 answers each: synthesis turns the registers' enables into clock gates, each scan chain
runs through one clock gate's flops at a time, hold repair uses the kit's delay cells, and
each SRAM's clock gate hangs higher on the tree, so that the SRAM is clocked ahead of the
registers that launch into it. Synthesis also uses the kit's weakest gates, which the
platform bars, and both levels carry clusters of spare cells for metal-only changes.

Status
~~~~~~

Both levels' record runs ended in SIGNOFF PASS with every goal met: the partition's on
9d44d3a (``lane_record_2_0``) and the top's on 531a64d (``top_record_2_0``), which holds
the same layout inputs, and the own checks pass on that build. Release 2.0 is made on
42e0002: there both levels' whole runs and, from a clean clone with an empty build
folder, their release runs ended in SIGNOFF PASS with the locked limits compared, and
the own checks passed on the clone's build.

=================================  ==============  ===================  =======================
Figure                             Goal or limit   Measured             Run
=================================  ==============  ===================  =======================
Partition power                    3.32 mW         3.034 mW             lane_record_2_0
Partition cell area                2,645 um2       2,615.4 um2          lane_record_2_0
Partition hold buffers             700             317                  lane_record_2_0
Top power                          35.44 mW        33.94 mW             top_record_2_0
Top cell area                      4,450 um2       4,366.8 um2          top_record_2_0
Top static drop                    1.5%            0.94% (VDD)          top_record_2_0
Top hold buffers                   (figure)        1,689                top_record_2_0
Setup slack, partition, top        0 or more       +114.9, +96.6 ps     both record runs
Hold slack, partition, top         0 or more       +9.6, +12.5 ps       both record runs
Flat setup and hold                0 or more       +96.6, +12.6 ps      checks, 42e0002
Spare cells, partition, top        (figure)        143, 286             checks, 42e0002
Line rate, full duplex             99%             99.98%               top_record_2_0
=================================  ==============  ===================  =======================

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ================================================================
Item                           2.0 against 1.2
=============================  ================================================================
netlists                       new at both levels, with clock gates from enables, the kit's
                               weakest gates, delay cells for hold and spare cells
layouts, GDS                   new at both levels, on 1.2's outlines
SPEF, Liberty                  new, timed on the new layouts
SDC                            written again from the same constraints
spare cells                    new: clusters at both levels, listed in the hand-off notes
partition LEF                  1.2's but for its first line
top LEF                        1.2's signal pins and outline; every M9 strap of the grid is
                               a supply pin shape, with one pair more at the east edge
pins, outlines, bumps, SRAMs   unchanged
supply grid                    1.2's pitch, drawn by the top's power stage
function                       1.1's
=============================  ================================================================

Replace every file of both levels with those that ``make handoff`` writes into
``build/handoff/``. The LEF, Liberty and SDC of 2.0 stand in ``views/brubru_lane/`` and
``views/brubru_ll/``. Releases 1.0, 1.1 and 1.2 still build from their own commits
(``make release-1.0``, ``release-1.1``, ``release-1.2``), each compared with its release
build.

Version 1.2
-----------

Version 1.2 gives the top's supply grid more metal, and changes nothing else. In 1.1 the
top's static drop on ``VSS`` was 1.88% of the 2.0% that the top may take, at a deskew
SRAM near the south edge, and the logic column's south-east corner was close behind. Most
of that drop lay on M8 and M9, whose straps stood 21.6 um apart, and on the M7 runs to the
next M8 strap. Version 1.2 adds one ``VSS`` and ``VDD`` strap pair in the middle of each
gap on M8 and on M9, at the 1.0 straps' width, with the 1.0 via arrays where they cross a
strap of their own net. The worst drop is now 0.96% on ``VDD`` and 0.92% on ``VSS``.

The change is a scripted stage on the routed top of 1.1 (``make grid``), whose scripts
stand in ``grid/`` and whose make targets in ``mk/grid.mk``. Cells, signal
wires, pins, the abstract, the bump plan, the partitions and the function are those of
1.1. The masks V7, M8, V8 and M9 change, and every mask up to M7 is the same.

Status
~~~~~~

Version 1.2 is built from commit f6b262a, and ``make grid-handoff`` on that commit gives
its files. Its views name b05c884, the last commit that changed what the 1.2 layout is
built from. From a clean clone of f6b262a, ``make signoff-grid SIGNOFF_FLAGS=--release``
rebuilt 1.0, applied the 1.1 ECO and the 1.2 change, and signed off the 1.1 partition
(``lane_eco_release_1_2``) and then the 1.2 top (``top_grid_release``) with the release
bars. Both ended in SIGNOFF PASS, with the locked limits compared, and the own checks
passed on the 1.2 build (``runs/grid_1_2.rst``).

=================================  ==============  ===================  =======================
Figure                             Limit           Measured             Run
=================================  ==============  ===================  =======================
static drop, top                   1.5% (goal)     0.96% VDD,           ``top_grid_release``
                                                   0.92% VSS
top setup slack, SS                0 or more       +25.6 ps             ``top_grid_release``
top hold slack, SS and FF          0 or more       +12.4 ps             ``top_grid_release``
top cells added, removed, moved    0               0                    ``top_grid_release``
signal nets rerouted               0               0 (``VDD`` and       ``top_grid_release``
                                                   ``VSS`` changed)
flat timing, both modes            0 or more       setup +23.9 ps,      ``checks-grid``
                                                   hold +11.8 ps
=================================  ==============  ===================  =======================

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ================================================================
Item                           1.2 against 1.1
=============================  ================================================================
supply metal                   20 M8 and 12 M9 straps, 1.6 um wide, and 646 via arrays (V7 to
                               the M7 straps, V8 between M8 and M9); M8 and M9 now carry a
                               strap pair every 10.8 um
masks                          V7, M8, V8 and M9 change; every mask up to M7 is the same
top GDS                        new
top SPEF                       new extraction, with the new straps over the M7 signal wires
top Liberty                    new, timed on that extraction
top SDC                        written again: the same constraints, with the port budgets'
                               reference registers chosen again on the new extraction
top netlist, LEF, pins         unchanged; the LEF equals 1.1's but for its first line
bumps                          the 1.0 plan, unchanged
partitions, function           1.1's
=============================  ================================================================

Replace the top's GDS, SPEF, Liberty and SDC with those that ``make grid-handoff`` writes
into ``build/grid/handoff/``. The LEF, Liberty and SDC of 1.2 stand in ``views/grid/``.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

The limits of 1.1 hold, but for the top's drop, which 1.2 mends. The drop is judged with
the modelled bumps of 1.0 and with each SRAM's power from its Liberty view and the stated
macro power, so the figures are estimates, as before.

Version 1.1
-----------

Version 1.1 mends the lane event bits. In 1.0 a lane's seed-mismatch bit in
``ERROR_STATUS`` was set with no event after a receive reset or a retrain that followed an
odd number of seed mismatches, and the underrun bit after a transmit reset, so status
software would read link errors after every retrain. In 1.1 every event toggle of a lane
(seed mismatch, overflow, underrun) is reset only by the core reset synchronized into its
domain. A receive reset, a transmit reset or a retrain sets no event bit, whatever came
before, and an event in the first cycle after such a reset is still reported
(specification, event toggles).

The change is a functional ECO on the signed-off 1.0 layouts. The partition's RTL change
stands as ``eco/event_toggles.patch``, and ``make eco`` applies it to a copy, synthesizes
it, copies the three changed registers' cones into the routed 1.0 partition and routes
them. The top's own database is 1.0's. ``make flow`` and ``make signoff`` still build and
sign off 1.0.

Status
~~~~~~

Version 1.1 is built from commit a1fdac5, and ``make eco-handoff`` on that commit gives its
files. Its views name d3dc187, the last commit that changed what the ECO's layouts are
built from. From a clean clone of a1fdac5, ``make signoff-eco SIGNOFF_FLAGS=--release``
rebuilt 1.0, applied the ECO and signed off both ECO configurations with the release
bars: the partition's run (``lane_eco_release``) and then the top's (``top_eco_release``)
ended in SIGNOFF PASS, with the locked limits compared, and the own checks passed on the
ECO layouts (``runs/eco_1_1.rst``).

=================================  ==============  ===================  =======================
Figure                             Limit           Measured             Run
=================================  ==============  ===================  =======================
partition setup slack, SS          0 or more       +41.9 ps             ``lane_eco_release``
partition hold slack, SS and FF    0 or more       +13.0 ps             ``lane_eco_release``
partition power                    (figure)        3.686 mW             ``lane_eco_release``
ECO cells added, removed, moved    128, 20, 0      116, 7, 0            ``lane_eco_release``
ECO nets rerouted                  400             346                  ``lane_eco_release``
top setup slack, SS                0 or more       +26.1 ps             ``top_eco_release``
top hold slack, SS and FF          0 or more       +12.8 ps             ``top_eco_release``
static drop, top                   2.0%            1.39% VDD,           ``top_eco_release``
                                                   1.88% VSS
top cells added, removed, moved    0               0                    ``top_eco_release``
receive and transmit latency,      24.656 ns,      20.887 ns,           ``top_eco_release``
Gen 3                              20.328 ns       19.952 ns
line rate, full duplex             99%             99.98%               ``top_eco_release``
=================================  ==============  ===================  =======================

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ================================================================
Item                           1.1 against 1.0
=============================  ================================================================
event bits                     set only by real events (above); the core reset must be held
                               for 51.2 ns with the lane clocks running, as before
pins, outline, LEF             unchanged; both levels' LEF equal 1.0's but for their first line
partition GDS, netlist, SPEF   new: 116 cells added, 7 removed, no 1.0 cell moved or resized
partition Liberty              new, at every corner, since the toggles' reset arcs changed
partition SDC                  written again: the same constraints, whose patterns now also
                               expand to the ECO's pins
top GDS                        new: the 1.0 top with the ECO partition merged in
top Liberty                    written again around the ECO partition's views
top netlist, SPEF, SDC         unchanged
=============================  ================================================================

Replace the partition's GDS, netlist, SPEF, Liberty and SDC, and the top's GDS and
Liberty, with those that ``make eco-handoff`` writes into ``build/eco/handoff/``. The LEF,
Liberty and SDC of 1.1 stand in ``views/eco/``.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

The limits of 1.0 below hold, but for the event bits, which 1.1 mends. In addition:

* An event in the first two or three lane cycles of a lane reset may or may not be
  reported, and a lane clock that stops just as a core reset reaches it and restarts after
  the reset raises one false event. Keep the lane clocks running through a core reset.
* The bench makes the first events after each reset as early as the protocol allows, not
  in the first cycle, which the pins cannot time because a lane reset retrains the lane.
* The ECO layout is proved equal to the ECO netlist and to the patched RTL, but not to the
  patched RTL's own synthesis, against which 43 registers stayed undecided.

Version 1.0
-----------

Version 1.0 is the first release. It is built from commit 789d479, and ``make handoff`` on
that commit gives the files that the hand-off notes list. Its layout inputs are those of
c7984c3, on which the closing runs were made, and its views name 5a55a6e, the last commit
that changed those inputs.

Contents
~~~~~~~~

===============================  ===========================================================
Folder                           Contents
===============================  ===========================================================
``rtl/``, ``macros/``            RTL of both levels, and the SRAM model
``tb/``, ``tests/``, ``model/``  the top-level testbench, the unit benches and the reference
                                 model
``constraints/``                 constraints of the functional and shift modes
``flow/``, ``tools/``            synthesis, floorplan, power grid, scan, placement, clock
                                 tree, routing and views, driven by the Makefile
``signoff/``                     sign-off configuration of each level and the open items
``scripts/``                     the project's own checks (``make checks``)
``views/``                       LEF, Liberty and SDC of both levels, as built
``doc/``                         specification, interface, design review, hand-off notes
                                 and these release notes
``runs/``                        the table of runs and a record of each run that decided
                                 something
===============================  ===========================================================

Status
~~~~~~

Both levels are signed off. On c7984c3 the partition's whole sign-off run
(``lane_signoff_fourth``) ended in SIGNOFF PASS, and then the top's
(``top_signoff_closing``), which read that partition's report. The project's own checks
(``make checks``) passed all seven on the same layouts (``checks, c7984c3``).
``signoff/pending`` is empty. The release runs of both levels, with the release bars
(``signoff run ... --release``), ended in SIGNOFF PASS: the partition's on 2626d26 and the top's
on 789d479, on the layouts rebuilt from a clean clone (``runs/release.rst``).

Main figures
~~~~~~~~~~~~

Figures that rest on the SRAM's typical-only view or on the partition's timing views are
estimates.

=================================  ==============  ===================  =======================
Figure                             Limit           Measured             Run
=================================  ==============  ===================  =======================
partition setup slack, SS          0 or more       +42.1 ps             ``lane_signoff_fourth``
partition hold slack, SS and FF    0 or more       +13.0 ps             ``lane_signoff_fourth``
top setup slack, SS                0 or more       +26.1 ps             ``top_signoff_closing``
top hold slack, SS and FF          0 or more       +12.8 ps             ``top_signoff_closing``
flat timing, both modes            0 or more       setup +26.6 ps,      ``checks, c7984c3``
                                                   hold +11.6 ps
core_clk insertion and skew, flat  595 ps, 100 ps  236.5 ps, 39.6 ps    ``checks, c7984c3``
lane clock insertion and skew      350 ps, 80 ps   159.6 ps, 11.7 ps    ``checks, c7984c3``
Gray bus delay and spread          700 ps, 150 ps  397.5 ps, 56.8 ps    ``checks, c7984c3``
static drop, partition             1.0%            0.18% VDD,           ``lane_signoff_fourth``
                                                   0.17% VSS
static drop, top                   2.0%            1.39% VDD,           ``top_signoff_closing``
                                                   1.88% VSS
receive latency, Gen 3             24.656 ns       20.887 ns            ``top_signoff_closing``
transmit latency, Gen 3            20.328 ns       19.952 ns            ``top_signoff_closing``
receive latency spread             1.882 ns        0.842 ns             ``top_signoff_closing``
line rate, full duplex             99%             99.98%               ``top_signoff_closing``
SLVT share                         32%             1.3% partition,      ``checks, c7984c3``
                                                   1.8% top
=================================  ==============  ===================  =======================

Known limits
~~~~~~~~~~~~

* The SRAM ``fakeregfile_64x64`` has a typical view only and no layout. It is timed at
  every corner from that view with a 10% derate, and the top's GDS holds an empty cell in
  its place.
* Only Gen 3 is timed. The constraints cover Gen 2 by argument, path class by path class,
  as the hand-off notes give it, and the bench runs Gen 2 on the RTL and the netlists.
* Of the test modes, only scan shift is constrained. The timing models hold the functional
  mode only.
* The kit has one set of extraction rules, so each corner's SPEF holds the same
  parasitics.
* A double byte error in one codeword is miscorrected in 97 of 255 cases (38%) and
  flagged in the others, because each RS(99,97) codeword corrects one byte.
* ``portP_rx_ready`` may stay low for at most 40 cycles at 120 ns of lane skew. A longer
  stall drops whole blocks, which are counted and flagged.
* Words in flight when a link goes down are lost, and nothing is promised about words
  received between a bit slip on the line and the loss of block lock that it causes.
* Change the rate only with the lanes disabled.
* Hold each reset for 16 cycles of the slowest clock that it resets, with those clocks
  running.
* Three unit benches stay in as listed misses (``lane_events_receive_reset``,
  ``lane_events_retrain`` and ``lane_events_transmit_reset``). After a lane's receive
  reset, retrain or transmit reset, its seed-mismatch or underrun event bit can be set
  with no event.
* The transmit FIFO's underrun is tested only with ``core_clk`` slowed to 2.0 ns, because
  at the specified clocks no legal input starves it.
* The top's own logic is 26,316 synthesized cells against its 18,000-cell estimate, within
  its 36,000-cell ceiling.
* The top's static drop on ``VSS`` is 1.88% of its 2.0%, at a deskew SRAM near the south
  edge.
