Release 1.2: supply metal over the SRAM column
==============================================

Release 1.1 signed off with the top's static drop on ``VSS`` at 1.88% of the 2.0% share
(13.2 mV at the SRAM ``g_port[1].g_side[1].u_deskew.u_ram.u_ram``, 109.6, 28.5 um), and on
``VDD`` at 1.39%. Version 1.2 mends the top's grid as a metal-only change on the routed
top of 1.1: new M8 and M9 straps and their via arrays, with every cell, signal wire and
layer up to M7 as 1.1 has them, the bumps as 1.0 modelled them and the partitions of 1.1.
The goal is at most 1.5% on each rail, so that a quarter of the top's share stays as
margin.

Where the drop is taken
-----------------------

The drop was split before any change, from the 1.1 top run's drop analysis (its scripts
and voltage files in the run's ``ir`` folder, release clone of a1fdac5). The drop at a node
is a homogeneous function of degree one of the layers' resistances, so it is the sum over
layers of each resistance times the drop's derivative by it. ``scripts/ir_split.py`` solves
the grid with each layer's resistance 10% up and down (``grid/ir_split.tcl``, OpenROAD's
solver with the resistances, powers and sources that sign-off used) and reports each
layer's share at the worst nodes. The shares add up to the drop within 0.3%.

Sign-off used these resistances (ohm per square for a routing layer, ohm per cut for a via
layer): M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.38, M7 to M9 0.401, V1 to
V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3.

The router's own drop analysis read 11.8 mV on ``VSS`` of the same DEF, against
sign-off's 13.2 mV, so the split runs OpenROAD's solver, which gave sign-off's figures to
the digit (13.165 mV and 9.712 mV).

=========  ===================  =====================  ===================
Layer      ``VSS`` at the SRAM  ``VSS`` at the corner  ``VDD`` at the SRAM
           (13.17 mV)           (12.96 mV)             (9.71 mV)
=========  ===================  =====================  ===================
M9         3.53                 3.72                   0.97
V8         0.21                 0.21                   0.11
M8         2.53                 3.21                   2.62
V7         0.12                 0.09                   0.10
M7         2.86                 2.31                   1.44
V6         0.46                 0.30                   0.40
M6         1.23                 0.91                   1.71
V5         0.16                 0.05                   0.17
M5         0.73                 0.64                   0.59
V4         0.42                 0.13                   0.41
M4         0.88                 0.06                   1.01
M1 to V3   0.09                 1.40                   0.24
=========  ===================  =====================  ===================

Sign-off feeds each rail at 1.6 um boxes on its M9 straps, one per modelled feed point, so
no resistance stands between a bump and M9 in its model, and the spreading away from each
feed point is part of the M9 share. The corner is the bottom right of the top's logic column (``clkbuf_leaf_61_core_clk``,
142.5, 23.2 um), 12.96 mV, next after the SRAM. The sources sit on every other strap of a
rail, and ``VSS`` has none right of x = 113 um or below y = 38 um, so both nodes draw
their current along M9 from the bump at 113.1, 38.3 um and along M8 across the column.
M9 and M8 take 46% of the SRAM's drop and 53% of the corner's, and M7 another 22% and
18%. The M7 share is the run along a strap to the next M8 strap of its net, 21.6 um apart.
M5 and M6 (the SRAM's own stripes and the top's M6 straps) and the vias take 3.5 mV, and
M4 (the SRAM's pins) 0.9 mV, which no top metal can reach.

Next in line on ``VSS`` were the other SRAMs (8.74, 8.46 and 8.32 mV) and the partitions
(``u_lane3`` 8.48 mV, the others 5.9 to 6.3 mV); on ``VDD`` the four SRAMs (9.71, 9.37,
8.90, 8.52 mV) and then the partitions (5.0 to 5.2 mV).

So the change goes on M8 and M9, which carry no signal, and it should also bring an M8
strap nearer to each point of the M7 straps. M8 and M9 wires may be at most 2.0 um wide
(the technology LEF's MAXWIDTH on M8, the deck's M9.W.5), so more straps are needed, not
wider ones.

The change
----------

``grid/grid_metal.tcl`` reads the routed 1.1 top (``build/eco/brubru_ll/final.odb``) and
adds VSS and VDD strap pairs on M8 and M9 between the 1.0 pairs, 1.6 um wide and 2.6 um
apart within a pair as the 1.0 straps are, over the same extent as the 1.0 straps of each
layer. Where a new strap crosses a strap of its net over the whole width of both, it
places 1.0's own via array of that crossing: ``via7_8_544_1600_21_7_78_78`` (21 by 7 V7
cuts) on the M7 straps and ``via8_9_1600_1600_14_14_114_114`` (14 by 14 V8 cuts, at the
0.114 um cut pitch that the GDS rules need) on M9 or M8. Every new shape so repeats one that
the 1.0 grid already has, and nothing below the M7 straps' top face is touched.
``grid/grid_final.tcl`` writes the final database, the netlist and a new extraction, since
the straps lie over the M7 signal wires. ``make grid`` builds it in 40 s.

