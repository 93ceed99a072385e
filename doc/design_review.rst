Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and
pin counts, budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Each finding below comes with its failing case. A second reading of
the plan added the cases S1 to S6. The specification was fixed where a finding held, and
no requirement was eased.

=====  ===========================================  ========  ===========================================  ===================================
Case   Failing case                                 Severity  Fix, or reason for none                      Covered by
=====  ===========================================  ========  ===========================================  ===================================
R1     A SKIP added at the FIFO read delays         high      SKIPs are written by the FIFO's write side   bench latency run, transmit bound
       entries already accepted by one 132-bit                at FEC block boundaries, on both lanes at    asserted on every word across
       symbol, so a word takes about 26.5 ns                  the same block number, with                  several SKIPs
       against 20.33 ns                                       ``core_tx_ready`` low for their slots
R2     Counted stage by stage, transmit latency     high      Entries are accepted only when they enter    bench latency run at Gen 3 and
       is 21.56 ns at Gen 3 and about 36 ns at                the FIFO without waiting, credits, a fill    Gen 2; workload run shows no
       Gen 2, and a one-entry fill target runs                target from the worst pointer round trip,    underrun
       the FIFO dry inside an FEC block                       two stages after the FIFO read
R3     A 48-state Gray pointer (depth 24) wraps     high      Depth even, pointers in a cyclic unit-       unit test of both FIFOs at depths
       from 111000 to 000000, three bits at once              distance code of 2 x depth states            8, 16 and 24
R4     One decode result per lane: at 100 ns of     high      A queue of three decode results per lane,    deskew model; bench run with
       skew block k is corrected with block k+1's             indexed by block number                      errors in consecutive blocks at
       error location                                                                                      120 ns of skew
R5     A reset of one lane domain jumps its Gray    high      FIFOs are emptied on both sides whenever     bench reset run, each reset alone
       pointer and the other side reads a false               the lane leaves the data state, and a        in mid-traffic; stopped
       occupancy; a stopped ``rx_clk`` freezes                stopped receive clock counts as loss of      ``rx_clk`` run
       block lock at 1                                        block lock
R6     Receive ready low for 9 or more cycles at    medium    The top drops ``core_rx_ready`` when its     bench runs with ready low for 13
       120 ns of skew overwrites unread entries,              SRAM is full; a longer stall drops the       and 200 cycles at 120 ns of skew
       which are sent with the wrong correction               lost block whole, counts it and sets
                                                              sticky status
R7     A five-state command cycle can't be Gray     medium    An eight-code Gray cycle with two quiet      lane initialization model;
       coded, so one step changes two bits                    codes on the way back to IDLE                retrain run
R8     Ungated SRAM clock pins draw about 5.7 mW    medium    A clock gate on each SRAM clock pin,         sign-off power and drop at the top
       each, against 2 mW allowed
R9     Rows in the PHY buffer strip are about 3     low       Tap cells placed by script in every row of   early sign-off on the placed top,
       um long and get no taps from the placer                the strip                                    floorplan check
R10    One scan bit per partition can't carry the   low       14 scan chains per partition, each with its  scan shift simulation through
       chains that the 400-flop rule needs                    own ``scan_in`` and ``scan_out`` bit         every chain
R11    Port budgets read as counted from the ideal  none      None: port budgets count from the mean       sign-off timing in ``func``
       clock edge                                             clock arrival at the port registers
R12    Cell ceilings read as relaxing the           none      None: the ceilings are twice the estimates,  first synthesis record
       estimates                                              and ``FIFO_DEPTH`` brings the partition
                                                              nearest its estimate
S1     One bit error in a SKIP_END seed             high      The descrambler runs on once in step and     bench channel-fault run with seed
       descrambles every entry to the next SKIP               reloads only after two SKIP_ENDs in a row    errors
       wrongly, and about 15% of those blocks                 disagree with it
       pass FEC
S2     One port word, then valid low: the second    high      Each entry is typed on its own, and empty    bench partly-filled-symbol run
       entry of the symbol has no payload, and                slots carry idle control entries, which the
       filler reaches the host as data                        receiver drops
