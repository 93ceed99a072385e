The 1.25 GHz speed grade: release 2.1 at 0.8 ns, the plan, and each change
===========================================================================

The 1.25 GHz grade, planned as release 3.0 and not released, is a faster grade of Brubru-LL: ``core_clk`` at 1.25 GHz (0.8 ns, 20 times the
62.5 MHz reference), in the pins, pin order and outlines of release 2.1 at both levels, on
the same power grid and SRAMs. Every other target of the requirements stays: the lane
clocks, ``cfg_clk`` and scan shift, the uncertainties and derates, the port budgets, the
clock tree and Gray-bus bounds, the SLVT share and the drop. The locked limits of the grade
are ``signoff/brubru_lane_1g25.limits.toml`` and ``signoff/brubru_ll_1g25.limits.toml``.

This record keeps the breakdown of release 2.1 at 0.8 ns, the plan that came out of it,
and each change with its result. Runs are named as in ``runs/runs.csv``.

Release 2.1 at 0.8 ns
---------------------

The locked bench on the 2.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/brubru_ll_1g25.toml --only design,bench`` on the 2.1 RTL
(``bench_2_1_800``) ran the twelve runs of the locked bench with ``core_clk`` at 0.8 ns.
Eleven failed, one passed (``gen2``):

* ten on the transmit latency bound of 19.2 ns (8 core and 8 lane cycles), the first word
  over it at 19.263 to 20.776 ns (``workload`` 19.276, ``latency`` 20.448, ``skew_fec``
  20.776 ns);
* ``fec,seed=6`` on the training time-out: with the far end frozen in SLOS2, lane 0 sent
  for 7,635.2 ns against a time-out of 6,553.6 ns (8,192 core cycles), where the bench
  allows 1,000 ns past it. At 0.941 ns the same run sends for 7,867.2 ns against
  7,708.7 ns.

The Gen 2 run passed, with receive latency 25.601 ns and transmit 22.235 ns. The transmit
miss is review case G1 (below): the residence at the FIFO's fill target is line time and
does not shrink with the core clock.

The routed 2.1 layouts at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1g25 TIMING_LAYOUT=build/metal grade-timing`` timed the routed 2.1 partition
and top, each alone with its own extraction, in both modes at both corners, with the
grade's constraints (``scripts/grade_timing.tcl``), and sorted every failing endpoint into
a class. Nothing failed in shift mode, at the fast corner or on hold. Setup at the slow
corner in the functional mode:

===========  ==========================  ========  =========  ==========  ======  =====  =====  =====================================
Level        Class                       Failing   WNS (ps)   TNS (ps)    Depth   xp     Wire   Limiter of the worst path
===========  ==========================  ========  =========  ==========  ======  =====  =====  =====================================
Partition    ``core_clk`` rx buffer      66        -35.1      -743.0      17      9      24.1   depth of the storage read multiplexer,
                                                                                                with two hold buffers (75 ps) on it
Partition    ``core_clk`` FEC encoder    10        -34.6      -166.8      7       3      5.3    weak gates: ``NOR2xp33`` and
                                                                                                ``XOR2xp5`` at 180 ps slew, two
                                                                                                ``FAx1`` adders
Partition    clock gate enables          7         -14.1      -26.8       14      12     4.9    the gate clocked 63 ps before the
                                                                                                launching flop, and weak gates
Partition    ``core_clk`` transmit FIFO  1         -0.5       -0.5        16      11     4.2    depth, weak gates
Top          ``core_clk`` decoders       246       -38.3      -3,151.1    22      8      6.3    depth (merge to decoder tag mask)
Top          ``core_clk`` deskew         22        -49.3      -416.8      20      10     5.0    depth from the register file's lane
                                                                                                setting to the deskew ready
Top          ``core_clk`` merge          41        -31.6      -402.7      20      13     2.1    depth, weak gates
Top          port buses (470 ps)         93        -34.0      -981.9      14      2      6.4    three hold buffers (93 ps) behind
                                                                                                the input buffer of ``port0_tx_valid``
