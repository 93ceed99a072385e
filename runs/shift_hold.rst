Shift-mode hold across the partition's edge
===========================================

Flat timing of the layouts of b62083c missed hold in shift mode by 22.0 ps at the fast
corner, on 68 endpoints (``checks.rst``)::

  shift  fast  hold  48676  -22.0  -803.7  68
  miss: shift fast hold: ... from u_lane1/u_rx_buffer.write_code[4]$_DFFE_PP_/QN
        to u_lane1/u_rx_buffer.u_write_pointer_sync.meta[4]$_DFF_P_/D

Cause
-----

In shift mode every clock pin carries the scan clock, so the paths between a partition's
domains are timed for hold. The top's ``core_clk`` tree reached the partition pins at
about 92 ps, and the lane clocks at about 29 ps through their strip buffers. The
partition's own constraints put no latency on its pins, so its hold repair never saw the
offset, and neither level's sign-off times the paths as placed. The misses all ran from a
lane-clock launch flop (Gray pointer, status level, FIFO entry) into ``core_clk``. The
kit's scan flop has an unconditioned hold arc on D, so no exception applies.

Fix
---

The partition's shift constraints now carry the arrival of each clock at its pin as a
source latency, and its hold repair covers the offset. The flow's own runs of the
partition decided the form that took:

=======================  ============  ============  =========  ==========  ========
Partition flow           Hold buffers  Setup, core   Hold       Area        Kept
                         at the tree   (flow, SS)
=======================  ============  ============  =========  ==========  ========
b62083c, no latency      1,841         +83.9 ps      +11.6 ps   2,910 um2   before
45-95 / 0-30 ps window   2,845 (cap)   +14.9 ps      +12.1 ps   3,075 um2   no
95 / 0 ps, own clocks    2,643         +41.8 ps      +12.4 ps   3,001 um2   no
93 / 28 ps, own clocks   2,148         +33.2 ps      +13.5 ps   2,943 um2   yes
=======================  ============  ============  =========  ==========  ========

The slack of the b62083c row is its sign-off run's, the others the flow's final report.
The first form put one scan clock on all three pins with a window of early and late
latency on each. Hold repair stopped at its buffer limit. A window parts the launch and
capture of paths within one clock too, so it padded every scan chain and every port,
and the core-side inputs came out with up to eight hold buffers::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2845 buffers

The kept form gives each clock pin a clock of its own on the same edges, with one
latency each, and budgets each pin group from its own domain. Its final layout holds
2,323 hold buffers. 1,908 of them are single links of the scan chains through the FIFO
entries, whose gated clocks need one buffer a link for the 15 ps margin, as before. The
core-side and PHY inputs hold 188, and the paths from a lane clock into ``core_clk``
(Gray pointers, status levels and the receive buffer's storage read) about 200. The
transmit FIFO's read pointer, for example, takes 402.9 ps of its 700 ps Gray-bus bound at
the slow corner. The 218.3 ps that ``checks.rst`` gave for b62083c was measured without
the wires' parasitics and is not comparable.

The values came from the top routed on 323d56f (92.1 to 92.8 ps for ``core_clk`` and
28.4 to 29.2 ps for the lane clocks, late, slow corner). Rebuilt on them, the closing
layouts bring ``core_clk`` to the pins at 76.6 to 94.3 ps and the lane clocks at 28.4 to
29.1 ps (sign-off's parasitics, ``doc/budgets.rst``).

A second cause showed in flat timing once the first was fixed. The flat run read the top's
constraints with every register of the partitions among the sinks of the scan clock's
mean arrival, which the top's sign-off leaves out as blocks. That moved the reference of
the top's ports 47 ps earlier, and 202 scan-in paths of the top read up to 15.6 ps short.
The flat script now counts the top's port budgets from the top's own registers (9217d3e).

Result
------

Flat timing, both netlists linked with each copy's own extracted parasitics, from
``make check-flat-timing`` on the flow's final views of f5d9b4e:

============  ==========  ===========  ===========  =====
Check         b62083c     f5d9b4e,     f5d9b4e,     Limit
                          before the   after the
                          script fix   script fix
============  ==========  ===========  ===========  =====
func setup    +46.6 ps    +24.0 ps     +24.0 ps     0
func hold     +12.2 ps    +13.5 ps     +13.5 ps     0
shift hold,   -22.0 ps,   -15.6 ps,    +12.0 ps,    0
fast          68 failing  202 failing  0 failing
============  ==========  ===========  ===========  =====

The cost is 33.2 ps of the partition's ``core_clk`` setup slack in the flow, 50.7 ps
less than on b62083c, from the hold buffers on the core-side inputs and the storage read.