S3     After an overflow at 120 ns of skew the      high      The elastic buffer writes a marker at each   bench ready-low run for 200 cycles
       earlier lane loses two blocks and the                  SKIP ordered set; after a loss the port      at 120 ns of skew
       port merges block k+1 with block k                     restarts both lanes at the next block
                                                              after a marker
S4     A 550 ps partition sink latency and 470 ps   none      None: the port budget counts from the mean   sign-off timing after the clock
       of output delay leave no time in a 941 ps              arrival at the port registers (R11)          tree
       period
S5     An asynchronously asserted reset reaches     medium    ``reset_sync`` synchronizes the assertion    static timing of the synchronized
       synchronous-reset flops inside their setup             as well as the release                       reset; bench reset run
       window
S6     In single-lane operation a lost block        medium    In single-lane operation E23 carries no      bench single-lane run
       shifts every later port word by four bytes             payload, so each block starts on a word
                                                              boundary
=====  ===========================================  ========  ===========================================  ===================================

Event toggles in release 1.1
----------------------------

The rule that resets each event toggle only by the core reset synchronized into its
domain was reviewed on its own, from the requirements, the specification and the patch
alone. The resets were worked through it case by case: each reset alone in mid-traffic,
a retrain, a reset that ends in the cycle in which an event toggles, and a register read
in the first cycle after each reset.

=====  ===========================================  ========  ===========================================  ===================================
Case   Failing case                                 Severity  Fix, or reason for none                      Covered by
=====  ===========================================  ========  ===========================================  ===================================
E1     The patch connects ``rx_core_reset_n`` and   none      None: both nets exist in 1.0, the core       sign-off structure (no undriven
       ``tx_core_reset_n`` without declaring them,            reset synchronized into each lane clock by   net) and equivalence of the ECO
       so the toggles could read an undriven reset            ``reset_sync``, which already resets the     layout with the patched RTL
                                                              lane sides
E2     A lane clock stops in the two or three       low       None in the RTL: the lane clocks must run    unit bench lane_events_clock_stop
       cycles in which the core reset reaches its             through a core reset, as the specification   (stops after 0 to 4 edges: one
       synchronizer and runs again after it ends:             now says. If the clock stops for the whole   false event of each kind at 1 or
       the late clear raises one false event                  reset, the core side's last value follows    2 edges, none otherwise)
                                                              the toggle and no event is raised
E3     The core reset's minimum of 16 cycles read   low       The reset table gives 51.2 ns, 16 cycles of  bench lane_resets run, core reset
       as core cycles (15 ns) lets the cleared                the slowest lane clock, with the lane        of all lanes after odd and even
       toggle reach the core side after it is                 clocks running                               counts
       released at Gen 2
E4     The module benches tie the new toggle        low       The lane benches drive each reset alone,     the four lane_events unit benches;
       reset to the lane reset, so they cannot                and the top-level bench checks every event   bench lane_resets run
       show the rule                                          bit across each reset
E5     An event in the two or three lane cycles in  low       None: the specification says such an event   unit benches lane_events_reset_edge
       which a lane reset begins may or may not               may or may not be reported. An overflow      and lane_events_overflow_edge (fails
       be reported (overflow races its data-state             less than one core cycle before a receive    on 2.0, passes on 2.1)
       mask)                                                  reset begins was lost too, because the
                                                              synchronized receive reset cleared the
                                                              overflow pulse first. Fixed in 2.1, where
                                                              only the core reset clears the pulse (E7
                                                              to E13)
E6     Each reset alone in mid-traffic, a retrain,  none      None: a lane reset or a retrain leaves the   bench lane_resets run (fails on
       and a read of ``ERROR_STATUS`` in the first            toggles as they are, and the core reset      1.0); the four lane_events unit
       cycle after each reset                                 clears toggle, pulse and register together   benches. An event in the first cycle
                                                                                                           after a lane reset is not reachable
                                                                                                           at the pins, since the lane
                                                                                                           retrains
=====  ===========================================  ========  ===========================================  ===================================

Overflow pulse in release 2.1
-----------------------------

Release 2.1 clears the elastic buffer's overflow pulse register with the core reset alone,
and reports a change of the synchronized toggle in the data state and in the cycle after
it, taken from the status register's copy of the state. The change was worked through
case by case, from the specification and the RTL change: the resets, a retrain and both
line rates, through the buffer's synchronizers, with the levels that end the data state
and the toggle's synchronizer taken at their latest. Below, E is the core edge that ends
the data state.

=====  ===========================================  ========  ===========================================  ===================================
Case   Failing case                                 Severity  Fix, or reason for none                      Covered by
=====  ===========================================  ========  ===========================================  ===================================
E7     A receive reset in mid-traffic with the      none      None: the toggle is kept, the write side     unit bench
       buffer full after one or two overflows. The            discards until its reset, and the mask       lane_events_overflow_receive_reset
       receive reset no longer clears the pulse,              closes one cycle after the data state. Each  (passes on 2.0 and 2.1); bench
       so an overflow could be reported twice, or             overflow is reported once, no pulse follows  lane_resets run
       a false one at the reset                               the reset, and traffic and a fresh overflow
                                                              come back after retraining
E8     A retrain (or a transmit reset, which takes  none      None: that change reaches the pulse          unit bench
       the same path) clears the read pointer one             register at E+7 at the earliest, and the     lane_events_overflow_retrain, also
       cycle after the data state ends. If the                mask closes after E+1. The bench holds the   with a full buffer at the retrain
       write side's levels arrive later than the              three levels that end the data state two     (passes on 2.0 and 2.1, fails on a
       pointer and its count is a buffer ahead of             lane cycles late and makes the false full    mask kept to E+8 or E+12); bench
       zero, it sees a false full buffer and flips            buffer, whose change arrives at E+8 at Gen   retrain run
       the toggle, which the longer mask could                3 and E+15 at Gen 2
       report
