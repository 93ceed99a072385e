Top, first synthesis and scan chains
====================================

The integrated top (01d7fae) was synthesized with the partitions and SRAMs as black
boxes, at ``FIFO_DEPTH`` 24::

  Note: [FLOW-040] 23969 cells, 4823 of them registers, area 4247.6; the clock of 941 ps
  is met with 19 ps to spare, by an estimate of the layout

The top's own logic is 23,969 cells, 133% of its 18,000-cell estimate and within the
36,000-cell ceiling. The deskew buffers, FEC decoders and port logic do not depend on
``FIFO_DEPTH``, so the depth does not move this figure.

Its global placement then stops before it stitches a chain::

  scan: 4801 flops swapped, 22 reset synchronizer flops kept
  Error: global_place.tcl, 73 scan: 13 chains needed, 12 scan ports free

==========  =====  ===============
Domain      Flops  Chains needed
==========  =====  ===============
core_clk    4,730  12
cfg_clk     71     1
Total       4,801  13
==========  =====  ===============

The top has ``TOP_SCAN_CHAINS`` = 12 ports of its own (``scan_in[67:56]``), so it needs
at least 13. With 14, the spare chain goes to ``core_clk`` and its chains hold about
364 flops each.

After the receive merge change
------------------------------

The merge that skips idle entry pairs (93ccec7) adds 634 registers to the top. Its
global placement on that RTL stops again at the stitch::

  scan: 5435 flops swapped, 22 reset synchronizer flops kept
  Error: global_place.tcl, 74 scan: 15 chains needed, 14 scan ports free

==========  =====  ===============
Domain      Flops  Chains needed
==========  =====  ===============
core_clk    5,364  14
cfg_clk     71     1
Total       5,435  15
==========  =====  ===============

``TOP_SCAN_CHAINS`` must be at least 15 (``SCAN_CHAINS`` 71). With 16 the spare chain
goes to ``core_clk`` and its chains hold about 358 flops each. Until the package changes,
the routed top stays the one built from the RTL of e79aae2.

With 15 in a copy of the package under ``build/``, the top of 93ccec7 goes through to
fill with no overflow, no router marker and nothing for routed repair to mend. On
extracted wires ``core_clk`` meets setup by 14.7 ps at the slow corner (49.7 ps before
the change) and hold by 11.8 ps at the fast one, over 11,506 endpoints.
