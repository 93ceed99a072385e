Top, first placements
=====================

The top was placed from the integrated RTL with the partition's abstract and slow
timing view from its placed database. ``TOP_SCAN_CHAINS`` was raised to 14 in a copy of
``brubru_pkg.sv`` for these runs, because the committed 12 stopped the flow at the scan
stitch (see ``top_scan_chains.rst``). Once the package gave the top 14 chains
(f8e5bf4), ``make flow`` placed the top with the same figures as the last run below. Partitions are 91.31 by 46.71 um. Every
figure at the top rests on the partition's abstract and on the SRAM's typical-only
view, so they are estimates.

First placement
---------------

The logic column was sized for the top's own cells at 55%. Global placement ignores
soft blockages, so when the column filled, the top's cells spilled over the PHY buffer
strip, the channels and the rows above and below the partition stack
(``place_domains.rpt``, x as a share of the die)::

  clock         flops  x mean   x min   x max  y mean
  core_clk       4748    0.80    0.01    0.98    0.50
  cfg_clk          75    0.80    0.77    0.98    0.70

Fix
---

The top's own logic is fenced over the SRAM and logic columns through global
placement and the fence is lifted after it, as in the partition, so that the port
buffers of the west edge still land in the PHY buffer strip. With the fence, the
column sized at 60% held the cells at 49% in the fence's rows, but the buffers that
global placement's own repair added landed outside it (overflow 0.18 outside the
fence). Global placement now adds no buffers, and the column is sized for 50%.

==========================  ==========  ===========  ==================
Figure                      No fence    Fence, 60%   Fence, 50%, no GPL
                                                     repair
==========================  ==========  ===========  ==================
Die (um)                    146.3x214.9 140.9x214.9  146.9x214.9
Logic column (um)           28.5        23.1         29.1
core_clk flops, x range     0.01-0.98   0.73-0.98    0.70-0.98
Global placement overflow   0.10        0.18         0.10
core_clk setup WNS          68.8 ps     43.7 ps      51.8 ps
Crossing bounds WNS         113.1 ps    234.1 ps     109.5 ps
Cells after repair          30,594      28,959       25,759
==========================  ==========  ===========  ==================

Placed timing of the last run, at the slow corner with scan flops, clock gates, the 5%
derates and the uncertainties in, on placed wires and with ideal clocks::

  group        endpoints  setup wns    setup tns   hold wns
  cfg_clk            176     5358.4          0.0       50.8
  core_clk         10239       51.8          0.0       43.6
  rx_clk0             33      791.1          0.0       48.4
  tx_clk0             34      686.4          0.0      146.2
  path_delay         278      109.5          0.0        0.0

The other lane clocks read as lane 0. The top's own cells take 4,062 um2, 32% of the
rows outside the partitions and SRAMs, most of it in the SRAM and logic columns. The worst ``core_clk`` path runs from
``g_port[0].u_merge.reading`` through the deskew buffer's fill arithmetic to
``g_port[0].g_side[0].u_deskew.rx_ready``, 24 cells deep (818 ps of 870 ps). SLVT
cells are 1.5% of the top's own cells.

``signoff run --early`` on the top's ``global.def`` passes its lock, placement,
exceptions, constrained and sdc checks. The placement check holds every cell to the
kit's tap distance, the port buffers in the PHY buffer strip among them::

  PASS  placement    2 of 2 items passed, 8 s
          note: only taps were judged, by the rows and by the 23892 of 23948 cells that lie on one

The strip's rows, 5 um long beside the partitions, keep the end caps that the tap
placer puts at both ends of each row piece, and the floorplan adds a tap to any strip
row left without one (none were needed here).

What is not checked
-------------------

The top's timing into and out of the partitions uses the partition's view written from
its placement with ideal clocks, so the clock latency that the partition's tree will
add is not in it. The top's clock trunk is not built, and the channels and the pin gap
hold only soft blockages, which later steps must keep free of logic. The floorplan check
(``scripts/check_floorplan.py``) fails ``chains/count`` and ``chains/flops`` on the top's
chains 56, 57, 58 and 60. A trace of the chains in the database shows every chain
whole from its ``scan_in`` to its ``scan_out`` bit. The check follows each ``QN``
through buffers and inverters and stops a chain where it finds a partition pin as well
as the next ``SI``. That is the case for 290 functional registers, such as
``ctl_data_go[0]``, that drive a partition's inputs through an inverter, so this looks
like a fault of the check.

The pictures ``doc/layout/brubru_ll_floorplan.png`` and ``doc/layout/brubru_ll_place.png``
are of this placement.
