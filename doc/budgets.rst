Budgets
=======

The lane partition is hardened once and placed four times, so every figure that
crosses its edge is shared between the partition and the top. Each share below is
derived from a limit of the specification and is held by the constraints in
``constraints/`` and by the sign-off configuration of its level. Times are at the
slow corner (SS, 0.63 V, 100 C) unless a row says otherwise. Port budgets count from
the mean clock arrival at the port registers, as sign-off's SDC helper defines them,
so a level's clock insertion never eats into the budget of the level beside it.

Partition pins
--------------

Every partition pin is registered inside the partition, so the partition's part of a
boundary path is one register and the wire to its pin. The partition's budget is the
top's budget plus whatever the top adds on its side of the pin.

On the west edge, a PHY pin of the top reaches the partition through one port buffer
in the 5 um strip and at most 10 um of wire. A ``BUFx4_ASAP7_75t_R`` drives 5 fF in
47 ps at the slow corner, so the top is given 60 ps, and the partition sees 640 +
60 = 700 ps outside its west pins. That leaves 1600 - 700 - 50 = 850 ps of the lane
period for the partition's own wire and register.

On the east edge, the top's side is also a register and a wire (the deskew input
register, the striping output register, the register file), placed in the column
beside the SRAMs. Neither side needs more than the other, so the core period is split
evenly and each side takes 470 ps. Each then has 941 - 470 - 30 = 441 ps, or 420 ps
after the 5% derate. The figures that it must hold are the clock-to-output of a
``DFFHQNx1`` (62 ps), a setup time of 30 ps, the 20 ps that a scan flop adds, and up to
60 um of buffered wire.

Minimum delays are zero at both levels, so each level meets hold without credit from
the other. If you move a pin's register away from its pin, the partition's share
grows, and you must derive these budgets again.

============================  ==========  ==========  =============  ==================
Partition pins                Clock       Top budget  Top's share    Partition budget
============================  ==========  ==========  =============  ==================
``phy_rx_*`` inputs           ``rx_clk``  640 ps      60 ps          700 ps, min 0
``phy_tx_*``, ``phy_rate``    ``tx_clk``  640 ps      60 ps          700 ps, min 0
``core_*`` inputs, outputs    core        (internal)  470 ps         470 ps, min 0
every pin in scan shift       scan        4000 ps     1000 ps        5000 ps, min 0
============================  ==========  ==========  =============  ==================

In scan shift the top gives the tester 4 ns on each side of the 10 ns period. The scan
pins sit on the top's south edge, and no chain head is more than about 300 um of
routing away, which repeaters cover in well under 1 ns, so the partition takes 5 ns
and keeps 10 - 5 - 0.3 = 4.7 ns inside.

The asynchronous pins (``rx_rst_n``, ``tx_rst_n``, ``core_rst_n`` and
``phy_rx_signal``) have no budget. Each is bounded to its synchronizers with a maximum
delay of one core period (941 ps), the shortest period of the domains that it
reaches. In mission mode the scan pins are bounded the same way, because the chip
holds ``scan_in`` and nothing samples ``scan_out`` there. At the top, ``cfg_rst_n``
reaches only the ``cfg_clk`` domain and is bounded to its period (10 ns).

Drivers and loads
-----------------

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, the mid-size
buffer that the port strip and the top's repeaters use. Wire in the kit's extraction
rules carries about 0.17 fF per um, and a ``BUFx4`` input is 0.5 fF.

=========  ======  ===================================================================
Level      Load    Reason
=========  ======  ===================================================================
partition  5 fF    about 25 um of the top's wire and the input of its next buffer
top        10 fF   about 55 um of wire to the first repeater outside the block
=========  ======  ===================================================================

Clock insertion and skew
------------------------

The core clock enters on the top's east edge and reaches four partitions through
channels of 6 um. The top's trunk reaches each partition's ``core_clk`` pin, and
balances the top's own flops and SRAMs to the partitions' sinks using the latency in
the partition's Liberty view. The lane clocks stay local. Each enters its own
partition straight from the west edge, so its insertion and skew belong almost
wholly to the partition.

============================  =========  ===========  ======  ====================
Clock                         Limit      Top          Margin  Partition
============================  =========  ===========  ======  ====================
``core_clk`` insertion        595 ps     300 ps       45 ps   250 ps
``core_clk`` skew             100 ps     50 ps                50 ps
lane clock insertion          350 ps     30 ps                320 ps
lane clock skew               80 ps      none                 80 ps
============================  =========  ===========  ======  ====================

