Lane partition, first whole sign-off run
========================================

``signoff run signoff/brubru_lane.toml -j 4`` ran on the partition routed by c340cd2, with
the RTL of 0e4ca67 for the partition, in 2,010 s. It was the first run on a routed
layout, so every check that had waited for one was still listed in ``signoff/pending``.

Result
------

Every layout, deck and timing check passed and failed only on its stale pending row::

  FAIL  routing      6 of 7 items passed, 630 s
          fail pending/*: nothing fails under the pending row brubru_lane:routing: remove the row

Those rows were removed (35ac00e). The checks that fail on their own are the bench's:

=========  ==========================================================================
Check      Figure
=========  ==========================================================================
bench      ``test=latency,seed=2``: receive latency 29.615 ns against 24.656 ns,
           port 1 block 58
coverage   not measured, because the same bench run fails
gatesim    the same latency run fails on the synthesized and the final netlist,
           and every other run passes on both
mutants    23 of 30 caught (76.7%, at least 85%), 80% in control logic
record     ``runs/signoff.csv`` has no row, because no run was made with ``--record``
=========  ==========================================================================

Figures
-------

===================  ==========  ==================================
Figure               Measured    Limit
===================  ==========  ==================================
Setup slack, SS      +50.5 ps    0
Hold slack, FF       +13.4 ps    0
Clock latency        134.6 ps    350 ps (lane), 250 ps (core share)
Clock skew           68.5 ps     80 ps
Port skew            56.4 ps
Static IR drop       0.18%       1.0%
Power                3.65 mW
Router violations    0           0
DRC markers judged   0           0 (20,323 in rules that stock
                                 blocks break)
Placed cells         16,524
Utilization          75.2%
===================  ==========  ==================================

Sign-off's skew figure counts the early and late derates of both ends, so it reads larger
than the flow's own spread of late arrivals (14.2 ps on ``core_clk``).

Second run
----------

The partition was then rebuilt by 6bc674c, whose flow reads the shift constraints after
their scenes, from the RTL of e79aae2. The top's merge change of 93ccec7 landed during
the run, so the bench ran on it. ``signoff run signoff/brubru_lane.toml -j 4 --record``
took 2,133 s::

  SIGNOFF FAIL brubru_lane (not signed off): 24 passed; failed: mutants, gatesim, record

``gatesim`` and ``record`` failed only on their pending rows, which the latency fix and
this run's ``runs/signoff.csv`` made stale, and the rows were removed. The one real miss is
the bench's:

  fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

===================  ==========  ==========
Figure               First run   Second run
===================  ==========  ==========
Setup slack, SS      +50.5 ps    +83.9 ps
Hold slack           +13.4 ps    +11.6 ps (shift, FF)
Clock latency        134.6 ps    134.6 ps
Clock skew           68.5 ps     68.6 ps
Static IR drop       0.18%       0.18%
Power                3.65 mW     3.57 mW
Placed cells         16,524      15,723
Cell area            2,970 um2   2,910 um2
Utilization          75.2%       73.7%
DRC markers judged   0           0
Receive latency      29.615 ns   20.887 ns
===================  ==========  ==========

Hold repair after the tree keeps a 15 ps margin in both modes, which added 1,841 buffers
(5% of the cell area), most of them on ``SI`` pins. Flat timing reads hold inside the
partition 4 to 6 ps worse than alone, so a margin of about 8 ps would do and is the first
place to win area back.

Third run: signed off
---------------------

The partition was signed off whole on the same layout (byte for byte the GDS and DEF of
the rebuild from b62083c), with the bench of aff82b9, which catches the mutants that the
second run missed. ``signoff run signoff/brubru_lane.toml -j 4 --record`` took 2,300 s::

  PASS  mutants      2 of 2 items passed, 1940 s
  SIGNOFF PASS brubru_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, goals, faults, record

===================  ===========  ==================================
Figure               Third run    Limit
===================  ===========  ==================================
Setup slack, SS      +83.9 ps     0
Hold slack           +11.6 ps     0
Clock latency        134.6 ps     350 ps (lane), 250 ps (core share)
Clock skew           68.6 ps      80 ps
Static IR drop       0.19%        1.0%
Power                3.70 mW
Placed cells         15,723
Utilization          73.7%
Router violations    0            0
===================  ===========  ==================================

Mutants that survive, all below the bars: the reset value of the lane enable, a stuck seed
disagreement flag that only two corrupted seeds in a row would show, the core reset's
share of the receive reset (every flop it would clear is also cleared by the receive
enable), a transmit underrun toggle that no run starves, and two redundant terms.
