Mutants, both levels
====================

Sign-off draws 30 mutants of the whole design and 20 of its control logic at each level.
The top's run on b62083c caught 25 of the 30 against a bar of 26 (85%), with survivors 3,
7, 8, 19 and 25. The bench was then extended, the design left as it was, and each level
was run with ``signoff run ... --only design,bench,mutants -j 4`` on the RTL of 6f1a9bb and
later (the new aligner rule).

=========  =======================  ==============  =================
Level      Bench                    All (bar 85%)   Control (bar 70%)
=========  =======================  ==============  =================
Top        b62083c                  25 of 30        17 of 20
Top        078166d                  26 of 30        17 of 20
Partition  b62083c (third run)      27 of 30        17 of 20
Partition  078166d                  28 of 30        18 of 20
=========  =======================  ==============  =================

The draws are the same in every run (the default seed). Mutant 1 of the top, a constant
in the decoder's reset branch, was proved equivalent and is not counted.

New tests
---------

* Top mutant 3 skips the QUIET_A hold of lane 0. The lanes run now takes the far end's
  signal away on all four lanes, once in the data state and once held in TS1, and checks
  that leaving the data state gives at least 8 more core cycles of electrical idle, less
  one core and one lane cycle of synchronizer spread. The RTL gave 6.4 to 9.6 ns more, the
  mutant about 1 ns (26b08c7, 2905958).
* Partition mutant 8, a stuck seed-disagreement flag, is caught by two corrupted
  SKIP_END seeds in a row in the channel run, which must drop 17 to 32 blocks and lose
  nothing once two good seeds have reloaded the descrambler (1ce4ac5, 078166d).
* Partition mutant 98, the transmit underrun flag, is caught by the registers run, which
  slows ``core_clk`` to 2.0 ns at Gen 2 six times so that the transmit FIFOs run dry, and
  checks the underrun bits, the line, and that the bits clear once the FIFOs refill. The
  2.0 ns period is outside the clocking table: at the specified clocks the top fills every
  empty slot with idle entries, so no legal input starves a transmit FIFO.

Survivors that no legal input shows
-----------------------------------

Each was traced through the RTL. No bench input was found that shows it at the pins.

======  ==================================  ================================================
Top     Change                              Why no pin shows it
======  ==================================  ================================================
7       ``port_stripe.sv:77``, upper-lane   It only changes the lower lane's credit count
        select stuck at 0 in the lower      while port 0 runs single-lane on its upper lane.
        lane's spend                        The lower lane then never enters the data state,
                                            its count stays zero and the port ignores it. A
                                            rewrite of the port control while the link is up
                                            has no defined meaning, and a retrain clears it.
8       ``lane_descrambler.sv:104``, entry  A block then ends only at the next SKIP ordered
        index bit 4 stuck at 0              set. At every entry where the true count would
                                            end a block, the entry is handled the same way
                                            (a SKIP or SKIP_END starts the set, anything else
                                            is written), so entries, markers and seeds match.
19      ``reset_sync.sv:14``, lane 2's      ``rx_rst_n2`` also reaches the core side, which
        receive reset synchronizer stuck    retrains the lane and holds the receive search
        released                            and the elastic buffer empty until the next data
                                            state. Only words in flight at the reset differ,
                                            and the interface promises nothing for those.
25      ``fec_decoder.sv:259``, reset       The flush includes ``!link_up``, which the same
        term of the queue's flush stuck     core reset clears one cycle later, and the merge
        at 0                                that reads the queue is in reset in that cycle.
======  ==================================  ================================================

The control draw's survivors at the top (99, 105, 107) and the partition's (6, 14, 107,
109) are below both bars. The partition's were traced in its third run
(``lane_signoff.rst``): the reset value of the lane enable, the core reset's share of the
receive reset, whose flops the receive enable clears too, and two redundant terms.

Weaknesses found on the way
---------------------------

* A retrain after an odd number of seed mismatches sets a lane's seed-mismatch event bit
  with no disagreement. A scratch channel run read ``ERROR_STATUS`` 0x8000 after lane 3's
  retrain, which had seen one bad seed earlier. The receive side's mismatch toggle is
  cleared by the receive reset, and the core side flags any change of it. The transmit
  underrun toggle has the same pattern on a transmit or core reset, seen in the RTL only.
  No bench check holds either, because it would fail every sign-off run. The RTL is
  unchanged, and the README lists both.
* The far-end model relaxes its block checks inside the starvation spells only.
