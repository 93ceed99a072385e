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
       which a lane reset begins may or may not               may or may not be reported. An overflow      (passes) and
       be reported (overflow races its data-state             less than one core cycle before a receive    lane_events_overflow_edge, a listed
       mask)                                                  reset begins is lost too, because the        miss
                                                              synchronized receive reset clears the
                                                              overflow pulse first; open
E6     Each reset alone in mid-traffic, a retrain,  none      None: a lane reset or a retrain leaves the   bench lane_resets run (fails on
       and a read of ``ERROR_STATUS`` in the first            toggles as they are, and the core reset      1.0); the four lane_events unit
       cycle after each reset                                 clears toggle, pulse and register together   benches. An event in the first cycle
                                                                                                           after a lane reset is not reachable
                                                                                                           at the pins, since the lane
                                                                                                           retrains
=====  ===========================================  ========  ===========================================  ===================================