The top's share of core clock skew covers the spread of the trunk's arrivals at the
four partition pins and the balance of its own sinks against the partitions'. A lane
clock has exactly one sink at the top (the partition's pin), so the top adds no skew
to it, only the strip buffer and its wire.

Clock arrival at the partition's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode every clock pin of a partition carries the scan clock, so paths between its
domains are timed for hold. There the offset between the top's trees matters. The
partition's shift constraints put a clock of its own on each clock pin, on the same edges
(``scan_clk``, ``scan_rx_clk`` and ``scan_tx_clk``), and give each a source latency equal
to the arrival that the top's trees give it. Each pin group's budget counts from the
registers of its own domain, as in functional mode, so that the offset between domains
pads no port. Scan data, resets and the signal detect count in from ``core_clk``, the
latest, and scan data counts out to ``tx_clk``, the earliest, because their chains and
synchronizers lie in every domain.

The top's clock tree report (``final_clocks.rpt`` of the top's flow, and the project's
clock check) gives each clock's arrival at the partition pins. The constraints take one
value for each clock at both corners: the slow corner's latest ``core_clk`` arrival and
its earliest lane clock arrival. That is the larger offset between the domains, which is
the side that hold repair must cover for the paths from a lane clock into ``core_clk``.
The paths the other way gain from the offset, and flat timing judges them with the real
arrivals. Each clock gets one value and not an early and late pair, because a pair
would also part the launch and capture edges of paths within one clock and pad every
scan chain.

==========================  ==============  ==========================================
Partition pin, shift mode   Source latency  Top's arrival, slow and fast corner
==========================  ==============  ==========================================
``core_clk``                93 ps           76.6 to 94.3 ps, 47.5 to 62.1 ps
``rx_clk``                  28 ps           29.1 ps, 16.1 ps
``tx_clk``                  28 ps           28.4 to 28.5 ps, 16.0 ps
==========================  ==============  ==========================================

The values were taken from the top routed on 323d56f, whose tree brought ``core_clk`` to
the four pins at 92.1 to 92.8 ps. The arrivals in the table are those of the closing
layouts (c7984c3), late with the 5% derate and sign-off's parasitics, from the project's
clock check (``checks.rst``). The largest offset there is 65.9 ps at the slow corner,
0.9 ps more than the constraints take, and flat timing passes shift-mode hold with
41.0 ps to spare at the slow corner and 11.6 ps at the fast one. A top that moves the
offset further must be judged again in flat timing, and the values here moved with it.

In functional mode the clocks are asynchronous, so their arrival enters no check of the
partition: every crossing ignores clock latency, and each clock's ports count from the
mean arrival at its own registers. The functional constraints therefore carry no
source latency, and neither do the partition's timing views, because the top's tree adds
its own.

Clock-domain crossings
----------------------

The clocks are asynchronous, and every path between two of them is bounded with
``set_max_delay -ignore_clock_latency`` and freed from hold. No clock groups are
declared, because they would remove the bound.

=====================================  ==================  ==========================
Crossing                               Bound               Example
=====================================  ==================  ==========================
Gray bus, launch to first stage        700 ps              write pointer into core
FIFO storage read across domains       reading period      entries read on core_clk
synchronized level                     destination period  block lock into core
held register field                    reading period      register write data
asynchronous pin to its synchronizer   941 ps              ``rx_rst_n``
register port reset                    10 ns               ``cfg_rst_n``
=====================================  ==================  ==========================

The Gray buses are the FIFO pointers and the lane state that the transmit side reads.
A Gray bus steps at most once in a cycle of its source clock, which is never
shorter than 941 ps. A bound of 700 ps lands each step before the next one leaves, and
the partition's floorplan puts the launch flops beside the first synchronizer stage,
so the real delay is far below it. The bits of one step must also reach their first
stages within 150 ps of each other. That is far below the shortest destination period,
so a sampling edge sees at most one bit in flight and reads the old code or the new
one. No SDC command holds this spread, so it is measured on each placed partition.

A FIFO entry and the pointer step that makes it visible are launched on the same
source edge. The step reaches the first synchronizer stage in under 700 ps and then
passes the second stage, and the reader captures the entry at the next edge after
that. The capture therefore comes more than two reading periods after the entry was
launched, and bounding the storage path to one reading period leaves more than a
period of margin.

A synchronized level changes far more slowly than either clock. A bound of one
destination period puts each change at the first stage before the next sampling edge
but one, so the two to three cycles of synchronizer latency that the specification
counts hold for every level.

Gen 2 halves the lane clocks, which doubles every lane period while every bound stays
absolute, so the Gen 3 constraints cover Gen 2.

When you add a synchronizer, name its first stage in its level's functional SDC under
the class of its crossing, and list its source in that level's sign-off
configuration. Otherwise the early sign-off run in CI reports the crossing as unbounded.

Static IR drop
--------------

The drop at a partition cell is the top's drop at the partition's supply pins plus
the partition's own, so the specification's 3% per rail is split between the levels:
1.0% inside the partition and 2.0% at the top. At the typical corner's 0.7 V these
are 7 mV and 14 mV. The top's analysis takes 2 mW for each SRAM, which its clock gates
on ``wclk`` and ``rclk`` keep within reach.

SLVT share
----------

At most 32% of all cells may be SLVT. The planned count is 4 x 20,000 + 18,000 =
98,000 cells, which allows 31,360. Each level is held to 32% of its own cells, so the
whole design holds as long as every level does, and neither level can spend another
level's share. Synthesis maps to RVT and LVT, and only timing repair may choose SLVT.