E9     A core reset at the same edge as a receive   none      None: the core reset alone clears the        unit bench
       reset, with the toggle set and the buffer              pulse, the status and the copy of the        lane_events_overflow_core_reset
       full, or with an overflow on its way. The              state, and the toggle's clear arrives while  (passes on 2.0 and 2.1); bench
       toggle's clear could be reported, or the               they are held. An overflow on its way is     lane_resets run
       pulse outlive the reset                                reported before the reset takes hold at the
                                                              core side, or not at all
E10    At Gen 2 a lane cycle is 3.4 core cycles,    none      None: an overflow that flips the toggle      unit benches
       so an overflow one lane cycle before a                 before the receive reset is sampled reaches  lane_events_overflow_edge and
       receive reset might reach the pulse                    the pulse register by E at either rate,      lane_events_overflow_edge_gen2 (both
       register after the mask closes                         because the reset crosses its own            fail on 2.0); bench gen2 run
                                                              synchronizer first
E11    The core side's toggle synchronizer          none      None: the copy of the state keeps the mask   unit bench
       resolves a cycle late for an overflow taken            open for exactly that cycle                  lane_events_overflow_edge_late_sync
       at the same core edge as the receive reset,                                                         (fails on 2.0); bench lane_resets
       so its change arrives at E+1                                                                        run
E12    At a retrain, an overflow in the last core   low       None in 2.1, open. 2.1 narrows the window    unit bench
       cycle of the data state, or at the write               by one core cycle. A mask kept to E+3 would  lane_events_overflow_retrain_edge:
       side's two edges after it, reaches the                 cover it and still close four cycles before  every overflow more than a core
       pulse register after the mask closes and is            the change in E8, but needs the data state   cycle before the end is reported,
       lost. With the toggle synchronizer a cycle             two and three cycles late, which no 2.0      and 3 in the last cycle and 6 after
       late, one in the cycle before is lost too              register holds. The specification now        it are lost (fails on 2.0, which
                                                              states this window                           loses 3 of the 10 earlier ones);
                                                                                                           bench retrain run
E13    A read of ``ERROR_STATUS`` in the first      none      None: an overflow before a reset is          unit benches
       cycle after a receive reset or a core reset            reported by E+1, long before a reset of at   lane_events_overflow_receive_reset
       ends, now that the pulse outlives the start            least 16 lane cycles ends. The pulse is low  and lane_events_overflow_core_reset
       of a receive reset                                     in the first cycle after each reset, and     check the pulse in that cycle; bench
                                                              the core reset clears pulse and register     lane_resets run reads the register
                                                              together                                     in it
