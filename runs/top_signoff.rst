Top, whole sign-off runs
========================

Two whole runs of ``signoff run signoff/brubru_ll.toml -j 4 --record`` were made on the
routed top, one after the other, with the partition's second run as its level below. The
supply is fed at the modelled bumps of the configuration's ``[power]`` sources.

First run, top of e79aae2
-------------------------

The routed top came from the RTL of e79aae2, and the receive merge of 93ccec7 landed
while it was built. The run was stopped after 41 minutes, once the top of b62083c was
routed, with DRC, mutants and levels not run. Its layout and timing checks failed only on
their stale pending rows. The checks that compare with the RTL failed, because the
netlist was older than the RTL::

  fail registers: 2095 of 4798 registers' next states differ from the RTL:
  g_port[0].u_merge.entry[0], ...
  fail final/test=latency,seed=2: ... receive latency 29.615 ns, bound 24.656 ns

Its static drop was 1.41% on VDD and 1.83% on VSS, against 2.0%.

Second run, top of b62083c
--------------------------

The rebuilt top has the idle-pair merge and 16 scan chains of its own. The run took
3,982 s and ended::

  SIGNOFF FAIL brubru_ll (not signed off): 10 passed; failed: gatesim, equiv, rtl,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
  slack, clocks, electrical, record; open: mutants, structure, levels

Every failed check failed only on its stale pending row, as in this excerpt, and those
rows have since been removed::

  FAIL  drc          3 of 4 items passed, 3728 s
          fail pending/*: nothing fails under the pending row brubru_ll:drc: remove the row
          note: the deck ran on 71 of the die's 352 windows; --seed draws others
          note: 40716 markers lie in 15 rules that stock blocks break too, and are not judged

The open checks are not the layout's:

=========  ==========================================================================
Check      Figure
=========  ==========================================================================
mutants    25 of 30 caught (83.3%, at least 85)
structure  14 unread inputs not listed under ``[[allow]]`` (``reg_addr[0]``,
           ``reg_addr[1]``, ``reg_wdata[20]`` to ``reg_wdata[31]``), listed since
levels     no run of the partition had judged its GDS when the top read it, because
           another whole run of the partition was going at the time
=========  ==========================================================================

===================  ==========  ==========
Figure               First run   Second run
===================  ==========  ==========
Setup slack, SS                  +50.6 ps
Hold slack, FF                   +12.2 ps
Static IR drop VDD   1.41%       1.36%
Static IR drop VSS   1.83%       1.78%
Power                            23.7 mW
DRC markers judged   not run     0
Router violations    0           0
Own cells                        34,719 (4,918 um2)
===================  ==========  ==========

VSS drops more than VDD because it has 12 bumps to VDD's 20 in this checkerboard. The
second run found no report of the partition's own run, which was being rewritten, so it
counted each partition with its Liberty's power alone. The first run counted each with
the 3.571 mW of its own run, so its drop of 1.83% is the one to hold to the top's 2.0%.
With 0.18% inside the partition, the two levels stay within the 3% shared between them.

Sign-off's ``clock_skew_ns`` at the top reads 107 ps, because it counts the early and
late derates of both ends over the top's own registers. The flat spread of late arrivals
over every flop and SRAM pin is 29.9 ps (``top_routing.rst``).

The top's timing at sign-off rests on the partition's Liberty views and on the SRAM's
typical-only view, so its slacks are estimates. Flat timing is the project's own
``make check-flat-timing``.