Top          crossing bounds             8         -31.3      -121.3      17      10     6.2    the register request fields, bound
                                                                                                to one core period
Top          ``core_clk`` register file  6         -23.7      -66.0       19      8      4.2    depth from the deskew fill count
Top          clock gate enables          1         -6.1       -6.1        17      8      9.3    the SRAM read gate clocked 108 ps
                                                                                                before the launching flop
===========  ==========================  ========  =========  ==========  ======  =====  =====  =====================================

Depth counts the cells on the data path, xp the weakest gates of the kit among them, and
wire the delay on nets (ps). No SRAM path and no path to or from a partition's pins failed
at the top. The worst path of each class, with its clock tree, is in the class report that
the target writes (``paths.rpt``).

Flat, with every copy of the partition in its place (``make GRADE=1g25 BUILD=build/metal
check-flat-timing``), the functional mode failed at the slow corner by -49.3 ps, -8,894.5 ps
over 753 endpoints, worst from ``u_reg_file.port_single_lane[0]`` to
``g_port[0].g_side[1].u_deskew.rx_ready``; hold in both modes and every other check passed
(functional fast hold +13.0 ps, shift hold +34.6 and +13.5 ps).

The plan
~~~~~~~~

The misses are logic depth and the weakest gates on paths that synthesis built for
0.941 ns, plus hold buffers that sit on setup paths. None is a wire across a fence or a
channel (the worst class has 24 ps of wire), none is an SRAM's timing, and the clock skew
adds to two small classes only. The plan was therefore:

