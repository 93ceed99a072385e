Elastic buffers, transmit FIFOs and deskew SRAMs
================================================

``tb/occupancy.sh build/lead/occupancy`` builds the top-level testbench on the RTL with
``tb/occupancy_probes.sv``, which reads each buffer's fill from the design's pointers, and
prints the peak of every lane's buffers in six of the bench's runs. The probes reach into
the design, so they are kept out of the bench that sign-off runs, and these figures come
from this script alone. It ran on c7984c3, whose bench is that of 078166d and whose RTL is that of 323d56f,
with ``core_clk`` at 0.941 ns. Every run passed.

Peak occupancy
--------------

=====================  ================  ===============  ===================
Run                    Elastic buffer    Transmit FIFO    Deskew SRAM
                       (of 24)           (of 24)          (of 64)
=====================  ================  ===============  ===================
workload               2                 6                not printed
gen2, ppm offsets      1                 3                not printed
retrain, ten retrains  2                 6                not printed
lanes                  2                 6                not printed
skew_fec, 120 and      4 (lane 0),       6                62, 26 (port 0),
100 ns of skew         2 elsewhere                        25, 56 (port 1)
stall, stalls up to    9 and 10 (lanes   6                63, 33, 33, 63
40 cycles              0 and 3), 2
                       elsewhere
=====================  ================  ===============  ===================

The stall run's figures are taken before its 200-cycle stalls, which fill every buffer by
design and are checked by the bench for loss and order, not for occupancy.

What the figures show
---------------------

* The transmit FIFO peaks at its fill target in every run, 6 entries at Gen 3 and 3 at
  Gen 2, as the specification's derivation from the credit round trip gives. It never ran
  dry inside an FEC block in these runs. The derivation counts 700 ps for each of the two
  pointer crossings, and the routed Gray buses take at most 402.9 ps (``checks.rst``).
* The elastic buffer holds at most 10 of its 24 entries. It fills only while the deskew
  SRAM of its lane holds ``core_rx_ready`` low, in the stall run.
* The deskew SRAM holds an FEC block and the lane skew. At 120 ns of skew the leading lane
  reached 62 of its 64 words, and a 40-cycle stall on the port bus brought the leading
  lanes to 63, after which ``core_rx_ready`` fell and the elastic buffers took the rest,
  as the specification's deskew section describes.

Receive latency after each retrain
----------------------------------

The retrain run prints the latency of the first FEC block after each of its ten retrains,
with random lane skew, bit offsets and ppm offsets:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Retrain     1      2      3      4      5      6      7      8      9      10
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Latency ns  20.64  20.57  20.77  20.56  20.24  20.83  20.81  20.73  20.40  20.84
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The spread is 0.842 ns against the limit of two core cycles (1.882 ns).

Gen 2 latency
-------------

The gen2 run prints receive and transmit latency as the latency run measures them at
Gen 3: 27.289 ns receive against 6 lane and 16 core cycles (34.256 ns at Gen 2), and
21.671 ns transmit against 8 core and 8 lane cycles (33.128 ns).