The first version of the script packed the new straps next to the old pair, 2.6 um apart,
and trials with OpenROAD's solver showed that the drop followed where the straps stood more
than how many there were: one new ``VSS`` strap on M8 a gap, 5.2 um from the old one, left
``VSS`` at 1.38%, and a second one 5.2 um further on brought it to 0.80%. The script now
spreads the pairs evenly over each 21.6 um gap. One pair a gap halves the pitch of both
layers to 10.8 um, the pitch of the M7 straps, so that no point of an M7 strap is more than
about 5.4 um from an M8 strap of its net.

==============================  ==============  ==============  ==============
New pairs a gap (M8, M9)        ``VSS``         ``VDD``         Via arrays
==============================  ==============  ==============  ==============
none (1.1)                      1.88%           1.39%           0
packed, 1 strap each            1.38%           1.39%           350
packed, 2 straps each           1.38%           1.05%           700
packed, 4 straps each           0.79%           0.81%           1,616
packed, 6 straps each           0.73%           0.72%           2,696
spread, 1 and 1 (chosen)        0.92%           0.96%           646
spread, 1 and 2                 0.87%           0.93%           886
spread, 2 and 1                 1.02%           0.80%           1,146
spread, 2 and 2                 0.96%           0.78%           1,494
==============================  ==============  ==============  ==============

One spread pair on each layer meets the goal on both rails with a third of the top's share
to spare, and uses 30% of M8 and of M9 for supply, against 15% in 1.1. More pairs bought
less than 0.1 point on the worse rail, so the change stops there. The top's abstract
already blocks M8 and M9 over the whole outline, so none of this changes what may be routed
over the block. Slack
of three packed trials (``--only slack``), with 20 to 58 new M8 straps over the M7 wires,
moved by less than 1 ps: setup +25.5 to +26.1 ps and hold +12.3 to +12.5 ps, against +26.1
and +12.8 ps in 1.1.

After the change, the split with the 1.1 run's powers (``make ir-split`` with
``IR_SPLIT_DEF`` on the 1.2 DEF) puts the worst ``VSS`` node at the corner (6.41 mV, M8 1.97 mV, M9 1.18 mV,
M7 0.54 mV, M1 to M6 and the vias 2.72 mV) and the worst ``VDD`` node at the SRAM
``g_port[0].g_side[1]`` (6.72 mV, M8 1.63 mV, M6 1.26 mV, M4 1.00 mV, M9 0.67 mV, M7
0.53 mV). M8 is still the largest share, and the SRAM's own M4 pins and the M5 and M6
stripes over it now take about half of its drop.

The record run
--------------

