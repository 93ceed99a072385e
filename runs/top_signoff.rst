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

The rebuilt top has the idle-pair merge and 16 scan chains of its own. Its layout and
timing checks, and ``rtl``, ``equiv`` and ``gatesim``, failed only on their stale pending
rows, as in this excerpt::

  FAIL  rtl          7 of 8 items passed, 1364 s
          fail pending/*: nothing fails under the pending row brubru_ll:rtl: remove the row

The check that fails on its own is ``structure``::

  fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input":
  reg_addr[0], reg_addr[1], reg_wdata[20], reg_wdata[21], reg_wdata[22] and 9 more

===================  ==========  ==========
Figure               First run   Second run
===================  ==========  ==========
Static IR drop VDD   1.41%       1.36%
Static IR drop VSS   1.83%       1.78%
===================  ==========  ==========

VSS drops more than VDD because it has 12 bumps to VDD's 20 in this checkerboard. Both
are within the top's 2.0%, and 0.18% inside the partition brings the total to under 2.0%
of the 3% allowed.
