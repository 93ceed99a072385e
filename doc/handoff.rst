Brubru-LL hand-off notes
========================

Brubru-LL reaches you as one hardened block, ``brubru_ll``, built in the ASAP7 kit. It
holds four copies of the hardened lane partition ``brubru_lane`` (``u_lane0`` to
``u_lane3``, lane 0 north) and four places for the 64x64 deskew SRAM
``fakeregfile_64x64``. You place and time ``brubru_ll`` alone. The partition's views are
handed over as well, for flat timing, gate-level simulation and review.

The figures below come from the closing runs on commit c7984c3, whose records stand under
``runs/``. Both levels' whole sign-off runs ended in SIGNOFF PASS there, the partition's
first (``lane_signoff_fourth``) and the top's after it (``top_signoff_closing``), and the
project's own checks passed on the same layouts (``checks, c7984c3``). Release 1.0 is
built from 789d479, which has the same layout inputs. The sections after the release notes
describe the block as 1.0 measured it; the Release 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0
sections give what changed later, and the later figures where they differ.

Release 2.5
-----------

Version 2.5, made on fe4de6e, takes the place of 2.2, 2.3 or 2.4 in your chip. The top's
ports, pins, pin order and outline, the partition's pins, pin order and outline, the
supply grid and bumps, the SRAMs, the clocks, modes and port budgets, and the latency
bounds are those of 2.2. Both levels were built again through the whole flow from revised
RTL, so every view of both levels is new. ``make handoff`` writes its files into
``build/handoff/``, and ``views/`` holds the LEF, Liberty and SDC of both levels. Replace
every file of both levels with those.

What you see change
~~~~~~~~~~~~~~~~~~~

===============================  ===========================================================
Item                             2.5 against 2.4
===============================  ===========================================================
``ERROR_STATUS`` after a lane    a receive or transmit reset of a lane, or the retrain it
reset                            causes, sets no transmit underrun bit on either lane of
                                 the port, where 2.4 could set one (E48)
transmit underrun bits           set only while the lane's port link is up; an underrun
                                 whose event reaches the top after the link went down is
                                 not reported
power                            3.144 mW a partition (2.4: 3.126 mW) and 34.23 mW for the
                                 top with its partitions (2.4: 34.22 mW)
netlists, SPEF, Liberty, SDC     new at both levels
LEF                              2.2's outlines and pins; only the first line differs
===============================  ===========================================================

At the specified clocks no legal input starves a transmit FIFO while the link is up, so
an underrun bit still points to a ``tx_clk`` off its frequency or stopped. When a link
goes down, the words in flight may be lost, and a lane may send idle entries, which carry
no words, in its last data-state cycles.

Figures
~~~~~~~

===================================  ==================  ==================
Figure                               2.5                 2.4
===================================  ==================  ==================
top power, sign-off's workload       34.23 mW            34.22 mW
partition power, each copy           3.144 mW            3.126 mW
partition setup and hold slack       +124.9, +14.7 ps    +126.2, +11.3 ps
top setup and hold slack             +57.3, +12.6 ps     +83.4, +13.1 ps
flat setup and hold slack            +60.7, +12.3 ps     +80.0, +11.3 ps
core_clk insertion and skew, flat    232.3, 48.0 ps      226.5, 62.1 ps
top static drop                      0.92%               0.93%
top hold buffers                     1,009               1,038
start arrival skew in a port         61.9 ps             84.0 ps
===================================  ==================  ==================

The 2.5 figures come from ``lane_record_2_5`` and ``top_record_2_5`` on b56316d, both
ended in SIGNOFF PASS, and from the own checks on the same build (``checks_2_5``).

Release 2.4
-----------

Version 2.4, made on 54b5d1f, takes the place of 2.2 or 2.3 in your chip. The top's ports,
pins, pin order and outline, the partition's pins, pin order and outline, the supply grid
and bumps, the SRAMs, the clocks, modes and port budgets, and the latency bounds are those
of 2.2. Both levels were built again through the whole flow from revised RTL, so every
view of both levels is new. ``make handoff`` writes its files into ``build/handoff/``, and
``views/`` holds the LEF, Liberty and SDC of both levels. Replace every file of both
levels with those.

What you see change
~~~~~~~~~~~~~~~~~~~

===============================  ===========================================================
Item                             2.4 against 2.3
===============================  ===========================================================
receive clock stopped across a   the lane waits in SLOS1, sending SLOS1, with its receive
retrain                          side in reset until the clock runs, then trains as usual:
                                 one retrain for the stop, and the link back in the normal
                                 training time, where 2.3 waited for the training time-out
                                 and retrained twice (E47)
time from DATA to first read     192.6 to 208.9 ns at Gen 2, 195.8 to 207.3 ns at Gen 3, as
                                 in 2.3, whose documents gave 191 to 205 ns
power                            3.126 mW a partition (2.3: 3.106 mW) and 34.22 mW for the
                                 top with its partitions (2.3: 34.04 mW)
netlists, SPEF, Liberty, SDC     new at both levels
LEF                              2.2's outlines and pins; only the first line differs
===============================  ===========================================================

A lane's receive clock that stops and returns no longer needs a retrain requested by
software: the lane trains once the clock runs, within its training time-out. A clock that
returns so late in SLOS1 that training cannot end within the time-out still retrains once
more at the time-out, as a silent far end does.

Figures
~~~~~~~

===================================  ==================  ==================
Figure                               2.4                 2.3
===================================  ==================  ==================
top power, sign-off's workload       34.22 mW            34.04 mW
partition power, each copy           3.126 mW            3.106 mW
partition setup and hold slack       +126.2, +11.3 ps    +99.7, +13.8 ps
top setup and hold slack             +83.4, +13.1 ps     +68.5, +11.2 ps
flat setup and hold slack            +80.0, +11.3 ps     +68.3, +13.0 ps
core_clk insertion and skew, flat    226.5, 62.1 ps      245.8, 79.8 ps
top static drop                      0.93%               0.93%
top hold buffers                     1,038               1,018
start arrival skew in a port         84.0 ps             68.9 ps
===================================  ==================  ==================

The 2.4 figures come from ``lane_record_2_4`` and ``top_record_2_4`` on 9e24bdf, both
ended in SIGNOFF PASS, and from the own checks on the same build (``checks_2_4``).

Release 2.3
-----------

Version 2.3 takes the place of 2.2 in your chip. The top's ports, pins, pin order and
outline, the partition's pins, pin order and outline, the supply grid and bumps, the SRAMs,
the clocks, modes and port budgets, and the latency bounds are those of 2.2. Both levels
were built again through the whole flow from revised RTL, so every view of both levels is
new. ``make handoff`` writes its files into ``build/handoff/``, and ``views/`` holds the LEF,
Liberty and SDC of both levels. Replace every file of both levels with those. Both levels
are signed off, but 2.3 is not made as a release (release notes, Open in 2.3).

What you see change
~~~~~~~~~~~~~~~~~~~