The whole run with ``--record`` (``top_grid_record``, on 63304e3 with the build of
b05c884's grid inputs, about 4,280 s) passed 31 checks and ended in SIGNOFF FAIL on one goal:

::

    FAIL  goals        12 of 13 items passed, 0 s
            fail nets_rerouted: 2 (at most 0)
    SIGNOFF FAIL brubru_ll_grid (not signed off): 31 passed; failed: goals; not applicable: antenna, record

Sign-off counts a supply net whose wires change as rerouted, so the two nets are ``VDD``
and ``VSS``, the change itself. The DEF's signal nets, wires and vias, are the same as
1.1's (``make nets-diff``: 36,876 nets), the frozen check shows M1 to M6 and V1 to V6
unchanged, and the GDS masks up to M7 are the same once merged (``make mask-diff``). A
goal of no rerouted net cannot be met by any change of supply metal, so the goal is now
at most 2, with that reason in the configuration. Every other figure of the run was
written to ``runs/signoff.csv``.

::

    PASS  frozen       20 of 20 items passed, 236 s
    PASS  slack        36 of 36 items passed, 1033 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 3756 s
    PASS  faults       7 of 7 items passed, 236 s
    figures: ... power_mw=38.489 period_ns=0.941 setup_slack_ns=0.025618 hold_slack_ns=0.012406

======================================  ==============  ==============  ========
Figure                                  1.1             1.2             Change
======================================  ==============  ==============  ========
drop on ``VDD``                         1.39%, 9.71 mV  0.96%, 6.72 mV
drop on ``VSS``                         1.88%, 13.2 mV  0.92%, 6.41 mV
setup, func, SS                         +26.1 ps        +25.6 ps        -0.5 ps
setup, func, FF                         +224.3 ps       +224.0 ps       -0.3 ps
hold, func, SS and TT and FF            +41.0, +24.6,   +41.0, +24.6,   +0.1 ps
                                        +13.2 ps        +13.3 ps
setup, shift, SS                        +4,932.6 ps     +4,932.1 ps     -0.5 ps
hold, shift, FF                         +12.8 ps        +12.4 ps        -0.4 ps
output setup and hold, any mode and                                     1.3 ps
corner, largest change                                                  at most
power                                   38.486 mW       38.489 mW
DRC markers judged                      0               0
stock-rule DRC markers (not judged)     40,863          47,534
======================================  ==============  ==============  ========

The new stock markers are all ``V7.M8.AUX.2``, which the 1.0 V7 arrays of the same kind
already raise (7,301 in 1.1, 13,972 in 1.2) and which stock blocks break too. The bench,
coverage, mutants (26 of 30, control 17 of 20), equivalence, rtl and gate-level checks
gave 1.1's results, since the netlist and RTL are 1.1's.

The own checks on the 1.2 build (``make checks-grid``, the 1.2 top with the four 1.1
partitions) passed all seven:

=================================  ==================  ==================
Figure                             1.1 (checks-eco)    1.2 (checks-grid)
=================================  ==================  ==================
flat setup, worst mode and corner  +24.0 ps            +23.9 ps
flat hold, worst mode and corner   +12.0 ps            +11.8 ps
core_clk insertion and skew, slow  235.6 ps, 38.7 ps   237.0 ps, 39.3 ps
lane clock insertion and skew      159.4 ps, 11.6 ps   159.4 ps, 11.6 ps
Gray bus delay and spread          403.6 ps, 53.1 ps   403.6 ps, 53.1 ps
latency on the netlists            20.892, 19.952 ns   20.892, 19.952 ns
=================================  ==================  ==================

``core_clk`` gained 1.4 ps of insertion, since its top-level tree has wires on M7 under
the new M8 straps. The lane clocks and the Gray buses lie inside the partitions, which are
1.1's.

Masks, nets and pictures
------------------------

``make mask-diff`` compares the 1.2 top's GDS with 1.1's, mask by mask, after merging:

::

    M7        3600.051     3600.051      0.000      0.000  same
    V7          42.148       82.188     40.040      0.000  changed
    M8        4510.208     9020.416   4510.208      0.000  changed
    V8          43.904      163.072    119.168      0.000  changed
    M9        4766.227     8851.565   4085.338      0.000  changed
    mask_diff: PASS, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 are the same

It took 9 minutes. Asked to hold M9 the same, it fails (``mask_diff: FAIL, M9 differ``).
``make nets-diff`` compares the DEFs' signal nets and passes on 1.2 against 1.1; on the
1.1 partition against 1.0's it fails (``nets-diff: FAIL, signal nets differ: 408 net
lines``).