* synthesize both levels again for 0.8 ns, since synthesis sets the clock, and run 2.0's
  flow (the checkout's base flow with the full-height synchronizer fences) unchanged;
* change a setting only where the new implementation still misses, each with its reason:
  the weakest gates, the SLVT share, port-bus registers near their pins, clock gate
  placement, repair margins or placement density;
* judge each trial at placement and global route, and run the floorplan check on every
  trial placement.

Constraints for the grade
-------------------------

Each functional SDC takes the core period from one variable, ``core_period``, set from
``CORE_PERIOD`` (941 ps unless set; the flow exports 800 for ``GRADE=1g25``, the default,
and sign-off's modes give it as a variable). Every bound that followed the period derives
from it: the asynchronous inputs, ``scan_in`` and ``scan_out``, the receive buffer's
storage read, the synchronized levels into ``core_clk``, and at the top the register
handshake's request level and held request fields. The lane clocks, ``cfg_clk``, the scan
clock, the uncertainties, derates and port budgets are unchanged, and the Gen 2 clocking
stays covered, since the lane clocks keep their Gen 3 period.

``make grade-sdc-diff`` writes the constraints of both levels and both modes at
``GRADE=1g0625`` on 2.1's routed layouts (the build of ``make release-2.1``) and compares
them with 2.1's committed views: all four are equal but for the first line, which names
their source. Run at ``GRADE=1g25`` as a check of the comparison itself, the two functional
ones differ, in the period and in each of the 13 bounds above, and the shift ones stay equal.

The partition's shift SDC takes the clock arrivals at its pins from two variables,
``SCAN_CORE_ARRIVAL`` and ``SCAN_LANE_ARRIVAL``: 93 and 28 ps from the 2.0 top, and 89 and
28 ps from the grade's first top (``core_clk`` at the partitions' pins at 87.7 to 89.1 ps,
``rx_clk`` at 29.0 and ``tx_clk`` at 28.1 to 28.2 ps, slow corner, ``make check-clocks``).

Trial 1: 2.0's flow, synthesized for 0.8 ns
-------------------------------------------

Both levels were synthesized again for 800 ps and run through the checkout's base flow
unchanged, on the 2.1 RTL. Synthesis estimated the partition 12 ps short and the top 30 ps
short (the top on ``u_merge.rx_data`` to ``port0_rx_data``, a port-bus output); repair in
the flow closed both. The flow's own timing at the slow corner (setup) and the fast corner
(hold), in ps:

==========================  =================  =================  =================
Stage                       Partition setup    Top setup          Hold, both
==========================  =================  =================  =================
placement (ideal clocks)    +40.5              +63.3              -
clock tree                  +3.6               +3.1               +15.1, +15.0
global route                +32.1              +22.3              +15.1, +15.0
final                       +38.8              +26.4              +14.1, +13.1
==========================  =================  =================  =================

Global route had no overflow at either level. The floorplan check passed on the
partition's placement and on the top (channels 6.1, 5.9 and 5.9 um). Flat, with every copy
in place (``make check-flat-timing``), setup was +18.1 ps at the slow corner and hold
+13.1 ps at the fast one, in both modes, and shift hold +36.4 and +13.1 ps; ``core_clk``
reached 227.0 ps of insertion with 47.7 ps of skew, each lane clock 167.4 ps with 14.1 ps.
SLVT came to 1.8% of the partition's cells and 6.2% of the top's. No setting of the list in
the plan was needed: re-synthesis for the period took the weak gates off the failing paths.

A partial sign-off of each trial level ran every layout, logic and timing check.
The partition's (``lane_trial_1g25_1_signoff``) passed all but power and drop, which need
the workload to pass on the final netlist and failed on the transmit latency of the 2.1 RTL.
The top's (``top_trial_1g25_1_signoff``, 17 checks, frozen among them) passed all 17, with
setup +26.6 ps and hold +12.9 ps.

The early clock branch
~~~~~~~~~~~~~~~~~~~~~~

The top's hold buffers on ports are an open item of 2.0. On the trial, 1,840 of the top's
buffers are hold buffers: 505 sit behind the partitions' PHY transmit outputs
(``phy_tx_data``, ``phy_tx_idle``, ``phy_rate``), 71 on the port buses, 16 on ``phy_rx``
and 9 behind ``core_rx_data``; the rest lie between the top's own registers. The flow's
``PHY_CAPTURE_LEAD`` clocks the partition's PHY capture registers a number of buffers
above their leaf. At 2 buffers (trial ``exp_lead``), 32 capture registers moved, and:

=====================================  ==============  ==============
Figure                                 Trial 1         Early branch
=====================================  ==============  ==============
Top hold buffers behind ``phy_rx``     16              4
Top hold buffers, all                  1,840           2,154
Partition hold buffers                 347             392
Partition ``rx_clk`` skew (limit 80)   14.1 ps         74.1 ps
Partition setup, final                 +38.8 ps        +30.4 ps
Top setup, final                       +26.4 ps        +15.9 ps
=====================================  ==============  ==============

The branch takes the few buffers on ``phy_rx`` away, but spends 60 of the 80 ps of skew and
moves the partition's internal hold repair more than it saves. Most port hold buffers sit
on the transmit outputs in shift mode, which an early capture branch does not reach. The
grade keeps the branch off (``PHY_CAPTURE_LEAD = 0``).

The transmit latency at 0.8 ns
------------------------------

The physical design closes at 0.8 ns, but the function does not: the locked bench's
transmit latency bound of 8 core and 8 lane cycles is 19.2 ns at 0.8 ns, and the 2.1 RTL
takes up to 20.776 ns. The transmit path is 4 core cycles, the residence at the FIFO's
fill target, and 2 lane cycles. The residence is line time, so it does not shrink with the
core clock, and the Gen 3 target of 6 entries alone takes about 13 ns.

The specification's round trip was recounted register by register (Fill target, in the
specification): 1.4 ns of Gray-bus delay, 9 core cycles and 3 ``tx_clk`` cycles sum to
14.67 ns at 0.941 ns (it had stated 16.7 ns), and the second entry of a Gen 3 pair, whose
pointer step is published one ``tx_clk`` cycle after the first, adds a cycle: 16.27 ns at
0.941 ns and 15.0 ns at 0.8 ns. Five entries at Gen 3 leave 1.0 ns of margin at 0.8 ns and
are 0.27 ns short at 0.941 ns, so no single target serves both grades.