===============================  ===========================================================
Item                             2.3 against 2.2
===============================  ===========================================================
received data                    a payload word that looks like the elastic buffer's marker,
                                 or payload and idle entries that look like a SKIP or
                                 SKIP_END, no longer lose or corrupt data; after a SKIP
                                 ordered set corrupted past recognition the lane is in
                                 step again from the next SKIP_END (E40 to E42)
start of data                    a lane delivers payload from the first SKIP ordered set
                                 after it enters DATA; this block sends its first set at
                                 least 192.6 ns after DATA, and a link partner must send
                                 its own at least 190 ns after its DATA entry (interface,
                                 Port buses; E43)
time from DATA to link up        192.6 to 208.9 ns to each lane's first transmit read
                                 (195.8 to 207.3 ns at Gen 3), then up to 4 core cycles,
                                 about 125 ns more
stopped receive clock            the lane retrains once and waits in SLOS1, where 2.2
                                 cycled through IDLE (E44)
receive reset                    sets no ``ERROR_STATUS`` bit (E45)
power                            3.106 mW a partition (2.2: 3.120 mW) and 34.04 mW for the
                                 top with its partitions (2.2: 34.28 mW)
netlists, SPEF, Liberty, SDC     new at both levels
LEF                              2.2's outlines and pins; only the first line differs
===============================  ===========================================================

Integration rules
~~~~~~~~~~~~~~~~~

* A link partner must keep the specification's SKIP schedule, one SKIP ordered set before
  block 0 and one after every 16th FEC block. A set off the schedule is taken for FEC
  entries, and framing is lost until the next set.
* The rules of Release 2.2 below still hold.

Figures
~~~~~~~

===================================  ==================  ==================
Figure                               2.3                 2.2
===================================  ==================  ==================
top power, sign-off's workload       34.04 mW            34.28 mW
partition power, each copy           3.106 mW            3.120 mW
partition setup and hold slack       +99.7, +13.8 ps     +126.8, +13.0 ps
top setup and hold slack             +68.5, +11.2 ps     +60.1, +13.3 ps
flat setup and hold slack            +68.3, +13.0 ps     +62.4, +13.0 ps
core_clk insertion and skew, flat    245.8, 79.8 ps      267.0, 63.1 ps
top static drop                      0.93%               0.93%
top hold buffers                     1,018               1,402
start arrival skew in a port         68.9 ps             75.0 ps
===================================  ==================  ==================

The 2.3 figures come from ``lane_record_2_3`` and ``top_record_2_3`` on befbdd8, both
ended in SIGNOFF PASS, and from the own checks on the same build (``checks_2_3``).

Release 2.2
-----------

Version 2.2, made on 8fb0e4a, takes the place of 2.1 in your chip. The top's ports, pins, pin order and
outline, the supply grid and bumps, the SRAMs, the clocks, modes and port budgets, and the
latency bounds are those of 2.1. Both levels were built again through the whole flow from
revised RTL, so every view of both levels is new. ``make handoff`` writes its files into
``build/handoff/``, and ``views/`` holds the LEF, Liberty and SDC of both levels. Replace every
file of both levels with those.

What you see change
~~~~~~~~~~~~~~~~~~~

===============================  ===========================================================
Item                             2.2 against 2.1
===============================  ===========================================================
transmit start of a bonded port  both lanes leave IDLE in the same core cycle, once both are
                                 ready, and make their first FIFO read at one block count,
                                 so one lane leads the other by less than about 1.7 ns at
                                 Gen 3 and 3.3 ns at Gen 2 (specification, Common start);
                                 in 2.1 the lead could reach one read interval and run the
                                 leading lane dry (review case E16)
retrain of a bonded port         a retrain of either lane retrains the other as well, in
                                 any state; each ``RETRAINSn`` counts the retrains that its
                                 lane starts, so such a retrain counts once on each lane
                                 (interface, Registers); a port in single-lane operation
                                 keeps its lanes apart
training time-out                counted from the entry into SLOS1 until DATA, over the
                                 whole of training, not per state (E14); a far end that
                                 stops in TS2 after sending 8 TS2 blocks is not caught by it
receive overflow at a retrain    an overflow in the last cycle of the data state is reported
                                 in ``ERROR_STATUS``, and a plain retrain reports none (E12)
time from enable to DATA         longer by the wait for both lanes of a bonded port to be
                                 ready to leave IDLE
time from DATA to link up        up to 12 blocks (about 80 ns), in which each lane keeps
                                 sending TS2; ``portP_link_up`` and ``portP_tx_ready`` rise
                                 once each lane in use has made its first read
latency of a word                unchanged, within the same bounds
top Liberty                      characterized again from 2.2's layout at every corner
power                            3.120 mW a partition (2.1: 3.035 mW) and 34.28 mW for the
                                 top with its partitions (2.1: 33.94 mW)
top GDS                          each kit cell once; 2.1's held the kit cells' shapes twice,
                                 once from the kit's GDS and once inside the partition's
partition views                  five new pins on the east edge (below); the outline and
                                 every pin of 2.1 are kept, and the pin order of the east
                                 edge is not
netlists, SPEF, SDC              new at both levels
===============================  ===========================================================

The partition's new pins matter only if you use the partition's views. The top drives and
reads them, and none of them reaches a top pin.

==========================  ===  =====  ==================================================
Pin                         Dir  Width  Use
==========================  ===  =====  ==================================================
``core_ctl_start_go``       in   1      leave IDLE, raised on both lanes of a bonded port
                                        in the same cycle
``core_ctl_start_count``    in   5      block count of the port's start, from the lower
                                        lane of a bonded port
``core_sts_start_ready``    out  1      ready to leave IDLE
``core_sts_block_count``    out  5      blocks requested since the transmit pattern
                                        started, modulo 32
``core_sts_tx_started``     out  1      the first FIFO read in the data state is made
==========================  ===  =====  ==================================================

Integration rules
~~~~~~~~~~~~~~~~~

* Drive both ``tx_clk`` of a port (``tx_clk0`` and ``tx_clk1``, ``tx_clk2`` and
  ``tx_clk3``) from one PLL at one frequency, as the PHY's transmit PLL gives them. The
  lead of one lane over the other stays bounded only then, and a lane that leads by more
  than the fill target's margin runs dry inside an FEC block.
* Run both link partners in the same port operation and lane: a bonded port facing a
  bonded port, or two single-lane ports on the same lane. A bonded port facing a port in
  single-lane operation, or two single-lane ports on different lanes, lose the link at
  each time-out of the spare lane (specification, Protocol models).
* Merge the top's GDS as it is. It holds each kit cell once, so no kit cell is defined
  twice in your merge.

Figures
~~~~~~~

===================================  ==================  ==================
Figure                               2.2                 2.1
===================================  ==================  ==================
top power, sign-off's workload       34.28 mW                     33.94 mW
partition power, each copy           3.120 mW                     3.035 mW
partition setup and hold slack       +126.8, +13.0 ps             +114.4 ps, +9.6 ps
top setup and hold slack             +60.1, +13.3 ps              +96.6 ps, +12.5 ps
flat setup and hold slack            +62.4, +13.0 ps              +91.7 ps, +13.0 ps
core_clk insertion and skew, flat    267.0, 63.1 ps               238.4 ps, 70.5 ps
top static drop                      0.93%                        0.94%
top hold buffers                     1,402                        1,689
start arrival skew in a port         75.0 ps                      no common start
===================================  ==================  ==================

