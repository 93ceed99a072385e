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

The corner is the bottom right of the top's logic column (``clkbuf_leaf_61_core_clk``,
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