Three attempts were made, each on the RTL and judged with the locked bench at 0.8 ns
(its twelve runs) and at 0.941 ns:

=====================================  ===================  =================================================
Attempt                                Transmit latency     Result
=====================================  ===================  =================================================
Gen 3 target of 5 entries at the       17.283 ns            5 of 12 runs fail: a lane's FIFO runs dry in FEC
grade, by a define in its design                            block 0 (retrain, fec, lane_resets, stall,
files                                                       registers). Every lead of one lane over its
                                                            partner of 3.7 ns or more ran dry
Target 6, with the write side seeing   18.883 ns            10 of 11 runs pass; lane_resets fails, with an
the read pointer two core cycles                            underrun in ``ERROR_STATUS`` after a receive
later (a target between 5 and 6)                            reset
Per-lane entry queues in the           19.926 to 22.105 ns  no FIFO runs dry, at leads of 5.5 to 5.9 ns, but
striping, so that each lane takes its  at 0.8 ns            the later lane's words wait in its queue for the
entries on its own credit                                   whole lead: 5 runs fail on latency at 0.8 ns, and
                                                            at 0.941 ns with 2.1's target of 6 the retrain run
                                                            fails (20.655 ns), which 2.1 passes
=====================================  ===================  =================================================

All three meet the same limit, review case E16. Each gearbox starts its 33-cycle pattern
when its lane leaves IDLE, and each lane starts reading at its own first request once its
FIFO holds the start level, so the two lanes of a port read the same pair up to one read
interval (about 6.6 ns at Gen 3) apart. The striping hands both lanes their entries in the
same cycle, so the leading lane loses that lead from its margin, and a stripe that hands
each lane its own entries instead moves the lead into the later lane's latency. With five
entries the margin is 1.0 ns; a lead of more than about 1.8 ns runs a lane dry, and the
bench's runs give leads of up to 7 ns. The grade needs the two lanes of a port to read in
step, within about 1.5 ns: a change to both levels' RTL (a common start of the gearbox
pattern, or a realignment at the first SKIP ordered set), which was not made here.

Best period reached
~~~~~~~~~~~~~~~~~~~

The locked bench was run on this checkout's RTL (2.1's) at core periods from 0.941 ns
down to 0.8 ns, all twelve runs each (``head`` sweep):

==========  ============  ==============================================================
Period      Runs passed   First failure
==========  ============  ==============================================================
0.941 ns    12            -
0.935 ns    12            -
0.93 ns     11            lanes: transmit latency 20.248 ns against 20.240 ns
0.92 ns     10            stall: FEC syndrome in block 0 (a FIFO ran dry); lanes: 20.263
                          against 20.160 ns
0.90 ns     2             ten runs on transmit latency, 20.005 to 20.233 ns against 20.0
0.88 to     1             eleven runs on transmit latency
0.80 ns
==========  ============  ==============================================================

So the design's function reaches 0.935 ns (1.07 GHz), limited by the transmit latency
bound against the residence at the fill target, and by the lane lead of E16 below 0.93 ns.
Its layouts close at 0.8 ns at both levels (below).

The training time-out
~~~~~~~~~~~~~~~~~~~~~

