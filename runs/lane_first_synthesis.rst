Lane partition, first synthesis
===============================

The lane partition was synthesized at the slow corner (RVT and LVT) from the first
integrated RTL (97f7590), with registers kept by name and no scan flops yet. The
buffer depth was then set to 8 and 24 in a copy of ``brubru_pkg.sv`` to see how the
count follows ``FIFO_DEPTH``.

==========  ======  =========  ===========  =================
FIFO_DEPTH  Cells   Registers  Area (um2)   Against 20,000
==========  ======  =========  ===========  =================
8           9,246   2,436      1,465        46%
16          11,039  3,520      1,867        55%
24          12,722  4,604      2,268        64%
==========  ======  =========  ===========  =================

Each step of ``FIFO_DEPTH`` adds one entry to the receive elastic buffer and one to the
transmit FIFO, and costs about 217 cells (1,738 cells over 8 steps, on either side of
16). One 66-bit entry of one FIFO is therefore about 109 cells, of which 66 are its
flops and the rest its share of the read multiplexer and clock gating.

The partition comes out well below its 20,000-cell estimate at every allowed depth.
Depth 24 is the nearest, and 20,000 cells would need a depth of about 57, outside the
range of 8 to 24. The depth was then set to 24 (477674b).

Synthesis reports, from ``build/brubru_lane/synth.log`` at depth 16::

  Note: [FLOW-040] 11039 cells, 3520 of them registers, area 1866.5; the clock of 941 ps
  is met with 0 ps to spare, by an estimate of the layout

The top's own count against its 18,000-cell estimate is not known yet, because the top
RTL was not integrated at the time of this run.