=====  ===========================================  ========  ===========================================  ===================================

1.25 GHz speed grade
--------------------

The 1.25 GHz grade runs ``core_clk`` at 0.8 ns and keeps the lane clocks. Its cases were
worked through at both grades and both line rates, with the runs that cover each. The grade
is not met: E15 and E16 stay open, and this checkout keeps 2.1's RTL.

=====  ===========================================  ========  ===========================================  ===================================
Case   Failing case                                 Severity  Fix, or reason for none                      Covered by
=====  ===========================================  ========  ===========================================  ===================================
E14    The training time-out counts each training   medium    None in this RTL, open. A time-out counted   bench fec run at 0.8 ns (fails) and
       state on its own, so a lane with a silent              over the whole of training, from the entry   0.941 ns (passes with seed 6); a
       or frozen far end sends for its whole lock             into SLOS1, with a 16-cycle exit margin for  40-seed sweep of the fec run at
       search in SLOS1, which runs on line time,              the synchronizer into tx_clk, passed the     each period
       and then for a full time-out in a later                fec run at both periods and all 80 seeds
       state. The locked testbench's fec run wants            (runs record of the 1.25 GHz grade). It
       lane 0 to stop within 1,000 ns past the                changes 2.1's function, and this checkout
       time-out, counted from its first word: at              keeps 2.1's RTL so that make signoff still
       0.8 ns lane 0 sent 1,081.6 ns over, and in             signs off release 2.1
       40 seeds of that run 18 fail at 0.8 ns and
       20 at 0.941 ns
E15    At 0.8 ns the 6-entry Gen 3 fill target      high      None in this RTL, open. The round trip is    bench at 0.8 ns: 11 of 12 runs fail
       gives transmit latencies of up to 20.8 ns,             now counted register by register in the      on transmit latency, 19.263 to
       over the grade's bound of 8 core and 8 lane            specification. Five entries at Gen 3 would   20.776 ns; unit bench
       cycles (19.2 ns), because the residence at             meet the bound at 0.8 ns (17.3 ns) with 1.0  lane_tx_fifo_round_trip at 0.8 ns
       the target is line time. The specification             ns of margin, but E16 takes that margin;     (listed miss, 20.814 ns) and 0.941
       also gave the round trip as 16.7 ns, while             the grade is not met                         ns (passes, 20.254 ns)
       its own terms sum to 14.7 ns at 0.941 ns,
       and the second entry of a Gen 3 pair,
       published one tx_clk cycle later, needs
       16.3 ns
E16    The targets take the partner lane's credit   high      None, open. With 5 entries at 0.8 ns every   unit bench lane_tx_fifo_skip_stall
       at most one core cycle late, but the two               lead of 3.7 ns or more ran dry, and 5 of     at 0.8 and 0.941 ns (listed miss at
       lanes of a bonded port can read the same               the 12 testbench runs failed. Per-lane       both: lane 0 runs dry in some of
       pair up to one read interval apart: each               entry queues in the striping kept every      its start phases); bench gen2 run
       gearbox starts its pattern when its lane               lane fed but moved the lead into the later   with seeds 6 and 30 at 0.941 ns
       leaves IDLE, and each lane starts reading              lane's latency (19.9 to 22.1 ns). A fix
       at its own first request after its FIFO                needs the two lanes of a port to read in
       holds the start level. The earlier lane's              step, within about 1.5 ns. With 2.1's RTL
       entries then wait for the partner's credits            at 0.941 ns the gen2 run fails with seeds 6
       and it can run dry in block 0                          and 30, at leads of 5.7 ns
E17    The top-level testbench stalls port 0's      medium    None in the RTL. The testbench stays as it   unit bench brubru_ll_receive_stall
       receive bus over a whole SKIP interval                 is, and a unit testbench stalls for longer   at 0.8 and 0.941 ns (2.2 intervals;
       (case M3) for 1,500 core cycles, 1,411.5 ns            than a whole interval at both grades         passes); unit bench
       at 0.941 ns. At 0.8 ns that is 1,200 ns,                                                            lane_tx_fifo_skip_stall stalls the
       shorter than the Gen 3 interval of 1,287                                                            transmit bus for 1.25 intervals
       ns, so the stall no longer spans a whole
       interval at the grade
