Top hold buffers, release 2.1 against revision 2.2
==================================================

Release 2.1's top (the database of release 2.0's top, which 2.1 keeps) has 1,689 hold
buffers, and 1,379 of them stand on port paths. ``make hold-breakdown`` gives each buffer to
the check (mode and corner) whose worst hold path through it has the least slack once every
hold buffer on that path is taken out, and names the ends of that path. A buffer whose path
keeps the flow's 15 ps repair margin without its hold buffers in every check counts as
needed by none alone. The tables come from ``scripts/hold_breakdown.py`` on the routed
databases with their extracted parasitics.

Release 2.1
-----------

========  ======  ========================  =======================  =======
Mode      Corner  Start                     End                      Buffers
========  ======  ========================  =======================  =======
shift     fast    partition pin (tx_clk*)   phy_tx_* port            544
shift     fast    register (cfg_clk)        register (core_clk)      147
shift     fast    register (cfg_clk)        reg_* port               117
shift     both    scan_in port or resets    register (core_clk)      25
func      fast    phy_rx_* port             partition pin (rx_clk*)  264
func      fast    register (core_clk)       register (core_clk)      248
func      both    port*_ port               register (core_clk)      254
func      fast    other                                              2
none                                                                 88
all                                                                  1,689
========  ======  ========================  =======================  =======

Shift mode needed 833 buffers. Its constraints timed every top port against one scan
clock on all clock ports, so each port budget counted from the mean arrival of all the
scan clock's registers, which the core_clk registers set (123.5 ps at the fast corner). The
PHY transmit outputs leave on the lane clocks, and the register port's outputs on cfg_clk
(mean 50 ps), both about 70 ps earlier, so hold repair padded those outputs by the
difference. The 147 paths from cfg_clk to core_clk registers are the register handshake,
whose hold the functional constraints already cut; in shift they were timed only because
the two domains shared one clock.

The fix
-------

The shift constraints of the top (``constraints/brubru_ll.shift.sdc``) now give each clock
port a scan clock of its own, on the same edges, so that paths between them are still timed
as within one clock, and time each interface against the mean arrival of its own
registers: the PHY ports against their lane's clock, the port buses and the scan, reset
and signal detect ports against core_clk's, and the register port against cfg_clk's. The
budgets stay those of the limits (a minimum of 0 and a maximum of 4.0 ns). The register
handshake's hold is cut in shift as in mission mode, only to registers, with the reason
beside it: every register on those paths is a scan flop, which loads its scan input while
scan_en is held at 1, and no chain crosses between the two domains. Sign-off's sdc and
constrained checks pass with them on 2.1's layouts (29 and 19 items).

Timed again from 2.0's placed top with the partition views of 2.0, the clock tree and
global routing stages repaired hold with 922 buffers in place of 1,689 (722 in place of 977
after the tree). Setup at global routing fell from 95.8 to 87.4 ps.

Revision 2.2
------------

Revision 2.2's top, built with 2.0's flow and these constraints (``make flow`` on the
revision's RTL; the commit is named in the README), has 1,402 hold buffers:

========  ======  ========================  =======================  =======
Mode      Corner  Start                     End                      Buffers
========  ======  ========================  =======================  =======
shift     both    scan_in port or resets    register (core_clk)      37
shift     fast    register (cfg_clk)        register (core_clk)      8
func      fast    register (core_clk)       register (core_clk)      417
func      both    port*_ port               register (core_clk)      455
func      fast    phy_rx_* port             partition pin (rx_clk*)  264
func      fast    register (core_clk)       SRAM (core_clk)          74
func      fast    reg_* port                register (cfg_clk)       6
none                                                                 141
all                                                                  1,402
========  ======  ========================  =======================  =======

Shift mode needs 45 buffers, against 833. The functional buffers grew from 768 to 1,216.
They are not a fault of the constraints. The port bus inputs are timed from the mean
arrival of the core_clk registers with a minimum of 0, and their capture registers in the
striping lie later than that mean in this build's tree; the paths between core_clk registers
come from the tree's spread and the 25 ps of hold uncertainty and repair margin; and the
PHY receive inputs count from the lane clock's edge at the top pin, because the registers
that capture them lie inside the partition, which the locked budget of 0 to 0.64 ns fixes.
Each varies with the placement and the tree from build to build (248 paths between
core_clk registers in 2.1, 417 here).

The goal at the top is 2.1's 1,689, held by ``make check-hold-buffers``: 1,402 pass. The
partition has 354 against the flow's own bound of 700 (2.1: 317).

What was not done: no hold margin or useful-skew change was tried on the functional
buffers, and the trial from 2.0's placement did not run through detailed routing.