The same bench at 0.8 ns also failed its fec run on the training time-out (review case
E14). The RTL times each training state on its own, so with the far end frozen in SLOS2
lane 0 sends for its whole lock search in SLOS1 (1,012.0 ns at 0.8 ns in that run, 77 bit
offsets at about 13.3 ns each; 90.3 ns at 0.941 ns), then SLOS2 and a full time-out in TS1
(8,193 cycles). The bench allows 1,000 ns past the time-out, counted from the first sent
word. In 40 seeds of the fec run, 18 failed at 0.8 ns and 20 at 0.941 ns: 2.1 passes its
own seed by chance. A time-out counted from the entry into SLOS1 over the whole of
training, with an exit 16 cycles past it for the synchronizer into ``tx_clk``, passed the
fec run at both periods and all 80 seeds, and left the other eleven runs at 0.941 ns equal
to 2.1's. It was not kept, because it changes 2.1's function and this checkout keeps
2.1's RTL, so that ``make signoff`` still signs off release 2.1 (E14 stays open).

The grade's layouts
-------------------

The grade is built from this checkout's RTL (2.1's) with ``make GRADE=1g25 flow``: trial 1's
flow, with the partition's shift arrivals taken from trial 1's top (89 and 28 ps) and the
early branch off. The flow's report at the end, in ps:

===============================  ==============  ==============
Figure                           Partition       Top
===============================  ==============  ==============
setup, slow corner               +49.0           +8.8
hold, fast corner                +14.3           +13.1
shift hold, fast corner          +12.3           +13.1
hold buffers (own figure; 700)   346 (2.1: 317)  2,398 (2.1: 1,689)
SLVT share (limit 32%)           1.7%            7.6%
leakage, typical corner          7.7 uW (2.1:    539.7 uW (2.1:
                                 8.3 uW)         538.3 uW)
===============================  ==============  ==============

Leakage is OpenROAD's report at the typical corner on each final database, read the same way
for 2.1's layouts. The floorplan check passed on the partition's placement (``fences/rx_sync``
at 74.5 um against the middle ``core_clk`` flop at 77.7 um, ``fences/tx_sync`` at 23.5 against
54.2 um) and on the top (channels of 6.1, 5.9 and 5.9 um).

The own checks at the grade (``make GRADE=1g25 checks``) pass but for the latency check, which
fails on the same transmit latency as the testbench (20.448 ns against 19.2 ns on the latency
run, on the RTL and on both netlists):

======================  ===============================================================
Check                   Result at 0.8 ns
======================  ===============================================================
flat timing             PASS: functional setup +8.6 ps (slow), hold +36.8 (slow) and
                        +13.1 ps (fast); shift hold +28.4 (slow) and +13.1 ps (fast)
clocks                  PASS: ``core_clk`` 255.6 ps of insertion and 69.7 ps of skew,
                        each lane clock at most 167.1 and 12.7 ps (slow corner)
Gray buses              PASS: 5 in the partition and 20 in its copies within 700 ps and
                        150 ps, 40 other crossings within their bounds
SLVT share              PASS: 1.7% and 7.6%
scan shift              PASS: 72 chains
four-state              PASS
spares                  PASS
latency                 FAIL: transmit latency 20.448 ns against 19.2 ns
======================  ===============================================================

The final top's clock tree reaches the partitions' ``core_clk`` pins at 93.5 to 97.9 ps at
the slow corner, up to 9 ps later than trial 1's top, from which the partition's shift
constraints took 89 ps; the lane clocks arrive at 29.3 and 28.3 ps. Flat shift hold passes
with it at both corners, so no further round was run.