E18    With 5 entries at Gen 3 the start level is   none      Analysed for the 5-entry trial only, which   bench at 0.8 ns with 5 entries (no
       odd, and the last slot of the first SKIP               this RTL does not take: the write side       run failed on the SKIP ordered set)
       ordered set is written only after the first            fills that slot from the first read pointer
       read                                                   step, two read intervals before the
                                                              SKIP_END pair is read
E19    The targets of Gen 3 and Gen 2 differ. The   none      None: the lane takes a new rate only in      bench gen2 run at 0.8 and 0.941 ns,
       write side takes its target from the core-             IDLE, and the FIFO is emptied and held       in which each lane moves from Gen 3
       side rate and the read side its start level            outside the data state, so both sides use    to Gen 2
       from the rate synchronized into tx_clk, so             the same rate's target long before the
       a retrain that changes the rate could run              first entry
       the FIFO against the other rate's target
       for a few cycles
E20    The partition's shift constraints carry the  high      Each arrival is a variable of the shift      flat timing (make GRADE=1g25
       clock arrivals that the top gives its pins,            SDC, set per grade from the grade's top      check-flat-timing): shift hold at
       93 ps on core_clk and 28 ps on the lane                clock report: 89 and 28 ps at 1.25 GHz. The  both corners, figures in the
       clocks from the 2.0 top; a new top tree                partition's hold is repaired again with      grade's runs record
       moves them, and shift hold across the                  them
       partition's edge had about +12 ps flat
E21    2.0's half-height synchronizer fences fail   medium    The base flow fences each half's             floorplan check on every trial
       the floorplan check of CI with the 2.1 RTL             synchronizers over the whole half height     placement of the grade (make
                                                              (6f2f268), and the grade keeps them          GRADE=1g25 check-slvt, which runs
                                                                                                           it on the top, and
                                                                                                           scripts/check_floorplan.py on the
                                                                                                           partition); CI's floorplan check
