Lane partition, scan chains at FIFO_DEPTH 24
============================================

With ``FIFO_DEPTH`` at 24 (477674b) the partition's global placement stops before it
stitches a chain::

  scan: 4596 flops swapped, 14 reset synchronizer flops kept
  Error: global_place.tcl, 73 scan: 13 chains needed, 12 scan ports free

The scan flops split by clock domain as follows. A chain stays inside one domain and
holds at most 400 flops, so each domain needs its own whole number of chains.

==========  =====  ===============
Domain      Flops  Chains needed
==========  =====  ===============
rx_clk      2,194  6
core_clk    2,028  6
tx_clk      374    1
Total       4,596  13
==========  =====  ===============

The partition has ``LANE_SCAN_CHAINS`` = 12 scan ports, so no stitching meets the rule.
At depth 16 the same domains held 1,665, 1,496 and 373 flops and needed 5, 4 and 1
chains, which left two ports spare.

The flow does not relax the 400-flop limit. The partition needs ``LANE_SCAN_CHAINS`` of
at least 13, which makes ``SCAN_CHAINS`` 64 at the top. With 14 the spare chain goes to
the longest domain and keeps every chain under 370 flops, which leaves room for the RTL
to grow. Until the package changes, the partition's flow stops at global placement.
