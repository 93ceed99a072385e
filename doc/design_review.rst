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