E22    A grade that misses its target cannot be     high      The grade's misses stand in signoff/pending  signoff run of both grade
       released with --release, which allows                  with their cause, the limits stay as         configurations (SIGNOFF OPEN or
       nothing open                                           locked, make signoff stays release 2.1's,    FAIL, as listed in the runs record)
                                                              no 3.0 is made, and no committed hand-off
                                                              view is the grade's
E23    An early branch of the lane clock for the    low       Tried at two buffers ahead of the leaf:      trial exp_lead (runs record); clock
       PHY capture registers spends lane clock                skew rose from 14.1 to 74.1 ps and the       check of both levels
       skew, which must stay within 80 ps in the              top's hold buffers from 1,840 to 2,154, so
       partition                                              the branch stays off (PHY_CAPTURE_LEAD = 0)
E24    The drop analysis of the top takes each      low       None: the locked limits give 2 mW per SRAM   top signoff ir check of the grade
       SRAM's power from the limits (2 mW), not               at both grades, and the grade's top takes
       from a simulation, at either grade                     it from them
=====  ===========================================  ========  ===========================================  ===================================

Revision 2.2
------------

Revision 2.2 fixes E12, E14 and E16 of release 2.1 at 1.0625 GHz, in 2.1's top pins,
pin order and outline. Its plan was reviewed before the RTL, and the cases below are the
review's findings, the points met while building it, and what the seed sweeps of the
top-level testbench left. Each row names the test or run that covers it.

=====  ===========================================  ========  ===========================================  ===================================
Case   Failing case                                 Severity  Fix, or reason for none                      Covered by
=====  ===========================================  ========  ===========================================  ===================================
E25    A common event at DATA cannot line the       high      Both lanes of a bonded port leave IDLE on    unit benches lane_pair_common_start
       gearboxes up: each pattern runs without a              one core_ctl_start_go from the top, on a     and lane_pair_common_start_gen2 (49
       break from its own IDLE exit, and moving               quiet line, and make their first read at     start phases each, worst lead 1.56
       one lane's block boundary breaks the far               one block count, the lower lane's count      and 3.16 ns; fail on 2.1); bench
       end's block lock. A first read keyed to the            plus 12, given to both on                    gen2 and channel runs, 40 and 20
       event still leaves a lead of one read                  core_ctl_start_count (Common start in the    seeds (2.1 fails 3 and 1)
       interval when the two synchronized starts              specification)
       straddle a request
E26    A Gen 2 target of 4 adds 6.4 or 9.6 ns to    high      The targets stay 6 and 3 entries, as         specification's margin table; the
       every Gen 2 word and breaks the Gen 2 bound            parameters of the transmit FIFO. The lead    unit benches of E25; make
       of 33.128 ns, and a lead of two tx_clk                 bound is one tx_clk period plus the state    check-gray-buses (start arrival
       cycles counted the synchronizer twice                  code's arrival skew between the partitions,  skew, with the planted fault
                                                              held under 100 ps (1.7 ns at Gen 3, 3.3 ns   start_skew)
                                                              at Gen 2, margins 5.5 and 3.9 ns)
E27    Holding the overflow mask open after the     high      The read side clears its pointers only once  unit benches
       data state lets the write side's last                  the core side sees the write side's level    lane_events_overflow_retrain and
       data-state edges see the cleared read                  (its data state, fed back through a          lane_events_overflow_retrain_edge,
       pointer as a full buffer, a false overflow             synchronizer) low, and the mask stays open   each at Gen 3 and Gen 2 (fail on
       at a plain retrain (E8)                                until then and one cycle more                2.1)
E28    The lead stays bounded only while both       low       The integration notes state it, as the       hand-off notes; E35 shows a case
       tx_clk of a port run at one frequency                  PHY's one transmit PLL gives                 outside it
E29    A coupled retrain must not reach a port in   medium    The top raises core_ctl_retrain on the       lane initialization model (three
       single-lane operation, and a spare lane                other lane only for a port with both lanes   new checks and two cover points,
       that times out must not drop its partner's             in use, as a one-cycle request that a lane   each check seen to fail on a bad
       link                                                   on its way to IDLE ignores. RETRAINSn        model); unit benches
                                                              counts each lane's own retrains, coupled     lane_pair_retrain,
                                                              ones included (interface)                    lane_pair_retrain_gen2 and
                                                                                                           lane_pair_single_lane
E30    The lane initialization model must take the  low       Changed and run first: 122,807 states, no    make model-lane_init
       common start and the coupled retrain before            error, about 30 s
       the RTL
E31    A time-out that ends at DATA does not stop   low       The specification says what happens: the     unit bench lane_init_timeout (far
       a lane whose far end freezes in TS2                    lane enters DATA and stays there until       end frozen in each training state)
                                                              software, the enable or the line ends it
E32    The common start needs five new partition    low       The pins stand on free M6 tracks of the      partition sign-off, frozen check
       pins, which a frozen table of 2.1's pins               east edge. The partition's frozen table
       rejects                                                keeps 2.1's pins, as exceptions the five
                                                              new ones, and its outline. Pin order is not
                                                              kept, since 13 neighbours change
E33    Keying the port's link up to the first read  high      The striping fills the FIFOs with idle       locked bench, all twelve runs;
       deadlocks: the striping fills the FIFOs                entries from the data state on, as in 2.1,   latency and workload runs, 20 seeds
       only once the link is up. Without it, the              and the top raises portP_link_up and         each
       first port words wait up to 12 blocks for              portP_tx_ready only once each lane in use
       the first read, over the transmit bound                has raised core_sts_tx_started
       (found in the first bench run of the RTL)
E34    The start count crosses into tx_clk as a     medium    It holds from the cycle in which the lane    unit bench lane_init_fsm (the count
       level that changes before the data state               takes core_ctl_data_go, and the transmit     holds in DATA); lane_tx_fifo (first
                                                              side compares it only once its FIFO holds    read at the start count)
                                                              entries written in the data state, at least
                                                              eight core cycles later
E35    The locked bench's starve spells stop the    medium    None in the RTL, open as a weakness: the     bench sweep: lane_resets seed 14
       partner lane's tx_clk, so the lanes of a               spells break the specification's             failed on the RTL before the power
       port lose step by 1.6 to 4.8 ns a round,               one-frequency premise. A lead guard in the   change and passes on the final RTL
       and after three rounds on one lane the lead            striping (an idle read on a lane whose       by its start phases, not by a fix;
       passes the 5.5 ns margin; the leading lane             credit waits too long for its partner's)     with 5 entries at Gen 3 (the grade)
       then runs dry again after the bench's                  was sketched, not built; it needs a new      lane_resets fails at every period
       damage window                                          crossing and cannot work at Gen 2
E36    In the locked bench's lane_resets run, a     low       None, open as a weakness: the                bench sweep: lane_resets seed 7
       port stall must overflow both lanes, but               specification's restart allows it, and no    failed on the RTL before the power
       the first lane's overflow restarts the                 overflow happens to report                   change and passes on the final RTL
       port, which drains the partner lane's                                                               by its timing; release 2.1 fails it
       buffer just before its overflow
E37    The shift mode timed every top port against  medium    Each clock port gets its own scan clock,     make hold-breakdown on 2.1's top
       one mean arrival of the scan clock, set by             each interface is timed against its own      (833 buffers for shift) and on
       the core_clk registers, about 70 ps after              registers' mean, and the register            2.2's
       the lane and cfg_clk registers that launch             handshake's hold is cut in shift as in
       the PHY and register port outputs; hold                mission mode, with its proof beside it
       repair padded those outputs
E38    The training time-out counted each training  medium    The time-out counts from the entry into      unit benches lane_init_timeout,
       state on its own, so a lane whose far end              SLOS1 until DATA, with an exit 16 cycles     lane_init_timeout_gen2 and
       is silent or stops sent for its whole lock             after it for the transmit synchronizer       lane_init_timeout_normal (fail on
       search and then a whole time-out in a later                                                         2.1); bench fec run, 40 seeds (2.1
       state (E14)                                                                                         fails 20)
E39    The merged top GDS held each kit cell        low       The merge reads each cell GDS after a        make check-gds-cells (fails on
       twice, once from the top's merge and once              geometry compare and keeps the first         2.1's GDS)
       inside the partition's GDS                             drawing of a cell
E40    A payload word equal to the marker's data    high      An FEC entry whose tag arrives as 2'b00 is   unit benches
       whose data tag arrives as 2'b00 (one line              stored with 2'b11, which leaves FEC the      lane_rx_elastic_buffer_marker_like,
       error) reads as the whole marker entry, so             same single-byte error; only markers hold    brubru_ll_marker_word and _gen2
       the port loses the rest of its SKIP                    2'b00, and the read side takes a marker by   (fail on 2.2)
       interval (705 words) and counts it                     its tag
       uncorrectable
E41    Recognition of SKIP and SKIP_END acted on    high      SKIP and SKIP_END are recognized only where  unit benches
       every entry inside an FEC block: payload or            a SKIP ordered set is due, after every 16th  lane_descrambler_skip_end_payload,
       an idle entry whose line image meets the               FEC block, while framing is in step; every   _skip_payload and _idle_skip_end,
       byte rule ends the block (423 words lost, a            other entry belongs to its block             both rates (fail on 2.2)
       false seed mismatch), about every 6 s at
       full load, or shifts framing by one entry
       and delivers words never sent
E42    A SKIP ordered set corrupted past            high      An entry that is no set where one is due     unit benches
       recognition: the replaced entry advances               marks framing lost; only then does a         lane_descrambler_skip_replaced and
       the LFSR, and at the next SKIP_END the two-            control entry that is a set end a block      _skip_end_replaced,
       in-a-row rule keeps the wrong keystream for            early, and the SKIP_END at which framing     brubru_ll_skip_replaced and
       one more interval, whose miscorrected                  returns reloads the LFSR. The top already    _skip_end_replaced, both rates
       blocks (about 15%) deliver words never sent            drops the interval that lacks its marker     (fail on 2.2)
E43    Two ports facing each other with one         high      The common start's lead grows from 12 to 31  unit benches brubru_ll_pair_start
       receiving lane up to 120 ns longer: the                blocks, so the first SKIP ordered set        and _gen2, 14 skews to 120 ns, from
       early lane's first SKIP_END arrives before             leaves at least 192.6 ns                     reset and after a retrain (fail 4
       its data state, so the lanes start one                 after DATA; the specification states that    and 6 of 28 trials on 2.2)
       interval apart, the late lane overflows and            payload starts at the first set after DATA
       the first interval (505 words or more) is              and what a partner must send
       lost