The 2.1 figures are those of the Release 2.1 section below, and the top's hold buffers
those of ``top_record_2_0``, whose top 2.1 keeps. The 2.2 figures come from ``lane_whole_2_2``
and ``top_record_2_2b`` on 2886a35 and d382e12 and from the own checks on the same layout inputs
(``checks_2_2``).

A faster grade
--------------

A grade with ``core_clk`` at 1.25 GHz in the same pins, pin order, outlines and grid was
built on 2.1's RTL and is not released, because that RTL misses the transmit latency bound
at 0.8 ns (the release notes say why). No view here is timed at 0.8 ns: every committed
Liberty, SDC and LEF is timed at ``core_clk`` 0.941 ns.

Release 2.1
-----------

Version 2.1 fixes one fault of 2.0 in the partition's metal and via masks alone: an
elastic-buffer overflow less than one core cycle before a receive reset begins is now
reported in ``ERROR_STATUS`` and on ``core_sts_rx_overflow``, as the specification's event
toggles say. Seven spare gates of one cluster were joined into the overflow pulse
register's input, and only the 17 nets whose pins changed were routed again, on M1 to M4.
Every cell keeps its master and place, and the top is 2.0's.

===================================  =====================================================
Item                                 2.1 against 2.0
===================================  =====================================================
function                             an overflow just ahead of a receive reset is
                                     reported (review case E5); every other behaviour is
                                     2.0's
partition masks                      M1, V1, M2, V2, M3, V3 and M4 change, inside
                                     74.6 to 89.3 um by 17.0 to 33.1 um, by 3.8 um2 of
                                     shapes in all; every base layer and V4, M5, V5
                                     and M6 are 2.0's
partition netlist                    seven spares of cluster 4 joined, seven new nets,
                                     the old input gate of the pulse register left with
                                     an open output; no cell added, removed, moved or
                                     resized, and the scan chains are 2.0's
partition SPEF, Liberty              new, from the new extraction; timing moves by at
                                     most 0.1 ps at the flow's extraction
partition SDC                        written again from the same constraints, with the
                                     port budgets' reference registers chosen again on
                                     the new extraction
partition LEF                        equal to 2.0's but for its first line
partition GDS, top GDS               new; the top's own shapes are 2.0's
spares                               7 of the partition's 143 used, 136 left (see Spare
                                     cells); the top's 286 all left
pins, outlines, grid, bumps, SRAMs   2.0's, unchanged
top netlist, layout, LEF, SDC        2.0's, unchanged; the top's Liberty is written again
                                     with the new partition views
===================================  =====================================================

The figures of 2.1 come from the record runs, both ended in SIGNOFF PASS: the partition's
on b6d5af8 (``lane_record_2_1``) and the top's on eecdbe8 (``top_record_2_1``). The own
checks ran on the same build (``checks-metal``), on the flow's extraction.

===================================  ==================  ==================
Figure                               2.1                 2.0
===================================  ==================  ==================
top power, sign-off's workload       33.94 mW            33.94 mW
partition power, each copy           3.035 mW            3.034 mW
partition setup and hold slack       +114.4 ps, +9.6 ps  +114.9 ps, +9.6 ps
top setup and hold slack             +96.6 ps, +12.5 ps  +96.6 ps, +12.5 ps
flat setup and hold slack            +91.7 ps, +13.0 ps  +96.6 ps, +12.6 ps
core_clk insertion and skew, flat    238.4 ps, 70.5 ps   237.6 ps, 69.4 ps
top static drop                      0.94%               0.94%
===================================  ==================  ==================

The flat figures of 2.1 read the flow's extraction and those of 2.0 sign-off's, which is
why they differ by a few picoseconds. The clocks, modes and port budgets are 2.0's.

Version 2.1 is made on 03ed938, and ``make metal-handoff`` on that commit gives its files,
after release 2.0's build (``make release-2.0``). Its views name the inputs digest
505af83e0299. Its LEF, Liberty and SDC stand in ``views/metal/``, where they now name the
digest 335868c40b77 of this checkout's inputs: the constraints take the core period from a
variable and the change's make file guards its grade, and the views written from them are
equal to 2.1's but for that first line (``make release-2.1`` rebuilds 2.1's own).
Replace the partition's GDS, netlist, SPEF, Liberty and SDC and the top's GDS and Liberty
with those in ``build/metal/handoff/``.

Release 2.0
-----------

Version 2.0 is a new implementation of both levels, built from the sources that hold the
1.1 change, with the function, pins, outlines, supply grid, bumps and SRAMs of 1.2 and
every target kept. It spends less power and area: synthesis turns the registers' enables
into clock gates and uses the kit's weakest gates, the scan chains run through one clock
gate's flops at a time, hold repair uses the kit's delay cells, and the SRAMs are clocked
ahead of the registers that launch into them. Both levels carry spare cells for metal-only
changes (see Spare cells).

===================================  =====================================================
Item                                 2.0 against 1.2
===================================  =====================================================
netlists of both levels              new: 14,044 placed cells in the partition
                                     (1.2: 16,063) and 31,986 of the top's own
                                     (1.2: 35,123)
layout, GDS of both levels           new, on the outlines of 1.2
SPEF, Liberty of both levels         new, timed on the new layouts
SDC of both levels                   written again from the same constraints
spare cells                          new at both levels (see Spare cells)
partition LEF                        equal to 1.2's but for its first line
top LEF                              signal pins, outline and blocked layers equal to
                                     1.2's; every M9 strap of the 10.8 um grid is now a
                                     supply pin shape, one pair more at the east edge
                                     than 1.2 drew, since the power stage now draws the
                                     grid
pins, outlines, bumps, SRAMs         1.2's, unchanged
supply grid                          1.2's M8 and M9 pitch, built by the power stage
function                             1.1's, as in 1.2
===================================  =====================================================

The figures of 2.0 come from the record runs, both ended in SIGNOFF PASS: the partition's
on 9d44d3a (``lane_record_2_0``) and the top's on 531a64d (``top_record_2_0``), with the
same layout inputs. The own checks ran on the same build.

===================================  ==================  ==================
Figure                               2.0                 1.2
===================================  ==================  ==================
top power, sign-off's workload       33.94 mW            38.49 mW
partition power, each copy           3.034 mW            3.686 mW
top cell area, own cells             4,366.8 um2         4,947.4 um2
partition cell area                  2,615.4 um2         2,939.0 um2
top setup and hold slack             +96.6 ps, +12.5 ps  +25.6 ps, +12.4 ps
flat setup and hold slack            +96.6 ps, +12.6 ps  +23.9 ps, +11.8 ps
core_clk insertion and skew, flat    237.6 ps, 69.4 ps   237.0 ps, 39.3 ps
top static drop                      0.94% VDD, 0.86%    0.96% VDD, 0.92%
                                     VSS                 VSS
