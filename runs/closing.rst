Closing sign-off runs
=====================

Both levels were signed off on the same commit, c7984c3, from a checkout of it with the
layouts that ``make flow`` had built from the layout inputs of that commit (the same as
f5d9b4e's). The partition ran first and the top after it, so that the top's levels check
read a finished partition report::

  signoff run signoff/brubru_lane.toml -j 4 --record
  signoff run signoff/brubru_ll.toml -j 4 --record

Partition
---------

The run took 1,998 s and ended::

  SIGNOFF PASS brubru_lane: 28 passed; not applicable: frozen, macros, antenna, levels,
  faults, record

===================  ===========  ===========  ==============================
Figure               Third run,   Closing run  Limit
                     b62083c      c7984c3
===================  ===========  ===========  ==============================
Setup slack, SS      +83.9 ps     +42.1 ps     0
Hold slack           +11.6 ps     +13.0 ps     0
Static drop, VDD     0.19%        0.18%        1.0%
Static drop, VSS                  0.17%        1.0%
Power                3.70 mW      3.67 mW
Placed cells         15,723       15,954
Cell area            2,910 um2    2,926 um2
Die area             4,265 um2    4,265 um2    4,300 um2 (goal)
Mutants, all         27 of 30     28 of 30     85%
Mutants, control     17 of 20     18 of 20     70%
Router violations    0            0            0
===================  ===========  ===========  ==============================

The setup slack fell by 41.8 ps because the shift-mode hold repair put buffers on the
core-side inputs and on the receive buffer's storage read (``shift_hold.rst``). The worst
path runs from the transmit FIFO's read-pointer synchronizer to its pending count, inside
``core_clk``::

  setup/func/SS: 0.042056 ns (at least 0), u_tx_fifo.u_read_sync.gray_out[3]$_DFF_P_/QN
  to u_tx_fifo.pending[3]$_DFFE_PP_/D
  hold/func/SS: 0.046035 ns (at least 0)

The record check was not applicable, because ``--record`` wrote this run's figures to
``runs/signoff.csv`` in place of comparing them.

Top
---

The top's run began once the partition's had passed, and took 3,880 s::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS brubru_ll: 30 passed; not applicable: frozen, antenna, faults, record

===================  ==============  ===========  ==============================
Figure               Run of b62083c  Closing run  Limit
                                     c7984c3
===================  ==============  ===========  ==============================
Setup slack, SS      +50.6 ps        +26.1 ps     0
Hold slack, FF       +12.2 ps        +12.8 ps     0
Static drop, VDD     1.41%           1.39%        2.0%
Static drop, VSS     1.83%           1.88%        2.0%
Power                23.7 mW         38.4 mW
Mutants, all         25 of 30        26 of 30     85%
Mutants, control     17 of 20        17 of 20     70%
Own cells            26,324          26,316
Die area                             32,438 um2   32,700 um2 (goal)
DRC markers judged   0               0
===================  ==============  ===========  ==============================

The worst setup path enters on ``port1_tx_valid`` and ends in the transmit striping::

  setup/func/SS: 0.026118 ns (at least 0), port1_tx_valid to
  g_port[1].u_stripe.upper_data[0]$_SDFF_PP0_/D

The power of the run of b62083c counted each partition with its Liberty view alone. This
run counts each with the 3.673 mW of the partition's own run and each SRAM with 2 mW, as
the specification asks, which is why the figure rose. The static drops are judged the
same way. Slack at the top rests on the partition's timing views and on the SRAM's
typical-only view, so it is an estimate; flat timing (``checks.rst``) times both levels
together.

Static drop on VSS
------------------

The top's drop on ``VSS`` rose from 1.83% to 1.88% of its 2.0%, at the SRAM of port 1's
upper lane near the south edge (109.6, 28.5 um). The modelled bumps give ``VDD`` 20 and
``VSS`` 12, because the two rails' lattices are offset by half a pitch and ``VSS`` loses
a row and a column at the die's edges. A trial on the closing layout with the rows
swapped, so that ``VSS`` takes the outer rows (16 ``VDD`` and 15 ``VSS`` bumps), was run
with ``signoff run ... --only ir`` on a copy of the configuration::

  drop/VDD 1.8419 % (at most 2), 12.9 mV at g_port[1].g_side[1].u_deskew.u_ram.u_ram (109.588, 28.512)
  drop/VSS 1.334 % (at most 2), 9.34 mV at g_port[0].g_side[1].u_deskew.u_ram.u_ram (109.588, 133.824)

The worst drop only moved to ``VDD`` at the same SRAM, so the bump count of ``VSS`` is not
what sets it. The SRAMs near the south edge sit 16 um from the nearest row of the rail
whose lattice starts further in, and each draws 2 mW through its M5 stripes. The trial
pattern was not kept. Wider M8 and M9 straps over the SRAM column, or a bump row nearer
each edge for both rails, are the fixes left open, and both need a new top layout and run.