E44    A receive clock that stops before the        medium    SLOS1 takes block lock only once lock has    unit bench
       receive side's reset reaches it leaves the             been seen low since the retrain or core      brubru_ll_pair_clock_stop (fails on
       old block lock; SLOS1 takes it, SLOS2                  reset began                                  2.2)
       retrains on the stopped clock, and the lane
       cycles through IDLE (16 retrains in 4 us)
E45    A receive reset alone at Gen 2 cleared the   medium    The read side takes the core reset alone;    unit benches lane_events_overflow_r
       elastic buffer's read pointer at once; with            at a receive reset, as at a retrain, it      eceive_reset_late_gen2 (fails on
       the data state late at the write side                  clears once the write side is seen out of    2.2) and _late at Gen 3
       within its bound, the write side saw a full            the data state
       buffer and set ERROR_STATUS (7 to 24 false
       pulses in 10,000 resets)
E46    Found by reasoning: the transmit FIFO's      low       Open up to 2.4. From 2.5 the read side       not covered: no bench moves the two
       write side empties in QUIET_B, 4 core                  reads only while its state code reads DATA   synchronizer inputs apart
       cycles (3.76 ns) after DATA ends, which                (E48), so the emptied write pointer would
       leaves 0.56 ns over one Gen 2 tx_clk period            have to arrive 3.76 ns ahead of the state
       for the path skew between the state code               code, against the Gray paths' bound of 700
       and the write pointer; a core reset clears             ps
       both at once. Past that, the transmit side
       may read one stale unit in the cycle after
       its state code leaves DATA
