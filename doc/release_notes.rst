Brubru-LL release notes
=======================

Brubru-LL is the logical layer of a two-port USB4 Gen 2/Gen 3 host controller, built in
the ASAP7 kit as one hardened block with four lane partitions and four deskew SRAMs. The
hand-off notes tell you how to integrate it.

Version 1.0
-----------

Version 1.0 is the first release. It is built from commit ``(commit of the closing run)``,
and ``make handoff`` on that commit gives the files that the hand-off notes list.

Contents
~~~~~~~~

===============================  ===========================================================
Folder                           Contents
===============================  ===========================================================
``rtl/``, ``macros/``            RTL of both levels, and the SRAM model
``tb/``, ``tests/``, ``model/``  the top-level testbench, the unit benches and the reference
                                 model
``constraints/``                 constraints of the functional and shift modes
``flow/``, ``tools/``            synthesis, floorplan, power grid, scan, placement, clock
                                 tree, routing and views, driven by the Makefile
``signoff/``                     sign-off configuration of each level and the open items
``views/``                       LEF, Liberty and SDC of both levels, as built
``doc/``                         specification, interface, design review and hand-off notes
``runs/``                        the table of runs and a record of each run that decided
                                 something
===============================  ===========================================================

Status
~~~~~~

The partition's whole sign-off run ended in ``(figure from the closing run)``, and the
top's in ``(figure from the closing run)``. The project's own checks (``make checks``)
gave ``(figure from the closing run)``. Where a level is not signed off, its open items
stand in ``signoff/pending`` and in the open items of the hand-off notes.

Main figures
~~~~~~~~~~~~

Figures that rest on the SRAM's typical-only view or on the partition's timing views are
estimates.

=================================  ==============  =================================  ======================
Figure                             Limit           Measured                           Run
=================================  ==============  =================================  ======================
partition setup slack, SS          0 or more       ``(figure from the closing run)``  ``(closing run name)``
partition hold slack, SS and FF    0 or more       ``(figure from the closing run)``  ``(closing run name)``
top setup slack, SS                0 or more       ``(figure from the closing run)``  ``(closing run name)``
top hold slack, SS and FF          0 or more       ``(figure from the closing run)``  ``(closing run name)``
flat timing, both modes            0 or more       ``(figure from the closing run)``  ``(closing run name)``
core_clk insertion and skew, flat  595 ps, 100 ps  ``(figure from the closing run)``  ``(closing run name)``
lane clock insertion and skew      350 ps, 80 ps   ``(figure from the closing run)``  ``(closing run name)``
Gray bus delay and spread          700 ps, 150 ps  ``(figure from the closing run)``  ``(closing run name)``
static drop, partition             1.0%            ``(figure from the closing run)``  ``(closing run name)``
static drop, top                   2.0%            ``(figure from the closing run)``  ``(closing run name)``
receive latency, Gen 3             24.656 ns       ``(figure from the closing run)``  ``(closing run name)``
transmit latency, Gen 3            20.328 ns       ``(figure from the closing run)``  ``(closing run name)``
receive latency spread             1.882 ns        ``(figure from the closing run)``  ``(closing run name)``
line rate, full duplex             99%             ``(figure from the closing run)``  ``(closing run name)``
SLVT share                         32%             ``(figure from the closing run)``  ``(closing run name)``
=================================  ==============  =================================  ======================

Known limits
~~~~~~~~~~~~

* The SRAM ``fakeregfile_64x64`` has a typical view only and no layout. It is timed at
  every corner from that view with a 10% derate, and the top's GDS holds an empty cell in
  its place.
* Only Gen 3 is timed. The constraints cover Gen 2 by argument, path class by path class,
  as the hand-off notes give it, and the bench runs Gen 2 on the RTL and the netlists.
* Of the test modes, only scan shift is constrained. The timing models hold the functional
  mode only.
* The kit has one set of extraction rules, so each corner's SPEF holds the same
  parasitics.
* A double byte error in one codeword is miscorrected in 97 of 255 cases (38%) and
  flagged in the others, because each RS(99,97) codeword corrects one byte.
* ``portP_rx_ready`` may stay low for at most 40 cycles at 120 ns of lane skew. A longer
  stall drops whole blocks, which are counted and flagged.
* Words in flight when a link goes down are lost, and nothing is promised about words
  received between a bit slip on the line and the loss of block lock that it causes.
* Change the rate only with the lanes disabled.
* Hold each reset for 16 cycles of the slowest clock that it resets, with those clocks
  running.
* Open items at release: ``(figure from the closing run)``.