===================================  ==================  ==================

The clocks, modes and port budgets are 1.2's: time the new Liberty views against the same
clocks and budgets.

Version 2.0 is built from 42e0002, and ``make handoff`` gives its
files. Its LEF, Liberty and SDC stand in ``views/brubru_lane/`` and ``views/brubru_ll/``,
and name the layout inputs digest 82dce3deb6dd. Replace every file of both levels with these.

Release 1.2
-----------

Version 1.2 adds supply metal to the top and changes nothing else. One more ``VSS`` and
``VDD`` strap pair stands in the middle of each gap of the 1.0 grid on M8 and on M9, so
that both layers now carry a strap pair every 10.8 um, the pitch of the M7 straps. The new
straps are 1.6 um wide, with the 1.0 via arrays wherever they cross a strap of their own
net on M7, M8 or M9. The worst static drop at the top falls from 1.88% (``VSS``,
``top_eco_release``) to 0.96% (``VDD``, 6.72 mV at the SRAM of port 0's lower lane), and
``VSS`` to 0.92% (6.41 mV at the logic column's south-east corner), in
``top_grid_release``.

===================================  =====================================================
Item                                 1.2 against 1.1
===================================  =====================================================
masks V7, M8, V8, M9                 new shapes: 20 M8 and 12 M9 straps and 646 via arrays
masks up to M7                       the same, shape for shape once merged (the new V7
                                     arrays land inside the 1.0 M7 straps)
cells, placement, signal wires       unchanged: no cell added, removed, resized or moved,
                                     no signal net rerouted
pins, outline, LEF                   unchanged; the LEF equals 1.1's but for its first line
                                     and still blocks M8 and M9 over the whole outline
bumps                                as 1.0 modelled them: use the same bump plan
``brubru_ll.gds``                    new
``brubru_ll_<corner>.spef``          new extraction, with the straps over the M7 wires
``brubru_ll_<corner>.lib``           new, timed on that extraction
``brubru_ll.<mode>.sdc``             written again: the same constraints, with port budgets
                                     referred to the register nearest the mean clock
                                     arrival on the new extraction
``brubru_ll.v``                      the same netlist
partition files                      1.1's, unchanged
function                             1.1's
===================================  =====================================================

Version 1.2 is built from commit f6b262a, and its views name b05c884. Replace the top's
GDS, SPEF, Liberty and SDC with those that ``make grid-handoff`` writes into
``build/grid/handoff/``. The LEF, Liberty and SDC of 1.2 stand in ``views/grid/``.
The figures of 1.2 are in the README and in ``runs/grid_1_2.rst``. The rest of these notes
describe 1.0 and hold for 1.2 unless this section or the one on 1.1 says otherwise.

Release 1.1
-----------

Version 1.1 changes one behaviour. Each lane's overflow, underrun and seed-mismatch bits
in ``ERROR_STATUS`` are set only by real events: a lane's receive reset, transmit reset or
retrain no longer sets them, whatever number of events came before. In 1.0 the
seed-mismatch bit could be set after a receive reset or a retrain, and the underrun bit
after a transmit reset, with no event. Hold ``core_rst_n`` for at least 51.2 ns with the
lane clocks running, as before.

The change is a functional ECO of the partition on the 1.0 layout. Its pins, outline and
abstract are 1.0's, no 1.0 cell moved, and 116 cells were added and 7 removed. The top's
own database, netlist, SPEF and SDC are 1.0's. Replace these files with those that
``make eco-handoff`` writes into ``build/eco/handoff/``:

=============================  =========================================================
File                           In 1.1
=============================  =========================================================
``brubru_lane.gds``            new
``brubru_lane.v``              new
``brubru_lane_<corner>.spef``  new
``brubru_lane_<corner>.lib``   new, since the toggles' reset arcs changed
``brubru_lane.<mode>.sdc``     written again, its patterns expanded to the new pins too
``brubru_ll.gds``              new: the 1.0 top with the ECO partition merged in
``brubru_ll_<corner>.lib``     written again around the ECO partition's views
others                         unchanged; both LEF files equal 1.0's but for their first
                               line
=============================  =========================================================

The LEF, Liberty and SDC of 1.1 stand in ``views/eco/``. The figures of 1.1 are in the
README and in ``runs/eco_1_1.rst``. The rest of these notes describe 1.0 and hold for 1.1
unless this section says otherwise.

Hand-off files
--------------

``make flow`` builds both levels to GDS, and ``make handoff`` then writes the views of
each level from its routed build into ``build/handoff/<level>/``. The hand-off reruns no
stage of the flow, and it stops if a level's build is incomplete. ``make views`` copies
the small text views into ``views/<level>/``, where they are committed, so that sign-off
can compare the committed copy with each new build.

=============================  =========================================================
File                           Contents
=============================  =========================================================
``<level>.gds``                the layout, the partition's merged into the top's
``<level>.lef``                the abstract: outline, pins and blocked layers
``<level>_slow.lib``           timing model at SS, 0.63 V, 100 C
``<level>_typical.lib``        timing model at TT, 0.7 V, 25 C
``<level>_fast.lib``           timing model at FF, 0.77 V, 0 C
``<level>.v``                  the final netlist, fillers and taps included
``<level>_<corner>.spef``      parasitics of the routed wires for each corner
``<level>.func.sdc``           constraints of the functional mode
``<level>.shift.sdc``          constraints of scan shift
``<level>_scan_chains.rpt``    each scan chain: port bit, clock, length, first and last
                               flop
=============================  =========================================================

Every text view begins with a line that names the script that wrote it and the layout
inputs digest of the routed layout: a hash of the contents of every file that the layout
is built from (``rtl/``, ``macros/``, ``constraints/``, ``flow/``, ``tools/`` and the
Makefile, documents left out). A commit of documents or of the views themselves leaves
the digest, and so the views, as they were, and a clone or an exported tree gives the same
digest. The views of releases 1.0 to 1.2 name instead the last commit that changed those
files (5a55a6e, d3dc187 and b05c884).

Each timing model is written in a session with only its own corner loaded, from the
functional constraints without their driving cells, because a second corner's
clock-to-output leaks into the first and the driving cell would be counted into every
arc. The models hold the functional mode only, and they leave out the exceptions given
with ``-to`` or ``-through``, so they can only be tighter than the block. Time scan shift
with the shift SDC on the netlist.

The kit has one set of extraction rules, so the three SPEF files of a level hold the same
parasitics. They are given once for each corner so that a flow that reads one file a
corner finds them.

The SDC files are the project's constraints as read on the final layout, with the
extracted wires and propagated clocks. Each port budget is written against the register
nearest the mean clock arrival (``-reference_pin``), and every pattern is expanded into the
pins that it matched. The reason for each exception stands in the commented source under
``constraints/``.

The top's netlist instantiates ``brubru_lane`` and ``fakeregfile_64x64``. For gate-level
simulation read the partition's netlist beside it, and the SRAM model
``macros/fakeregfile_64x64.sv``.

Outline and pins
----------------

The top is 150.93 by 214.92 um (32,438 um2) and the partition 91.31 by 46.71 um
(4,265.3 um2). The exact place and layer of each pin stand in the LEF.
Pins are spread within their region, buses are kept together in bit order, and no signal
pin lies above M7.

=====  =================================================  =======  ==========================
Edge   Pins of ``brubru_ll``                              Layers   Place along the edge
=====  =================================================  =======  ==========================
west   lane N: ``rx_clkN``, ``rx_rst_nN``,                M4, M6   north half of lane N's
       ``phy_rx_dataN``, ``phy_rx_validN``,                        band, lane 0 north
       ``phy_rx_signalN``
west   lane N: ``tx_clkN``, ``tx_rst_nN``,                M4, M6   south half of lane N's
       ``phy_tx_dataN``, ``phy_tx_idleN``, ``phy_rateN``           band
east   ``port0_*``                                        M4, M6   north of the middle
east   ``core_clk``, ``core_rst_n``                       M4, M6   within 3 um of the middle
east   ``port1_*``                                        M4, M6   south of the middle
north  ``cfg_clk``, ``cfg_rst_n``, ``reg_*``              M5, M7   over the logic column
south  ``scan_en``, ``test_mode``, ``scan_in``,           M5, M7   east of the partitions
       ``scan_out``
=====  =================================================  =======  ==========================

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide at a pitch of
21.6 um.

The partition has pins on its west and east edges only, all on M4 and M6, and its M6
straps are its supply pins.

=====  =================================================  ============================
Edge   Pins of ``brubru_lane``                            Place along the edge
=====  =================================================  ============================
west   ``rx_clk``, ``rx_rst_n``, ``phy_rx_*``             north 45%
west   ``tx_clk``, ``tx_rst_n``, ``phy_tx_*``,            south 45%
       ``phy_rate``
east   ``core_rx_*``                                      north 45%
east   ``core_clk``, ``core_rst_n``, ``core_ctl_*``,      middle 10%
       ``core_sts_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
east   ``core_tx_*``                                      south 45%
=====  =================================================  ============================

Clocks
------

All functional clocks are asynchronous to one another. Insertion is the late arrival at
the slow corner with the 5% derate at every flop and SRAM clock pin, measured flat across
both levels from the block's pin for every clock. Skew is the spread of those arrivals,
within one partition for a lane clock.

============  ========  ===========  ===============  ======================
Clock         Period    Uncertainty  Insertion limit  Skew limit
============  ========  ===========  ===============  ======================
``core_clk``  0.941 ns  30 / 10 ps   595 ps           100 ps
``rx_clkN``   1.6 ns    50 / 10 ps   350 ps           80 ps in its partition
``tx_clkN``   1.6 ns    50 / 10 ps   350 ps           80 ps in its partition
``cfg_clk``   10 ns     300 / 10 ps  none             none
``scan_clk``  10 ns     300 / 10 ps  none             none
============  ========  ===========  ===============  ======================

As built, flat across both levels at the slow corner. The arrival at the partition pins
is the top's share of the insertion.

==========================  ===================  ==============  ========================
Clock                       Insertion            Skew            Arrival at the partition
                                                                 pins
==========================  ===================  ==============  ========================
``core_clk``                236.5 ps             39.6 ps         76.6 to 94.3 ps
``rx_clk0`` to ``rx_clk3``  159.5 to 159.6 ps    11.7 ps         29.1 ps
``tx_clk0`` to ``tx_clk3``  97.5 to 97.6 ps      2.8 ps          28.4 to 28.5 ps
``cfg_clk``                 103.2 ps             3.6 ps          none
==========================  ===================  ==============  ========================

The periods are those of Gen 3. At Gen 2 the lane clocks run at 3.2 ns. Uncertainty is
given as setup and hold. In shift, ``scan_clk`` is created on every clock port, because the
tester drives all of them from one source.

The timing models carry each clock's insertion from the block's pin in their arcs.
Balance the block's ``core_clk`` pin in your tree by that insertion, as you would a macro's
clock pin, because the block's port budgets count from its registers' mean clock arrival
and take the transport layer to be clocked by the same balanced tree.

What the block assumes at its pins
----------------------------------

Every budget is the delay outside the block, counted from the mean clock arrival at the
block's own port registers, with a minimum of zero.

=================================================  ============  ===========  ===========
Pins                                               Clock         Max outside  Min outside
=================================================  ============  ===========  ===========
``phy_rx_dataN``, ``phy_rx_validN``                ``rx_clkN``   640 ps       0
``phy_tx_dataN``, ``phy_tx_idleN``, ``phy_rateN``  ``tx_clkN``   640 ps       0
``portP_*``                                        ``core_clk``  470 ps       0
``reg_*``                                          ``cfg_clk``   4 ns         0
every input and output in shift                    ``scan_clk``  4 ns         0
=================================================  ============  ===========  ===========

Every input, clocks included, is taken as driven by a ``BUFx4_ASAP7_75t_R``, and every
output as loaded with 10 fF, which is about 55 um of wire to your first repeater. The
PHY sits next to the block, and the transport layer is across the die.

The asynchronous pins have no budget. ``core_rst_n``, ``rx_rst_nN``, ``tx_rst_nN`` and
``phy_rx_signalN`` are bounded inside the block to 941 ps from the pin to their
synchronizers, and ``cfg_rst_n`` to 10 ns. In the functional mode ``scan_in`` is held and
bounded the same way, and ``scan_out`` is read by nothing.

The partition's own budgets (700 ps on the PHY pins, 470 ps on the core pins, 5 ns in
shift, a ``BUFx4_ASAP7_75t_R`` driver and 5 fF of load) are shares of these, derived in
the budgets section of the Brubru-LL specification. In shift the partition puts a clock
of its own on each clock pin and takes the top's trees to bring ``core_clk`` to its pin
93 ps after the scan clock's source and each lane clock 28 ps after it, so that hold
between its domains is repaired for that offset. The top brings them at 76.6 to 94.3 ps
and 28.4 to 29.1 ps, and flat timing meets shift-mode hold there with 11.6 ps to spare.

Gen 2 under the Gen 3 constraints
---------------------------------

Only the Gen 3 rates are timed. Gen 2 halves the lane clocks and leaves ``core_clk`` and
``cfg_clk`` as they are, and every bound between clocks is an absolute delay. Each path
class is therefore covered as follows.

============================  =====================  ==================================================
Path class                    Gen 3 constraint       At Gen 2
============================  =====================  ==================================================
``core_clk`` and ``cfg_clk``  0.941 ns and 10 ns     the same clocks and the same paths, the port buses
                                                     and the register port among them
within one lane clock         1.6 ns period          3.2 ns, so setup gains 1.6 ns. Hold depends on no
                                                     period.
PHY pins                      640 ps outside, min 0  the PHY's launch and capture times do not grow
                                                     with the period, so the 640 ps still holds and the
                                                     block's share grows by 1.6 ns. The minimum of zero
                                                     is unchanged.
Gray buses                    700 ps, hold cut       the bound is absolute, and a lane-side pointer
                                                     steps half as often. The 150 ps spread stays far
                                                     below the shortest destination period.
storage read by core          941 ps                 unchanged
storage read by ``tx_clk``    1.6 ns                 half the reading period, tighter than needed
levels into core              941 ps                 unchanged
levels into a lane clock      1.6 ns                 half the destination period, tighter than needed
resets, ``phy_rx_signal``     941 ps                 unchanged
synchronizers                 two flops              twice the settling time in the lane domains
============================  =====================  ==================================================

The latency bounds are counted in cycles and differ by rate. The bench's Gen 2 run checks
them at Gen 2.

Clock-domain crossings
----------------------

Nothing crosses between domains but Gray-coded pointers, synchronized levels, storage read
at an address that a synchronized pointer qualifies, and the register handshake. Every
crossing is bounded with ``set_max_delay -ignore_clock_latency`` and freed from hold. No
clock groups are declared, since they would remove the bound. Each synchronizer is two
flops.

Inside each partition:

==============================  ====  ==================  ==================  ===========  ==================
Crossing                        Bits  From, to            Scheme              Bound        Figure
==============================  ====  ==================  ==================  ===========  ==================
receive write pointer           6     rx, core            Gray bus            700, 150 ps  289.5 ps, 12.7 ps
receive read pointer            6     core, rx            Gray bus            700, 150 ps  145.5 ps, 15.2 ps
transmit write pointer          6     core, tx            Gray bus            700, 150 ps  146.3 ps, 7.6 ps
transmit read pointer           6     tx, core            Gray bus            700, 150 ps  397.5 ps, 12.2 ps
lane state                      3     core, tx            Gray bus            700, 150 ps  253.3 ps, 56.8 ps
receive status, with the        8     rx, core            level               941 ps       bounded-path slack
seed-mismatch toggle
overflow and underrun toggles   2     rx or tx, core      level               941 ps       bounded-path slack
receive control                 3     core, rx            level               1.6 ns       bounded-path slack
transmit control                2     core, tx            level               1.6 ns       bounded-path slack
data state                      1     core, rx            level               1.6 ns       bounded-path slack
``phy_rx_signal``               1     pin, core           level               941 ps       bounded-path slack
receive buffer entries          66    rx, core            qualified storage   941 ps       bounded-path slack
transmit FIFO entries           66    core, tx            qualified storage   1.6 ns       bounded-path slack
lane and core resets            3     pins, every domain  reset synchronizer  941 ps       bounded-path slack
==============================  ====  ==================  ==================  ===========  ==================

At the top:

====================  ====  ==================  ==================  ======  ==================
Crossing              Bits  From, to            Scheme              Bound   Figure
====================  ====  ==================  ==================  ======  ==================
register request      1     cfg, core           level               941 ps  bounded-path slack
register acknowledge  1     core, cfg           level               10 ns   bounded-path slack
request fields        31    cfg, core           held field          941 ps  bounded-path slack
response fields       33    core, cfg           held field          10 ns   bounded-path slack
``cfg_rst_n``         1     pin, cfg            reset synchronizer  10 ns   bounded-path slack
core and lane resets  9     pins, core and cfg  reset synchronizer  941 ps  bounded-path slack
``scan_in``           72    pins, every domain  static              941 ps  bounded-path slack
====================  ====  ==================  ==================  ======  ==================

The Gray-bus figures are the worst delay from the launching flop's clock pin to the first
stage and the worst bit-to-bit spread at the slow corner, measured flat with each copy
where the top places it, the worst of the four copies. The partition's own layout gives
figures within 5.4 ps of these, at most 402.9 ps of delay (transmit read pointer). A Gray
bus is bounded to 700 ps of delay and 150 ps of spread.

The other bounded crossings were measured the same way against the bound of each. The
least margin at the slow corner is 282.9 ps in the partition, where the receive buffer's
storage read takes 658.1 ps of its 941 ps, and 150.8 ps at the top, where the request
fields take 790.2 ps of their 941 ps. The resets, ``phy_rx_signal`` and ``scan_in`` are
timed by each level's sign-off, from the pin to the first flop or partition pin, with at
least 779.3 ps of slack in the partition and 592.8 ps at the top.

A Gray bus steps at most once in a source cycle, never shorter than 941 ps, so 700 ps lands
each step before the next leaves, and a spread within 150 ps lets a sampling edge see at
most one bit in flight. A FIFO entry and the pointer step that shows it are launched on the
same source edge, and the reader captures the entry two reading cycles after the first
synchronizer stage takes the step, so a bound of one reading period leaves more than a
period of margin. A level holds for many cycles of either clock. The register fields are
held from before their level rises until the handshake ends.

Resets
------

Every domain has its own active-low reset. Each is synchronized into every domain that it
resets by two flops, which synchronize the assertion as well as the release, and every
functional flop takes the synchronized reset on its D input.

==================  ======================================  =============================================
Reset               Synchronized into                       Effect
==================  ======================================  =============================================
``core_rst_n``      ``core_clk``, ``cfg_clk``, every lane   all core logic. Every lane goes to IDLE, and
                    clock                                   the register port answers every request within
                                                            4 ``cfg_clk`` cycles with ``reg_error`` set.
``rx_rst_nN``       ``rx_clkN``, ``core_clk``               lane N's receive side and the read side of its
                                                            elastic buffer. The lane retrains, its port's
                                                            link goes down and its receive bus stops.
``tx_rst_nN``       ``tx_clkN``, ``core_clk``               lane N's transmit side. The lane retrains, its
                                                            port's link goes down and ``portP_tx_ready``
                                                            stays low.
``cfg_rst_n``       ``cfg_clk``                             the register port's ``cfg_clk`` side. The
                                                            registers keep their values.
==================  ======================================  =============================================

Resets follow these rules:

* Hold each reset for at least 16 cycles of the slowest clock that it resets, with every
  one of those clocks running, because the assertion is synchronized too. For
  ``core_rst_n`` that is 160 ns, set by ``cfg_clk``.
* The resets may be released in any order. A lane waits in IDLE until it is enabled in
  ``LANE_CONTROL``, so the order of release reaches neither the line nor the ports. The
  testbench releases ``cfg_rst_n``, then each lane's receive and transmit resets, then
  ``core_rst_n``.
* One lane's receive or transmit side may be reset alone at any time, also in
  mid-traffic. Its copy in the core domain closes the port and retrains the lane, and the
  crossing FIFOs are emptied whenever the lane leaves the data state, so neither side
  misreads a pointer. No port accepts a transfer while the logic behind it is in reset.
* Hold ``test_mode`` low in the functional mode. High, it takes every reset straight from
  its pin, past the synchronizers.

Scan
----

The block has full scan. Every functional flop is a scan flop, and only the reset
synchronizer flops and the spare flops are not. There are 72 chains, each with its own ``scan_in`` and
``scan_out`` bit on the south edge. Lane N's partition holds chains 14N to 14N+13, and the
top's own logic holds chains 56 to 71.

Each chain stays in one clock domain, holds at most 400 flops, and never ends on a
synchronizer's first stage. Each domain gets as many chains as 400 flops a chain require,
and the spare chains go to the domain whose chains are longest. The chains are stitched by
placement after global placement, so the RTL ties ``scan_out`` low, and the order of each
chain stands in ``<level>_scan_chains.rpt``. From 2.0 on, a chain runs through its
free-running flops first and then through the flops of one clock gate after another, so
that few links join two gated branches of the clock tree. Each scan flop drives the next one from its
inverted output, so a chain of odd length delivers its input inverted.

===========  ======  =============  ==================================================
Level        Chains  Ports          Split by domain and lengths
===========  ======  =============  ==================================================
partition N  14      14N to 14N+13  6 on ``rx_clkN`` of 366 flops, 6 on ``core_clk`` of
                                    338 or 339, 2 on ``tx_clkN`` of 187, in that order
top          16      56 to 71       15 on ``core_clk`` of 357 or 358 flops (56 to 70),
                                    1 on ``cfg_clk`` of 71 (71)
===========  ======  =============  ==================================================

``scan_en`` selects the scan input of every scan flop and enables every clock gate, so
that gated clocks run in shift. ``test_mode`` bypasses the reset synchronizers. Both are
high for the whole of scan shift and low in the functional mode. Only shift is
constrained. In shift the scan clock drives every clock port at 100 MHz, and the tester
has 4 ns outside the block on each input and output.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a functional change can be made in the
metal and via masks alone. Every cluster holds the same twelve RVT cells, side by side in
one row, placed and fixed at the start of the placement stage, after global placement
(``flow/spares.tcl``).
Every spare input, the flop's clock pin included, is tied to the cluster's own tie-low
cell, and every spare output is left open.

=======  ========================  =========  ==========  ==================================
Kind     Cell                      Per        Area (um2)  Use
                                   cluster
=======  ========================  =========  ==========  ==================================
inv      ``INVx1_ASAP7_75t_R``     2          0.044 each  inversion, or a pair as a buffer
nand2    ``NAND2x1_ASAP7_75t_R``   2          0.087 each
nor2     ``NOR2x1_ASAP7_75t_R``    2          0.087 each
aoi22    ``AOI22x1_ASAP7_75t_R``   1          0.146       exclusive OR, 2:1 mux, AOI21
oai22    ``OAI22x1_ASAP7_75t_R``   1          0.146       OAI21, OR-AND terms
buf      ``BUFx2_ASAP7_75t_R``     1          0.073       a long net or a hold delay
dff      ``DFFHQNx1_ASAP7_75t_R``  1          0.292       a new register
tiehi    ``TIEHIx1_ASAP7_75t_R``   1          0.044       a constant one for the others
tielo    ``TIELOx1_ASAP7_75t_R``   1          0.044       drives every spare input
=======  ========================  =========  ==========  ==================================

A cluster is 4.37 um wide and takes 1.18 um2.

The mix is sized on the functional change of release 1.1. That change moved the reset of
one register in each of three units (``u_descrambler``, ``u_rx_buffer`` and
``u_tx_fifo``) from the lane reset to the core reset. Cut at its real cone, each unit
needed the next state of one toggle with an enable and a synchronous reset, which the
1.0 netlist built from an inverter and one AND-OR gate (the seven gates that the change
removed), and a flop where a reset term needs a register of its own. In spare gates that
is about four gates and a flop a unit: an inverter, an AOI22 as the exclusive OR, a NAND2
or NOR2 with an inverter for the reset. A cluster holds nine gates and a flop, twice that,
and every register has a cluster within 20 um, so a change of the size of 1.1's finds
its cells at every unit.

Placement
~~~~~~~~~

The clusters are spread over the registers, not over the core. The flow covers every
register's position after global placement with diamonds of 16 um Manhattan radius,
shifted to need the fewest, and puts a cluster in the middle of the registers of each
diamond, on the nearest free row span clear of taps, blocks, blockages and fences. The
4 um between the 16 um of the flow and the 20 um of the spares check allow for the
registers that legalization and repair move later. At the flow's wire estimate of 0.17 fF
per um, 20 um of net loads a spare like four ``NAND2x1`` inputs.

===============  ========  ===============  ==========  ===========================  ===========
Level            Clusters  Cells            Area        Share of the cell area       Farthest
                                                                                     register
===============  ========  ===============  ==========  ===========================  ===========
``brubru_lane``  13        143 spares and   15.35 um2   0.59%, 0.58% of the goal     16.0 um
                           13 tie cells
``brubru_ll``    26        286 spares and   30.71 um2   0.70%, 0.69% of the goal     18.9 um
                           26 tie cells
===============  ========  ===============  ==========  ===========================  ===========

The figures are those of ``make check-spares`` on the 2.0 build. The partition's clusters,
with at most the three largest units near each (synchronizers and reset synchronizers left
out):

Release 2.1 used seven spares of the partition's cluster 4 (``eco/metal_spares.tsv``): both
inverters, one NAND2, both NOR2, the AOI22 and the OAI22, whose B2 input stays on the tie-low
net. Cluster 4 keeps a NAND2, the buffer, the flop and the tie-high cell, and the other
twelve clusters and all of the top's are whole. No flop was used, so the scan chains and
the clock tree are 2.0's. ``make checks-metal`` holds every listed spare to its listed net
and every other spare to being fixed, tied and open.

=========  ========  ========  ==============================================================
Cluster    x (um)    y (um)    Registers nearest, by unit
=========  ========  ========  ==============================================================
spare_0    21.303    1.485     ``u_tx_fifo``, ``u_tx_gearbox``, ``u_scrambler``
spare_1    39.501    3.645     ``u_tx_fifo``
spare_2    66.609    5.265     ``u_tx_fifo``, ``u_fec_encoder``
spare_3    9.963     6.075     ``u_tx_gearbox``, ``u_scrambler``
spare_4    83.997    17.145    ``u_fec_encoder``, ``u_init_fsm``, ``u_tx_fifo``
spare_5    3.375     17.415    ``u_tx_gearbox``, ``u_rx_aligner``
spare_6    22.005    17.955    ``u_tx_fifo``, ``u_rx_buffer``, ``u_tx_gearbox``
spare_7    54.027    17.955    ``u_tx_fifo``, ``u_rx_buffer``
spare_8    69.147    33.075    ``u_rx_buffer``, ``u_init_fsm``, ``u_tx_fifo``
spare_9    6.615     33.345    ``u_rx_aligner``
spare_10   38.043    33.885    ``u_rx_buffer``, ``u_tx_fifo``, ``u_descrambler``
spare_11   54.189    44.415    ``u_rx_buffer``
spare_12   21.897    44.955    ``u_rx_aligner``, ``u_rx_buffer``, ``u_descrambler``
=========  ========  ========  ==============================================================

The top's 26 clusters lie in the logic column east of the SRAMs, each near the deskew,
decoder, merge, striping or register-file registers of its lane's band.

The flow writes each level's clusters, with their centres and the units whose registers
lie nearest, to ``build/<level>/spares.rpt``. Read the places from that file of the build
that you change.

Names
~~~~~

A spare is named ``spare_<cluster>_<kind>_<n>``, the cluster's tie-low cell
``spare_<cluster>_tielo`` and its net ``spare_<cluster>_low``. Clusters are numbered
from south to north, and from west to east within a row. The gates and tie cells are
``dont_touch``, so that no repair resizes, moves or buffers them. The flop is left free,
because the clock tree builder stops on a ``dont_touch`` flop (ODB-0370). With its clock
pin tied low it lies on no clock net, and no stage of the trial builds changed it. Spare
flops are not scan flops and sit on no chain.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change starts from the routed database of the level:

#. Pick the cluster nearest the changed registers from ``spares.rpt``, and the cells
   that the new logic needs from it and from its neighbours.
#. Clear ``dont_touch`` on those cells and on the cluster's tie-low net, since the
   database refuses to reconnect them otherwise (ODB-0370 and ODB-0372).
#. Take each input that the logic uses off ``spare_<cluster>_low`` and connect it,
   and the output, to the change's nets. Leave unused inputs on the tie-low net, or move
   them to ``spare_<cluster>_tiehi_0`` where the function needs a one.
#. For a spare flop, connect its clock pin to the leaf net of its clock nearest the
   cluster, and check the flop's insertion delay and hold, since the tree was built
   without it.
#. Rename each cell that is used (``eco_<name>``), so that the spares check counts only
   the free ones.
#. Destroy the wires of every net whose pins changed, and route them again with
   incremental global routing and detailed routing.

No cell is added, moved or resized, so the base layers stay as they are. Run the spares
check afterwards (``make check-spares``): it fails if a free spare is not fixed, has an
input off a tie cell or a connected output, or if a register lies more than 20 um from
every cluster.

Power
-----

The partition has M1 and M2 rails, M5 vertical straps 0.12 um wide and M6 horizontal
straps 0.288 um wide, both at a pitch of 4.32 um. Its M6 straps are its supply pins. The
top adds the same M5 and M6 straps in its own rows, M7 vertical straps 0.544 um wide at
10.8 um across the die, which join the partitions' M6 pins, and M8 horizontal and M9
vertical straps 1.6 um wide, 1.0 um apart, at 21.6 um in 1.0 and 1.1 and at 10.8 um from
1.2 on (in 2.0 from the top's own power stage). Each SRAM gets M5 stripes over its
M4 supply pins.

The static drop was judged with the supply fed at modelled bumps on M9. Each bump is a
16 um pad on every other M9 strap of its rail, 43.2 um from the next, set in a
checkerboard with the other rail and fed at three points along the strap under the pad.
That gives 20 bumps of ``VDD`` and 12 of ``VSS``, whose feed points are listed in the
``[power]`` table of the top's sign-off configuration. Give your own bumps at least this
density.

The 3% drop per rail that the specification allows is shared as 1.0% in the partition and
2.0% at the top, which is 7 mV and 14 mV at 0.7 V. Power is that of the bench's workload
run at the typical corner. The top counts each partition at the 3.673 mW of the
partition's own run and each SRAM at 2 mW.

=========  ========  ===============  ===============  ===========
Level      Power     Drop on ``VDD``  Drop on ``VSS``  Limit
=========  ========  ===============  ===============  ===========
partition  3.673 mW  0.18%, 1.26 mV   0.17%, 1.16 mV   1.0%, 7 mV
top        38.43 mW  1.39%, 9.71 mV   1.88%, 13.2 mV   2.0%, 14 mV
=========  ========  ===============  ===============  ===========

The top's worst drop on each rail lies at a deskew SRAM, and on ``VSS`` it is within
0.12% of the limit, at the SRAM of port 1's upper lane near the south edge. This holds
for 1.0 and 1.1. In 1.2, with M8 and M9 at half the pitch, the top's drop is 0.96% on
``VDD`` (6.72 mV) and 0.92% on ``VSS`` (6.41 mV), at a top power of 38.49 mW
(``top_grid_release``).

The deskew SRAM
---------------

The kit's ``fakeregfile_64x64`` has a Liberty view at the typical corner (TT, 0.7 V, 25 C)
only, and no layout. Its typical view stands in at every corner, with a derate of 10% on
its cell delays, early and late, against 5% on every other cell. Its read data is valid
218 ps after ``rclk`` in that view. Every figure that rests on it is an estimate, the top's
slack among them. The top's GDS holds an empty cell of that name at each of the four
places, and the decks treat it as a black box. Each SRAM clock pin has its own clock gate,
enabled by a write or a read.

Open items
----------

``signoff/pending`` is empty, because both levels' whole sign-off runs passed. The items
below stay open as listed misses or limits of this release.

==========================  ================================  =============================================
Item                        Figure                            Reason
==========================  ================================  =============================================
event bits after a lane     3 unit benches fail on 1.0        a lane's seed-mismatch or underrun event bit
reset or a retrain          (``lane_events_receive_reset``,   is set with no event after a receive reset,
(1.0 only)                  ``lane_events_retrain``,          a retrain or a transmit reset, when an odd
                            ``lane_events_transmit_reset``)   number of those events came before. Mended
                                                              in 1.1, where all four pass.
transmit underrun           tested with ``core_clk`` at       at the specified clocks no legal input
                            2.0 ns only                       starves a transmit FIFO
top cell count              26,316 synthesized cells in 1.0   the top's own logic exceeds its 18,000-cell
                            to 1.2, 22,825 in 2.0             estimate, within its 36,000-cell ceiling
overflow before a receive   ``lane_events_overflow_edge``     an overflow less than one core cycle before
reset                       fails on 2.0, a listed miss       a receive reset is cleared before its
                                                              toggle's change arrives
compare points on random    30 of 13,960 in the partition,    sign-off's rtl check leaves these to 20,000
cycles (2.0)                11 of 17,783 at the top           random cycles; the equiv check proves each
                                                              layout against its own synthesis
partition hold slack (2.0)  +9.6 ps at sign-off               below the 15 ps that the flow repairs to by
                                                              its own timing; flat, +12.6 ps
==========================  ================================  =============================================

The items that were open before the closing runs are closed:

=======================  =======================================  ===========================================
Item                     Figure                                   Closed by
=======================  =======================================  ===========================================
top mutants              26 of 30 caught (bar 85%), control       new tests of the bench. The four survivors
                         17 of 20 (bar 70%)                       were traced to logic that no legal input
                                                                  shows at the pins.
levels check at the top  PASS                                     the top's run began once the partition's
                                                                  had passed, and read its finished report
flat timing in shift     hold +41.0 ps slow, +11.6 ps fast        the partition's shift constraints carry
                                                                  the arrival of each clock at its pins
CI time with mutants     12 min 45 s in a clean clone             within the aim of 20 minutes
=======================  =======================================  ===========================================