E47    A receive clock that stops in DATA and runs  medium    The receive side reports each rx_clk edge    unit benches
       again only after the lane has entered SLOS1            at which it is held in reset, and in SLOS1   brubru_ll_pair_clock_return, _gen2,
       was never reset, since receive_enable,                 receive_enable rises only once that report,  _lane and _lane_gen2 (16 points,
       which carries its reset on rx_clk, rose                read from the fourth cycle of a state after  all fail on 2.3) and lane_init_fsm
       again at SLOS1 entry; with the line's block            the retrain, shows it in reset; SLOS1        (fails on 2.3)
       alignment kept the old lock stood, SLOS1               counts lock only once seen low after the
       never took it, and the lane waited for the             report. A clock that returns too late for
       training time-out and retrained twice (link            training to end within the training
       back 9.6 us after the clock)                           time-out still retrains once more
E48    A receive or transmit reset of one lane of   medium    The read side reads only while its state     unit benches
       a bonded port in traffic at Gen 2 set the              code reads DATA, and the top sets a lane's   brubru_ll_pair_lane_reset_gen2 (256
       transmit underrun bit of a lane of the port            underrun bit only while the port's link_up,  resets, 12 fail on 2.4) and
       (0x0080 after tx_rst_n2, about 3 in 300                which the striping follows, is high. A FIFO  brubru_ll_pair_lane_reset (passes
       runs of six resets): the striping stops at             that the dropped credits leave dry in its    on 2.4), lane_tx_fifo_exit and
       link down and drops the credits it has not             last data-state cycles runs dry only after   _gen2 (fail on 2.4),
       filled, the lanes leave DATA below their               link_up fell, and its event arrives at       brubru_ll_underrun_link_down and
       fill target, and the read side served one              least three core cycles later                _gen2 (fail on 2.4),
       request in the first cycle whose state code                                                         brubru_ll_underrun and _gen2
       read QUIET_A, found the FIFO dry and
       counted an underrun
=====  ===========================================  ========  ===========================================  ===================================

