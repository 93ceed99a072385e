Lane partition, clock domain fences
===================================

The first placements of the partition had only the synchronizers fenced at mid-strip,
with the pins on their planned edges. The placer then put the receive elastic buffer's
storage, which is written on ``rx_clk``, beside its reader at the core-side pins on the
east edge. The receive-clock flops spread over the whole width, and the core-clock
flops moved west into the space left behind (``place_domains.rpt``, x as a share of the
die from its west edge)::

  clock         flops  x mean   x min   x max  y mean
  core_clk       1496    0.41    0.07    0.97    0.38
  rx_clk         1665    0.71    0.02    0.97    0.61
  tx_clk          373    0.13    0.01    0.51    0.43

That would have the ``rx_clk`` tree span the partition, against 350 ps of insertion and
80 ps of skew for each lane clock, and it turns the plan's west-to-east flow around.

Fix
---

Every cell now takes the clock domain of the flops and clock gates that its logic
feeds. The receive-clock logic is fenced in the north-west and the transmit-clock logic
in the south-west, each sized from its own cell area at 75%, and each half's
synchronizers sit in a fence at the east end of its lane-clock fence. The storage thus
stays with its writer, and only the read multiplexer, which belongs to the reading
clock, lies east of the synchronizers. The domain fences are lifted after global
placement, so that later repair and clock buffers are never kept out of them.

With the RTL at c5bf176 the receive-clock logic needs 58 um of the 81 um width in the
north half, and the transmit-clock logic 35 um in the south half, so the two halves'
synchronizers do not line up in one column.

Before and after
----------------

======================  ==========  ========
Figure                  Unfenced    Fenced
======================  ==========  ========
core_clk x range        0.07-0.97   0.42-0.97
rx_clk x range          0.02-0.97   0.01-0.74
tx_clk x range          0.01-0.51   0.01-0.47
core_clk setup WNS      80.5 ps     120.7 ps
rx_clk setup WNS        246.3 ps    164.8 ps
tx_clk setup WNS        414.3 ps    388.6 ps
Crossing bounds WNS     302.2 ps    318.3 ps
Utilization             68%         68%
======================  ==========  ========

Timing is at the slow corner with scan flops, clock gates, the 5% derates and the
uncertainties in, on placed wires and with ideal clocks. The clock trees, and with
them insertion and skew, are not built yet, so the gain in tree size is not measured.
