Lane partition, placed at FIFO_DEPTH 24
=======================================

This is the partition as the flow places it with ``FIFO_DEPTH`` 24 and 14 scan chains
(8f40ec3). Synthesis gave 12,815 cells, and the core was sized from them at 58% to
89.15 by 44.55 um (91.31 by 46.71 um with its margins). Scan flops, port buffers and
repair bring it to 13,733 cells and 68% utilization. The pictures are
``doc/layout/brubru_lane_floorplan.png`` and ``doc/layout/brubru_lane_place.png``.

Timing at the slow corner, with scan flops, clock gates, the 5% derates and the
uncertainties in, on placed wires and with ideal clocks (``place_timing.rpt``)::

  group        endpoints  setup wns    setup tns   hold wns
  core_clk          4139       96.6          0.0       18.6
  rx_clk            4402      202.9          0.0       18.4
  tx_clk             771      359.9          0.0       50.5
  path_delay         333      265.9          0.0        0.0

Every group meets its period, so the target of coming within 5% of each period
(about -47 ps on ``core_clk``, -80 ps on the lane clocks) holds with margin. The worst
paths, for the RTL's authors:

==============  ==============================================  ==================================  =====
Group           From                                            To                                  Slack
==============  ==============================================  ==================================  =====
core_clk        ``u_tx_fifo.u_read_sync.gray_out[4]``           ``u_tx_fifo.pending[4]``            97 ps
rx_clk          ``u_descrambler.lfsr[5]``                       ``u_descrambler.lfsr[3]``           203 ps
tx_clk          ``u_tx_fifo.u_write_sync.gray_out[5]``          ``u_tx_gearbox.block_bits[13]``     360 ps
crossing bound  ``u_rx_buffer.g_entry[11].entry[28]``           ``u_rx_buffer.read_code[2]``        266 ps
==============  ==============================================  ==================================  =====

The ``core_clk`` path decodes the synchronized Gray read pointer and subtracts it for
the FIFO's fill, 21 cells deep (784 ps of the 880 ps left after uncertainty and
setup). It is the first to watch if the transmit FIFO grows.

The chains are 6 on ``core_clk`` (338 flops), 6 on ``rx_clk`` (365 and 366) and 2 on
``tx_clk`` (187), and no chain ends on a synchronizer's first stage. SLVT cells are
0.4% of the total, against the 32% allowed. The clock trees are not built, so
insertion delay, skew, the Gray-bus spread and hold are not measured yet, and the
partition is not routed.

Global placement without its own repair
---------------------------------------

Timing-driven global placement also buffers and sizes as it goes. Its new buffers join
no fence, so in the partition they were placed outside the lane-clock fences (41 um2 of
them) and at the top outside the logic fence, in the PHY buffer strip and the pin gap
(55 um2). Global placement now only weights nets by timing
(``-keep_resize_below_overflow 0``), and the repair after it, with the domain fences
lifted, does the buffering.

====================  ==============  ==============
Figure                With its repair  Without
====================  ==============  ==============
Cells after repair    13,733          13,330
Area (um2)            2,719           2,697
core_clk setup WNS    96.6 ps         85.0 ps
rx_clk setup WNS      202.9 ps        225.8 ps
tx_clk setup WNS      359.9 ps        286.6 ps
Crossing bounds WNS   265.9 ps        258.2 ps
====================  ==============  ==============

``core_clk`` loses 11.6 ps and still meets its period with 85 ps to spare, for 400
fewer cells.

Later RTL
---------

After the transmit fill target was raised (9b55382) the partition places with
``core_clk`` at +53.3 ps, ``rx_clk`` at +204.9 ps and ``tx_clk`` at +214.9 ps
(f8e5bf4, 13,386 cells, 68%). The pictures are of this placement.
