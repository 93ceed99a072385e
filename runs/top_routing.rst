Top, clock tree and routing
===========================

The top is built on the routed partition's abstract and its timing views of each corner,
written from the partition's final extracted database. The runs below took the top from
the RTL of e79aae2 through routing, and the routed result at the end is the rebuild from
b62083c, whose port logic skips idle entry pairs and whose top has 16 scan chains. Every
figure of the top rests on the partition's views and on the SRAM's typical-only Liberty,
so they are estimates until the top is timed flat.

Clock tree plan
---------------

``core_clk`` enters on the east edge and reaches four partition pins, the top's own
flops, and eight SRAM clock pins behind their clock gates. The tree builder balances the
top's flops against the partitions' pins with the latency in the partitions' views, so
the trunk to each partition pin comes out at about 90 ps and the partition adds about
150 ps inside, against budgets of 300 and 250 ps. The skew bound is 50 ps at the top.
The SRAMs' clock gates are taken off the clock before the tree is built and hung on it
afterwards, each one level above the leaf buffer nearest to it, because the builder
otherwise puts the SRAMs on a tree of their own.

First tree
----------

With each gate on the leaf net and left at its synthesized size (``ICGx1``), the SRAM
read clocks arrived 200 ps after the flops (``cts_clocks.rpt``)::

  core_clk     registers            4752    209.5    416.1    206.6

The four SRAM ``rclk`` pins made the 416 ps, and hold repair padded the SRAMs' data inputs
with eight buffers each. The gates are now sized to ``ICGx5_ASAP7_75t_L`` and hung one
level higher:

====================  =============  ================
Sink                  ICGx1 on leaf  ICGx5 one level
                                     up
====================  =============  ================
Top flops             209-225 ps     203-213 ps
SRAM clock pins       410-416 ps     230-232 ps
Partition pins        96-100 ps      96-99 ps
====================  =============  ================

Detailed routing
----------------

The first detailed route stopped at once::

  [ERROR DRT-0073] No access point for u_lane0/core_sts_state[0] (brubru_lane). 1872 pins
  have none ... 1872 pins of blocks lie on no track of their layer (place_macro puts them
  on tracks), or fixed metal shuts them in.

The floorplan placed the partitions and SRAMs with ``place_macro -exact`` on the row grid,
which leaves their M4 and M6 pins between the top's tracks. Without ``-exact`` each block
moves by up to 120 nm onto the tracks. The next route left 17 markers, all spacing
between the VDD and VSS straps on M8 and M9::

  violation type: Metal Spacing
    srcs: net:VDD net:VSS
    bbox = (3.6720, 5.8800) - (143.7520, 6.6800) on Layer M8

The straps are 1.6 um wide and stood 0.8 um apart, and the LEF asks 1.0 um of wires over
1 um wide that run side by side. With 1.0 um the route ends with no marker.

The routed top first showed a hold miss of -74 ps in the shift mode on inputs such as
``port1_rx_ready``. The shift constraints had been read before that mode had a scene, so
their port budgets counted from the ideal clock edge. Read after the scenes, the same
layout met shift hold by +48 ps, and the flow now reads them in that order.

Routed result
-------------

The rebuild from b62083c has 39,294 cells (taps included, fillers not) and fills 73% of
its core with cells and blocks. Global routing left no overflow (M2 to M7 at 5% to 16%
usage), detailed routing left no marker, and routed repair found nothing to mend. Hold
repair added 1,734 buffers after the tree and 677 at global route, most of them on the
SRAMs' inputs, which need 50 ps of hold. Timing on extracted wires (``final_timing.rpt``,
lane 0 shown for the lane clocks)::

  group        scene      endpoints  setup wns    setup tns   hold wns
  cfg_clk      slow             176     5356.2          0.0       37.1
  core_clk     slow           11505       41.0          0.0       42.5
  core_clk     fast           11505      224.5          0.0       12.4
  rx_clk0      slow              33      700.5          0.0       80.8
  tx_clk0      slow              34      462.6          0.0      345.5
  path_delay   slow             282       81.2          0.0        0.0
  scan_clk     shift_slow     12122     4982.5          0.0       42.5
  scan_clk     shift_fast     12122     5329.2          0.0       12.4

Flat clock arrivals, from ``make check-clocks`` on both final netlists and their SPEF,
late arrivals at the slow corner with the 5% derate:

==========  ======  ================  ==========  ======  ===========
Clock       Sinks   Measured over     Insertion   Skew    Limits
==========  ======  ================  ==========  ======  ===========
core_clk    13,542  top and four      233.1 ps    29.9    595, 100
                    partitions
rx_clk0-3   2,200   each partition    161.5 ps    11.0    350, 80
tx_clk0-3   378     each partition    97.7 ps     2.8     350, 80
==========  ======  ================  ==========  ======  ===========

``core_clk`` reaches the partition pins at 91.4 to 92.4 ps, the top's own flops at 203 to
215 ps, and the SRAM clock pins at 231 to 233 ps, the latest sinks. The flow's figures of
the routed top of e79aae2 were 49.7 ps of ``core_clk`` setup slack, and 239.3 ps and
35.3 ps of flat insertion and skew.
