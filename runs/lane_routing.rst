Lane partition, clock trees and routing
=======================================

The partition was taken from its placement through the clock trees, global and detailed
routing, routed repair and fill (``make brubru_lane-final``). This record covers the
first global route, which overflowed, the fix in the floorplan, and the routed result.

Clock tree plan
---------------

Each clock gets its own tree from the same cells: ``BUFx16f_ASAP7_75t_L`` at the root and
``BUFx12f_ASAP7_75t_L`` below it, with clock wires priced as M5 (19 ohm/um) instead of the
kit's mean of 51 ohm/um. The skew bound is 40 ps, which is half of each lane clock's 80 ps
and leaves the top 60 ps of the flat ``core_clk`` skew of 100 ps. The partition's share of
the ``core_clk`` insertion is 250 ps. After the tree the constraints are read again with
``::clock_tree_built`` set, so that the port budgets refer to the registers' mean arrival,
and hold is repaired in both modes and at both corners with 15 ps of margin, because flat
timing reads hold inside a block 4 to 6 ps worse than the block alone.

First global route
------------------

The first global route, on the placement of f4aa3a8, overflowed::

  [WARNING GRT-9012] 47% of the die asks for more than detailed routing can fill, up to 156%
  near (35.3, 18.2) um. With 20008 tracks over 115% and 291 gcell edges short of free tracks
  (3.3 tracks a crowded gcell), it is unlikely to close

The congestion map put every overflowing edge on the horizontal layers along two vertical
lines, x = 36 um in the south half and x = 58 um in the north half. These are the east
edges of the transmit and receive clock fences. The floorplan gave every cell the domain
of the flops that it feeds, so each FIFO's storage sat with its writer and its 24-to-1 read
multiplexer with its reader. All 24 entries of 66 bits (1,584 wires a FIFO) thus crossed
the fence edge, against about 1,400 horizontal tracks in each half.

Fix
---

The floorplan now gives each FIFO's read multiplexer (every cell in the fan-out of the
storage flops, up to the next flop) the domain of the storage. Only the selected entry
(66 bits) and the read address cross the fence edge. The receive fence grows to
71.3 um of the 89.2 um width, which is the cap of the fence script, and
``floorplan_lane.tcl`` warns that its cells asked for 73.3 um.

=======================  ==================  ==================
Figure                   Multiplexer with    Multiplexer with
                         its reader          its storage
=======================  ==================  ==================
Overflowing gcell edges  291                 0
M2 usage                 39.5%               14.6%
M4 usage                 53.5%               30.9%
M6 usage                 52.5%               25.7%
core_clk setup WNS       -63.3 ps            +74.5 ps
=======================  ==================  ==================

Timing is at global route on estimated wires, at the slow corner.

Routed result
-------------

Detailed routing ended with no marker, and routed repair found nothing to mend. The final
database has 17,104 cells (taps included, fillers not) at 75% utilization and 2,987 um2
of cells. Timing on extracted wires (``final_timing.rpt``)::

  group        scene      endpoints  setup wns    setup tns   hold wns
  core_clk     slow            4141       48.6          0.0       49.7
  core_clk     fast            4141      261.5          0.0       13.9
  rx_clk       slow            4402      233.8          0.0       41.6
  rx_clk       fast            4402      652.3          0.0       13.5
  tx_clk       slow             771      151.9          0.0       48.5
  tx_clk       fast             771      752.6          0.0       14.8
  path_delay   slow             332      302.4          0.0        0.0
  scan_clk     shift_slow      9393     3751.2          0.0       41.6
  scan_clk     shift_fast      9393     4236.4          0.0       13.5

The clock arrivals are the late ones at the slow corner, from each clock pin of the
partition (``final_clocks.rpt``):

=========  =====  ==========  ==========  ======  =========
Clock      Flops  Earliest    Latest      Skew    Limit
=========  =====  ==========  ==========  ======  =========
core_clk   2,037  132.9 ps    146.0 ps    13.1    250 ps
rx_clk     2,200  139.3 ps    150.8 ps    11.5    350 ps
tx_clk     378    78.4 ps     81.4 ps     3.1     350 ps
=========  =====  ==========  ==========  ======  =========

Scan shift mode
---------------

A sign-off run of ``slack`` on the first routed layout, whose flow timed only the
functional mode, failed hold in shift mode::

  fail hold/shift/FF: -0.017025 ns (at least 0), scan_in[5] to
  u_rx_buffer.g_entry[1].entry[17]$_DFF_P_/SI; 21 of 9264 endpoints miss

In shift mode every clock pin carries ``scan_clk``, so the crossings between the lane
clocks and ``core_clk`` and the chains' first ``SI`` pins have hold checks that the
functional constraints cut. From the clock tree on, the stages now read the shift
constraints as a second mode with a slow and a fast scene. Hold repair after the tree then
added 1,841 buffers where it had added 440, and every scene meets hold with the margin.

Judging the global route
------------------------

``route_global.tcl`` saves the database as ``groute_rejected`` and stops the flow when any
gcell edge overflows or a clock misses setup by more than 5% of its period, so that
detailed routing starts only from a route that can close. On the partition's tree with
signals and clocks held to M2 and M3, a bad input made for the purpose, it stopped::

  Error: route_global.tcl, 49 global route rejected: 3138 gcell edges overflow; core_clk
  setup WNS -272.1 ps, beyond -47.1 ps; tx_clk setup WNS -168.7 ps, beyond -80.0 ps

What is not checked here
------------------------

These figures are the flow's own. The partition's sign-off run gives the judged ones
(``lane_signoff.rst``). The ``core_clk`` skew against the top's own flops is measured
flat in ``top_routing.rst``.