The latency check's period comes from the grade: ``make check-latency-grade-case`` runs it on
2.1's netlists at both grades and passes only when 0.8 ns fails on transmit latency (20.448 ns)
and 0.941 ns passes (19.952 ns against 20.328 ns); it did.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/brubru_lane_1g25.toml -j 6 --record`` (``lane_grade_1g25``, 885 s)
ended in SIGNOFF FAIL. Every layout, logic and timing check passed: placement, size,
structure, frozen (2.1's ports, pins, pin order and outline), equivalence, rtl, crossings,
grid, routing, DRC, LVS, parasitics, corners, slack (setup +54.3 ps, hold +12.4 ps),
clocks, electrical, SDC, constrained and exceptions, and both planted faults were caught.
What failed is the function at 0.8 ns and what depends on it: the bench (6 of 17 items;
11 runs on transmit latency), gatesim, and coverage, mutants, power and drop, which need
the workload run to pass, with the power goal that they would measure; and the rebuilt
views, since no view of the grade is committed. Cell area is 2,635.7 um2 (goal 2,877;
2.1: 2,615.4).

``signoff run signoff/brubru_ll_1g25.toml -j 6 --record`` (``top_grade_1g25``, 2,235 s, run
beside the partition's) ended the same way: 22 checks passed, among them frozen, DRC, LVS,
macros, grid, slack (setup +18.5 ps, hold +10.4 ps), clocks and electrical, and six of the
seven planted faults were caught. The seventh, ``port_bits_swapped``, must turn a passing
latency check into a failing one, and that check already fails at 0.8 ns. The levels check
found no partition report, since the two runs overlapped; the partition's run does not pass
in any case. The goals on power, drop and the bench's figures have nothing to measure.
Cell area is 4,413.8 um2 (goal 4,803; 2.1: 4,366.8). Power is not measured at either level,
so the power goals of the grade (3.926 and 41.45 mW) stay unjudged.

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), and the items that
failed stand in ``signoff/pending`` with their cause, as the grade's open items.

Worst paths of each class at the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1g25 TIMING_SLACK=60 grade-timing`` sorted every endpoint with less than 60 ps
of setup slack at the slow corner, functional mode, into its class. Nothing fails; the
closest are:

===========  ==========================  =========  =========  ======  ====  =====================================
Level        Class                       Endpoints  WNS (ps)   Depth   xp    Limiter
===========  ==========================  =========  =========  ======  ====  =====================================
Top          port buses (470 ps)         248        +8.6       7       3     a hold delay cell (62 ps) behind the
                                                                             input buffer of ``port0_tx_valid``
Top          ``core_clk`` register file  1          +16.4      16      8     depth
Top          crossing bounds             16         +17.4      18      7     the register request fields, bound
                                                                             to one core period
Top          ``core_clk`` merge          2          +49.0      12      4     depth, 7.7 ps of wire
Top          ``core_clk`` deskew         1          +52.0      17      5     depth
Top          ``core_clk`` decoders       1          +54.8      17      8     depth
Partition    ``core_clk`` FEC encoder    2          +49.0      11      9     weak gates
Partition    ``core_clk`` rx buffer      2          +54.4      21      10    depth of the storage read
===========  ==========================  =========  =========  ======  ====  =====================================

The worst of them, ``port0_tx_valid`` to the striping's lane entry register, takes its
470 ps outside the block and 228 ps inside, 62 ps of it in a hold delay cell that the fast
corner's hold repair put there::

                      470.0  723.7 v input external delay
     1    1.3   16.5    2.7  726.3 v port0_tx_valid (in)
     3    6.5   14.9   20.9  747.2 v input17802/Y (BUFx6f_ASAP7_75t_SL)
     1    1.2   30.0   62.4  809.6 v hold22285/Y (HB2xp67_ASAP7_75t_R)
    34   21.7   38.1   40.7  850.3 v _27814_/Y (AND2x6_ASAP7_75t_SL)
     3    2.3   47.0   31.6  881.8 ^ _27897_/Y (NAND2xp5_ASAP7_75t_SL)
     1    0.7   35.0   32.0  913.8 v _27898_/Y (OAI22xp33_ASAP7_75t_R)
     1    0.7   11.5   37.6  951.5 v hold27220/Y (BUFx2_ASAP7_75t_R)
                11.5    0.0  951.5 v g_port[0].u_stripe.lower_data[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             960.1   data required time
                               8.6   slack (MET)

Whole runs with the open items listed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With those rows in place, both levels ran whole again on 71b377a (same layout inputs),
without ``--record``, the partition first so that the top's levels check could read it:

* ``lane_grade_1g25_open`` (``-j 5``, from 22:15 UTC, about 15 minutes): SIGNOFF OPEN, 23 checks passed,
  record 16 of 16 (every figure within 2% of the recorded run), and open exactly on the
  listed items: bench, coverage, mutants, gatesim, power, ir, rebuilt and the power goal.
* ``top_grade_1g25_open`` (``-j 7``, from 22:31 UTC, 2,206 s): SIGNOFF OPEN, 23 checks
  passed, record 16 of 16, and open exactly on the listed items: bench, coverage, mutants,
  gatesim, power, ir, rebuilt, levels (the partition's report says OPEN), the goals on
  power, drop and the bench's figures, and the ``port_bits_swapped`` fault.

Other runs of this record
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make releases`` in a clean clone of e0c89c4 with an empty build folder (``THREADS=4``,
  from 21:51 UTC, 2,195 s): releases 1.0 (477 s), 1.1 (537 s), 1.2 (525 s), 2.0 (382 s) and
  2.1 (142 s) rebuilt from their own commits, each equal to its list in ``releases/`` and to
  its commit's views.
* Release 2.1 from this checkout: ``make GRADE=1g0625 metal-handoff`` rebuilt 2.1's layouts
  with routed DEFs equal to 2.1's release list; its views differ from the committed ones only
  in the first line, which names the new inputs digest, and were restamped. Sign-off of the
  2.1 configurations then passed lock, rebuilt, frozen and equivalence of the partition and
  rebuilt of the top (``--only``). ``make signoff``, which signs off 2.1 whole, was not run on
  this commit.
* ``make unit`` at both periods on this RTL: 32 passed and 1 listed miss at 941 ps, 31
  passed and 2 listed misses at 800 ps (about 15 minutes each, side by side).
* ``.ci/run`` in a clean clone of d0a3485 with an empty home folder, from 22:31 UTC, 1,027 s:
  passed.

On revision 2.2's RTL
---------------------

Revision 2.2 puts the two transmit lanes of a bonded port in step (review case E25), which
takes away the lead that ran a lane dry with 5 entries at Gen 3 (E16). The locked bench was
swept at 0.8 ns on 2.2's RTL with the grade's design file and a Gen 3 fill target of 5
entries (``tests/bench_sweep.py --design designs/brubru_ll_1g25.json --period-ps 800``, on
a copy of ``rtl/`` with the target changed; fec and gen2 over 40 seeds, the others over 20,
four at a time, 190 s):

===========  =====  =======  ===================================================
Run          Seeds  Failing  First failure
===========  =====  =======  ===================================================
lane_resets  20     20       a corrupt received word, or ``ERROR_STATUS`` with
                             the wrong event bits after a receive reset
other 11     260    0
===========  =====  =======  ===================================================

Every run that measures the transmit latency meets the grade's bound of 19.2 ns with 5
entries, and every seed of the fec and gen2 runs passes. The lane_resets run fails at every
seed: its starve spells stop the partner lane's ``tx_clk``, which moves the two lanes of a
port out of step by 1.6 to 4.8 ns a spell (E35), and 5 entries leave 1.8 ns of margin at
0.8 ns. The same run with 5 entries fails 8 of 20 seeds at 0.85 ns, 11 at 0.9 ns and 17 at
0.941 ns, where 5 entries leave no margin at all. With 2.2's 6 entries, every run passes
its first five seeds at 0.935 ns, and at 0.92 ns the lanes run misses its transmit bound
(20.259 ns against 20.16 ns), as on 2.1's RTL.

So the grade's function is still not met on 2.2's RTL: 6 entries give a best period of
0.935 ns, limited by the transmit latency (the residence at the fill target, E15), and
5 entries meet the latency at 0.8 ns but fail the locked bench's lane_resets run on the
lanes' lead after a stopped lane clock. The grade's pending rows say so. Its layouts were
not built again on 2.2's RTL, and it is not signed off or released.