The drop maps (``make drop-maps``) share one scale of 0 to 14 mV. The 1.1 map comes from
the release run of 1.1 (a1fdac5), the 1.2 map from ``top_grid_record``. Crosses mark the
modelled bumps of the rail.

.. image:: ../doc/layout/brubru_ll_drop_VSS_1_1.png
   :alt: VSS drop in 1.1, worst 13.16 mV at the SRAM of port 1's upper lane

.. image:: ../doc/layout/brubru_ll_drop_VSS_1_2.png
   :alt: VSS drop in 1.2, worst 6.41 mV at the logic column's south-east corner

.. image:: ../doc/layout/brubru_ll_drop_VDD_1_1.png
   :alt: VDD drop in 1.1, worst 9.71 mV at the SRAM of port 0's lower lane

.. image:: ../doc/layout/brubru_ll_drop_VDD_1_2.png
   :alt: VDD drop in 1.2, worst 6.72 mV at the same SRAM

The top's M8 (horizontal) and M9 (vertical) straps in 1.1 and 1.2
(``make images-supply``):

.. image:: ../doc/layout/brubru_ll_supply_1_1.png
   :alt: M8 and M9 straps of the 1.1 top, a pair every 21.6 um

.. image:: ../doc/layout/brubru_ll_supply_1_2.png
   :alt: M8 and M9 straps of the 1.2 top, a pair every 10.8 um

The whole run and the release
-----------------------------

With the goal corrected, a whole run of ``brubru_ll_grid`` in the project's checkout on
f6b262a (``top_grid_whole``, 4,349 s, beside the release below) ended in SIGNOFF PASS:

::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       7 of 7 items passed, 227 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS brubru_ll_grid: 33 passed; not applicable: antenna

Release 1.2 is made on f6b262a. A clean clone of it, placed beside the project's checkout
so that the locked limits are compared, with an empty build folder, ran ``make
signoff-grid SIGNOFF_FLAGS=--release`` in 7,542 s (9.4 GB at most):

=====================================  ========  ===========================================
Step                                   Wall      Verdict
=====================================  ========  ===========================================
1.0 rebuilt, 1.1 ECO and 1.2 metal     639 s     both hand-offs written
applied
``brubru_lane_eco --release``          2,081 s   SIGNOFF PASS, 31 passed, record 31 of 31,
(``lane_eco_release_1_2``)                       mutants 28 of 30 and 18 of 20, faults 1 of 1
``brubru_ll_grid --release``           4,535 s   SIGNOFF PASS, 33 passed, levels read the
(``top_grid_release``)                           partition's report, goals 13 of 13, record
                                                 31 of 31, mutants 26 of 30 and 17 of 20,
                                                 faults 7 of 7
own checks on the 1.2 build            284 s     all seven pass, with the figures above
=====================================  ========  ===========================================

::

    SIGNOFF PASS brubru_lane_eco: 31 passed; not applicable: macros, antenna, levels
    SIGNOFF PASS brubru_ll_grid: 33 passed; not applicable: antenna

The top's release run gave the record run's figures: setup +25.6 ps, hold +12.4 ps, power
38.489 mW, drop 0.96%, 0 judged DRC markers. The clone's rebuild of 1.0 and 1.1 gave DEF,
netlist, SPEF, LEF and Liberty files and 1.1 hand-off views equal byte for byte to those of
the 1.1 release build of a1fdac5, and GDS files equal to them by KLayout's layout compare
(only their time stamps differ). The lock and rebuilt checks of ``brubru_lane``,
``brubru_ll`` and ``brubru_ll_eco`` pass in the clone after ``make handoff``. The whole
sign-off runs of 1.0 and 1.1 were not repeated. ``.ci/run`` in a clean clone of f6b262a with
an empty home folder passed in 903 s, the 1.2 configuration's lock and design checks among
its jobs.
