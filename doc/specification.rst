Brubru-LL specification
=======================

Brubru-LL is the logical layer of a two-port USB4 host controller. It connects four PHY
lanes, running at Gen 3 (20 Gbit/s, 32-bit words at 625 MHz) or Gen 2 (10 Gbit/s, 32-bit
words at 312.5 MHz), to the transport layer. Port 0 bonds lanes 0 and 1, and port 1 bonds
lanes 2 and 3. Each port moves payload to and from the transport layer on a 64-bit
valid/ready bus clocked by ``core_clk`` (1.0625 GHz). A faster grade, with ``core_clk`` at
1.25 GHz, is specified alongside (see Clocking); this RTL does not meet its transmit latency
bound yet (review cases E15 and E16).

The block is built as one hardened lane partition, ``brubru_lane``, placed four times
(``u_lane0`` to ``u_lane3``, lane 0 north), and a top level, ``brubru_ll``, that holds the
deskew buffers, the FEC decoders, the port logic and the register file. The ports and
registers are listed in the Brubru-LL interface document. This document defines
the line format, the units and their pipeline, clocking, resets, the floorplan and the
budgets.

Line format
-----------

Entries
~~~~~~~

Both levels move data in 66-bit entries. An entry is 64 data bits and a 2-bit tag.

=========  =======  ====================================================================
Tag        Name     Meaning
=========  =======  ====================================================================
``2'b01``  data     the 64 bits are payload, or FEC parity in entry 23
``2'b10``  control  the 64 bits are an ordered set or an idle entry
``2'b00``  marker   inside the lane only, the elastic buffer's SKIP marker
``2'b11``  none     never sent; received through a line error, and stored in the elastic
                    buffer for an FEC entry whose tag arrives as ``2'b00``
=========  =======  ====================================================================

Data byte *k* of an entry is ``data[8k+7:8k]``. Bit 0 of an entry goes first on the line.

Blocks
~~~~~~

At Gen 3 a block is 132 bits, a 4-bit header and two entries. At Gen 2 a block is 66
bits, a 2-bit header and one entry. Counting line bits from 0 in time order:

======  ========================  ===================================
Rate    Bits                      Field
======  ========================  ===================================
Gen 3   0, 1                      tag of entry 0 (bit 0 is ``tag[0]``)
Gen 3   2, 3                      tag of entry 1
Gen 3   4 to 67                   data of entry 0 (bit 4 is ``data[0]``)
Gen 3   68 to 131                 data of entry 1
Gen 2   0, 1                      tag of the entry
Gen 2   2 to 65                   data of the entry
======  ========================  ===================================

Each entry is typed on its own, so a Gen 3 block may hold one data and one control entry.
A header is valid when every 2-bit tag in it is ``01`` or ``10``. Inverting the line
polarity keeps a valid header valid, so polarity is found from the SYNC ordered set.

PHY words
~~~~~~~~~

``phy_rx_data[0]`` is the earliest bit of a received word, and ``phy_tx_data[0]`` the
earliest bit of a transmitted word. A received word counts only while ``phy_rx_valid`` is
high. The transmitter sends one word in every ``tx_clk`` cycle, and ``phy_tx_idle`` high
asks the PHY for electrical idle, when the word is ignored. A Gen 3 block boundary moves by
4 bits a word and repeats every 33 words; a Gen 2 boundary moves by 2 bits and repeats
every 33 words as well.

Ordered sets
~~~~~~~~~~~~

Ordered sets are control entries that are never scrambled. At Gen 3 an ordered set block
carries the same 64 bits in both entries. Every byte of the entry holds the set's code,
except where the table says otherwise.

==========  ======  ===========================================================
Set         Code    Other bytes
==========  ======  ===========================================================
SYNC        0xE1    none
SLOS1       0x4B    none
SLOS2       0x2D    none
TS1         0x1E    byte 1 is ``{7'b0, lane}``, the sender's lane within its port
TS2         0x3C    byte 1 is ``{7'b0, lane}``
SKIP        0x99    none
SKIP_END    0x78    bytes 2 to 4 are the seed, ``{1'b0, seed[22:0]}``, byte 2 lowest
==========  ======  ===========================================================

A receiver recognizes a set by byte counts, so that one bit error doesn't hide it. An
entry is a SYNC, SLOS1, SLOS2, TS1, TS2 or SKIP when at least 6 of its bytes that hold the
code (bytes 0 and 2 to 7 for TS1 and TS2, all 8 otherwise) equal that code. It is a
SKIP_END when at least 4 of bytes 0, 1, 5, 6 and 7 equal 0x78. Tags are not used to
recognize a set. Once framing has started, the receive side looks for SKIP and SKIP_END
only where a SKIP ordered set is due (see Framing and the elastic buffer), since scrambled
entries are random and meet the SKIP_END rule about once in 10^9.

Idle entries
~~~~~~~~~~~~

An idle entry is a control entry inside an FEC block whose 64 data bits are zero before
scrambling (apart from parity in entry 23). A transmitter fills every slot that has no
payload with an idle entry, and a receiver drops every control entry that it finds inside
an FEC block. A port word is therefore never held back to complete a symbol.

Scrambling
~~~~~~~~~~

The data bits of every entry of an FEC block are scrambled. Tags, ordered sets and
training blocks are not. The scrambler is a 23-bit Fibonacci LFSR with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. With state ``s[22:0]``, one step outputs
``s[22]`` and shifts in ``s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]`` at ``s[0]``. Data bit
*i* of a scrambled entry is XORed with the output of step *i*, so each scrambled entry
advances the LFSR by 64 steps. Entries that are not scrambled don't advance it.

The transmitter starts the LFSR at ``23'h7FFFFF`` when it enters the data state, and each
SKIP_END carries the state that will scramble the next entry. The descrambler loads the
seed of the first SKIP_END after it is enabled and is then in step. At Gen 3 the seed is
taken from the first entry of the SKIP_END block. In step, it runs on
and compares each SKIP_END's seed with its own state. In step, it reloads only when two
SKIP_ENDs in a row disagree with it, so one bit error in a seed costs nothing. Once
framing has been lost, it reloads at the SKIP_END at which framing returns, so it is in
step again from there. Each disagreement raises
``core_sts_seed_mismatch`` for one cycle.

FEC blocks
~~~~~~~~~~

An FEC block is 24 entries, E0 to E23, which is twelve 132-bit symbols at Gen 3 or 24
blocks at Gen 2. Its 198 code bytes are the 192 data bytes and six tag bytes. Tag byte *t*
(0 to 5) holds the tags of entries 4t to 4t+3, with the tag of entry 4t+m in bits
2m+1:2m.

Two interleaved codewords protect the block. Codeword *c* (0 or 1) holds the data bytes
*k* with *k* mod 2 = *c*, in order of entry and then byte (96 bytes), followed by the tag
bytes *t* with *t* mod 2 = *c* in order (3 bytes). Byte *n* of the codeword (0 to 98) is the
coefficient of x^(98-n). Each codeword is RS(99,97) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02, so a valid codeword has C(1) = 0 and
C(alpha) = 0.

The parity bytes are bytes 4 to 7 of E23. Byte 4 and byte 6 are codeword 0's bytes 94 and
95, and byte 5 and byte 7 are codeword 1's. The transmitter sends E23 with those bytes zero
to its encoder, which fills them. Entry 23 has 4 payload bytes, so a lane carries 188
payload bytes in a block.

The decoder computes S0 = C(1) and S1 = C(alpha) for each codeword. Both zero means no
error. Both nonzero, with log_alpha(S1/S0) = L at most 98, means one byte error of value S0
at byte 98 - L, which is corrected. Any other case makes the codeword uncorrectable, and
the block is then dropped whole.

SKIP ordered sets and the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SKIP ordered set is one or more SKIP blocks followed by one SKIP_END block. A transmitter
sends two SKIP blocks. A retimer on the link may add or remove SKIP blocks, but keeps at
least one. SKIP ordered sets stand only between FEC blocks: one before block 0, and then
one after every 16th block, on both lanes of a port at the same block number. In a port's
capacity, the SKIP ordered sets take 3 blocks in every 16 FEC blocks, which is 6 entries
in 390 at Gen 3 and 3 entries in 387 at Gen 2.

Striping across a port
~~~~~~~~~~~~~~~~~~~~~~

A bonded port sends both lanes' FEC blocks in step: block *k* of lane A and block *k* of
lane B together, where lane A is the port's lower-numbered lane on the sending side. The
slots of a block pair are taken in the order (A, E0), (B, E0), (A, E1), (B, E1) and so on.
Port words fill the slots in that order, each slot holding one word or an idle entry. The
two E23 slots together carry one port word, bytes 0 to 3 in lane A's E23 and bytes 4 to 7
in lane B's, or they are both idle. A bonded block pair therefore carries at most 47 port
words.

In single-lane operation a port uses one lane, and its E23 never carries payload, so
every block starts on a port word boundary and a lost block shifts nothing. It carries at
most 23 port words.

The receiver takes the slots in the same order. It learns the sender's lane numbers from
the TS1 and TS2 ordered sets, and swaps its two lanes when the partner's lane 0 arrives on
its upper lane (lane reversal).

Lane initialization
-------------------

Each lane partition runs its own initialization state machine on ``core_clk``, because the
recovered receive clock can stop when the lane has no signal. The state is sent to the
transmit side as a 3-bit Gray-coded level, on a cycle in which each step changes one bit.

=======  ========  ===========================================================
Code     State     Transmitter sends
=======  ========  ===========================================================
``000``  IDLE      electrical idle
``001``  SLOS1     SYNC then three SLOS1 blocks, repeated
``011``  SLOS2     SYNC then three SLOS2 blocks, repeated
``010``  TS1       SYNC then three TS1 blocks, repeated
``110``  TS2       SYNC then three TS2 blocks, repeated
``111``  DATA      SKIP ordered sets and FEC blocks from the transmit FIFO
``101``  QUIET_A   electrical idle, on the way from DATA to IDLE
``100``  QUIET_B   electrical idle, on the way to IDLE
=======  ========  ===========================================================

Normal training:

#. IDLE holds electrical idle for the warm-reset time, then waits for ``core_ctl_enable``,
   for the partner to have been seen quiet (``phy_rx_signal`` low) since the retrain began
   or since the core reset, and for both of the lane's domains to be out of reset. Waiting
   for the partner's signal instead would deadlock two partners that both start in IDLE.
   After a core reset the link can therefore take as long as the partner's training
   time-out to return. The lane then raises ``core_sts_start_ready`` and enters SLOS1 in
   the first cycle in which ``core_ctl_start_go`` is high as well. The top raises
   ``core_ctl_start_go`` on both lanes of a bonded port in the same cycle, once both lanes
   have raised ``core_sts_start_ready``, and on a lane of a port in single-lane operation
   on that lane's own ``core_sts_start_ready``. The receive side is held in reset from the
   start of a retrain until the lane is in SLOS1 and the receive side has been seen in
   reset since the retrain or the core reset began. The receive side reports, at each
   ``rx_clk`` edge, whether it was held in reset at that edge, and the lane reads the
   report only from the fourth core cycle after the retrain on. A receive side whose last
   edge was held in reset keeps its reset state until its next edge. Its reset is
   synchronized on ``rx_clk``, so it reaches a receive side only while its clock runs.
   With a running clock the report arrives during the warm-reset time, and the receive
   side leaves reset as the lane enters SLOS1. A receive side whose clock is stopped
   across the retrain stays in reset in SLOS1, while the lane sends SLOS1 and its training
   time-out runs, until its clock runs again. It is then reset within a few ``rx_clk``
   cycles and the lane trains on it as on any other, so its old lock and set counts are
   never used.
#. SLOS1 enters SLOS2 once the receiver has block lock, counted only after lock has been
   seen low since that report, since the report and the lock cross into ``core_clk``
   through separate synchronizer bits.
#. SLOS2 enters TS1 once the receiver has seen 8 blocks of SLOS2, TS1 or TS2 since lock.
#. TS1 enters TS2 once the receiver has seen 8 TS1 or TS2 blocks.
#. TS2 raises ``core_sts_train_done`` once the receiver has seen 8 TS2 blocks and the
   lane has sent TS2 for at least the TS2 hold time since then. It enters DATA in the
   first cycle in which ``core_ctl_data_go`` is high as well. The top raises
   ``core_ctl_data_go`` on both lanes of a bonded port in the same cycle, once both
   lanes have raised ``core_sts_train_done``. The lane keeps sending TS2 in DATA until
   its first FIFO read (see Common start).

Retraining returns to IDLE along the code cycle, through codes that send electrical
idle or the set of an earlier state, never a later one: SLOS1 and TS1 step straight to
IDLE, SLOS2 goes through SLOS1, TS2 through QUIET_B, and DATA through QUIET_A and QUIET_B.
Each code is held for at least 4 cycles. A lane retrains, and raises ``core_sts_retrain``
for one cycle, on any of these:

* from SLOS2 on, loss of block lock, ``phy_rx_signal`` low, or the receive clock
  stopped (no activity for 64 core cycles),
* ``core_ctl_retrain`` high, or ``core_ctl_enable`` low,
* training lasting longer than the training time-out, counted from the entry into SLOS1,
* a reset of the lane's receive or transmit domain.

The top raises ``core_ctl_retrain`` on the other lane of a bonded port in the cycle after
either lane raises ``core_sts_retrain``, in any state, so that both lanes pass through
IDLE and leave it together again (coupled retrain). A retrain that the other lane then
starts raises its own ``core_sts_retrain`` and counts in its own ``RETRAINSn`` register,
and reaches the first lane while that lane is already on its way to IDLE or in it, where
it has no effect. A port in single-lane operation keeps its lanes apart: its spare lane
trains on its own, never enters DATA, retrains at each time-out, and neither retrains nor
holds back the lane in use.

The training time-out runs from the entry into SLOS1 until DATA, over every training
state, so a lane whose far end is silent, or stops in SLOS1, SLOS2 or TS1, stops sending
training sets within the time-out and a few cycles. The lane leaves training 16 cycles
after the time-out itself, so that the line carries training sets for the whole time-out
after the transmit side's synchronizer. A far end that stops in TS2 after sending 8 TS2
blocks is not caught by it: the lane finishes its TS2 hold, enters DATA with its partner
and stays there, sending data that the far end does not take, until software requests a
retrain, disables the lane, or the line fails (signal, lock or receive clock lost).

======================  ==================  ======================
Timer (core cycles)     Normal              ``core_ctl_short_timers``
======================  ==================  ======================
warm-reset time         16,384              256
TS2 hold time           1,024               1,024
training time-out       262,144             8,192
training exit margin    16                  16
======================  ==================  ======================

Receive path
------------

In each partition, west to east:

=====  =====  ==========================  ==================================================
Stage  Clock  Unit                        Work
=====  =====  ==========================  ==================================================
1      rx     PHY input register          capture ``phy_rx_data``, ``phy_rx_valid``
2, 3   rx     ``lane_rx_aligner``         header search, bit slip, polarity, lock, gearbox
4      rx     ``lane_descrambler``        framing, SKIP recognition, descrambling
5      rx     ``lane_rx_elastic_buffer``  write the entry or the SKIP marker, Gray pointer
sync   core   same unit, read side        two-flop Gray synchronizer, read, ``core_rx_*``
=====  =====  ==========================  ==================================================

Block lock
~~~~~~~~~~

The aligner follows the 128b/132b receiver practice described in "USB3-PIPE at 10Gbps:
SuperSpeedPlus on a second-hand Kintex UltraScale+ card" (Enjoy-Digital), sections on
128b/132b coding and on simulation first: a header search that locks on SYNC ordered sets,
a warm reset on loss of block lock, and tests through a channel model that slips bits,
inverts polarity, corrupts headers and resizes SKIP ordered sets.

The aligner tries one bit offset at a time. At an offset, it checks each block's header.
An invalid header slips the offset by one bit. Eight valid headers in a row give header
lock, and a SYNC block (or an inverted one, which sets the polarity flag) within the next
16 blocks gives block lock. Otherwise it slips.

For block lock, a SYNC block must have the SYNC tag on every entry (``10``, or ``01`` when
inverted), at least 6 of the 8 bytes of its last entry equal to 0xE1 (0x1E when inverted),
and both data bytes next to the header equal to the code as well: bytes 0 and 1 of the
entry at Gen 2, and of entry 0 at Gen 3. The byte count alone would lock early, by a
whole number of half bytes, on a SYNC whose block follows any payload, because a repeated
code still fills 6 or more bytes there, and 0x1E is 0xE1 turned by half a byte. At any such offset the block's real header falls into
one of the two bytes next to the candidate header, and a valid header (``10`` or ``01``)
never reads as the code at that place. An offset that is late puts two bits of the code
into the candidate header, and those read as an invalid ``11`` or ``00`` there. An early
offset of two and a half bytes or more moves the candidate's first two data bytes into the
block before the SYNC, so it locks only when that block carries 16 bits of the code's
pattern just there. Training never sends that, since the block before each SYNC is another
ordered set, and random payload does it once in 65,536 blocks. The price is that a bit
error in either byte next to the header costs that SYNC, and lock waits for the next one,
four blocks later in training.

Once polarity is set, all received bits are inverted before use. Block lock is lost when 16 of any 64 consecutive blocks have an
invalid header, and the lane then retrains. Block lock, polarity and the counts of
received training blocks cross to ``core_clk`` as synchronized levels, each one monotonic
until lock is lost.

Framing and the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side starts framing at the first SKIP_END after it is enabled by the TS2
state. From there it counts entries in blocks of 24 and FEC blocks from each SKIP_END. A
SKIP ordered set is due after the 16th FEC block, and only there are SKIP and SKIP_END
recognized, by byte counts alone: SKIP entries are dropped, and the SKIP_END ends the set.
Every other entry belongs to an FEC block, whatever it holds, so payload or an idle entry
that looks like a SKIP or SKIP_END has no effect. A link partner must therefore keep the
schedule of SKIP ordered sets.

Where a set is due and the entry is neither a SKIP nor a SKIP_END, framing is lost, and
that entry starts an FEC block. Until framing returns, a control entry that is a SKIP or
SKIP_END by byte counts is recognized at any place. Inside an FEC block it ends that block
early and restarts the count, so framing returns at the next SKIP ordered set, and the top
drops the short block. The descrambler reloads at that SKIP_END (see Scrambling).

At each SKIP_END the write side puts one marker entry (tag ``2'b00``, data
``64'hA55A_5AA5_C33C_3CC3``) into the elastic buffer in place of the SKIP ordered set, and
every entry of an FEC block is written as received, after descrambling. An FEC entry whose
tag arrives as ``2'b00`` is written with tag ``2'b11``, which leaves FEC the same
single-byte error of the tag byte to correct, so only markers hold tag ``2'b00`` and the
read side takes an entry as a marker by its tag. Outside the data state the write side is
held empty, and in the data state it writes nothing until the first marker, so the top
never starts inside an FEC block. A lane therefore delivers payload from the first SKIP
ordered set that reaches its write side after the lane enters DATA. A bonded port enters
DATA up to about 53 ns plus its lane skew after its link partner, so a partner must send
its first SKIP ordered set at least 190 ns after it enters DATA. This block sends its own
at least 192.6 ns after it (see Common start).

The read side takes an entry as soon as the buffer is not empty and the top is ready. It
never sends a marker to the top. It counts entries in blocks of 24, restarting at each
marker, and flags the first entry of a block with ``core_rx_block_start``, and the first
entry after a marker with ``core_rx_after_skip`` as well.

When an entry arrives and the buffer is full, the write side counts an overflow, raises
``core_sts_rx_overflow`` in the core domain and drops everything up to the next SKIP
ordered set. Its marker then restarts the count, so the top sees a short block, which it
drops whole, followed by a block that starts on a marker.

The buffer's depth is ``FIFO_DEPTH`` entries, 24 in this design, and must be even. Its pointers
count modulo 2 x ``FIFO_DEPTH`` in a cyclic code in which every step changes one bit.

Deskew, FEC and merge in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each lane, ``deskew_buffer`` writes the entries of each FEC block into the lane's
64-word SRAM (the tags into a flop sideband) and numbers the blocks from the first marker.
``fec_decoder`` accumulates the syndromes as entries are written and finds the error
locations and values when the block ends. Each lane keeps a queue of three decode results
(locations, values and the block's start address) indexed by block number. A port reads
block *k* of both lanes together only when both are complete, corrects each entry on read,
and ``port_merge`` drops control entries and packs the payload onto ``portN_rx_*`` in slot
order. Each decode result carries a mask of the block's payload entries, taken from the
tags after correction, and the merge jumps straight to the next entry pair that holds
payload, so idle slots are never read and a block's first word leaves at the same time
wherever it sits. When a lane's SRAM cannot take another entry, the top drops that lane's
``core_rx_ready`` and the elastic buffer holds entries.

A short block, an uncorrectable block or an elastic-buffer overflow makes the port drop
the affected block whole, count it as uncorrectable and set sticky status. After an
overflow or a short block, the port discards the queued blocks of both lanes and starts
again, on both lanes, at the next block that follows a marker. Blocks lost that way are
missing from the port bus, and no later block is merged with a block of another number.

Transmit path
-------------

``port_stripe`` takes port words, fills the slots of each block pair in slot order, fills
the rest with idle entries and sends both lanes' entries to the partitions in step. In
each partition, ``lane_fec_encoder`` fills the parity bytes of E23 on ``core_clk``, the
transmit FIFO's write side adds the SKIP ordered sets on the schedule, and on ``tx_clk``
the read side fills in the seed, ``lane_scrambler`` scrambles and the gearbox packs blocks
into 32-bit words.

The lane grants the top one credit for each cycle in which ``core_tx_ready`` is high, and
the top sends at most one entry for each credit, with ``core_tx_valid``. The lane keeps the
FIFO at a fill target derived from the worst pointer round trip, so that it never runs dry
inside an FEC block. The write side holds ``core_tx_ready`` low during the slots of each
SKIP ordered set, so a SKIP never delays an entry that was already accepted. A FIFO that
runs dry inside the data state raises ``core_sts_tx_underrun`` and sends idle entries. The
read side reads only while its state code reads DATA, so a request in the first cycle of
QUIET_A is neither served nor counted.

When a port's link goes down, the striping stops at once and drops the credits that it has
not filled, and a lane still in DATA grants credits for a few more core cycles. A FIFO can
therefore run dry in its last data-state cycles, and its lane then raises
``core_sts_tx_underrun``. The top sets a lane's underrun bit in ``ERROR_STATUS`` only while
the port's link is up, as the striping sees it. Such an underrun comes after that link
state has fallen, its pulse reaches the register file at least three core cycles later,
and the link stays down until both lanes have trained again, so a lane reset or a retrain
sets no underrun bit (review case E48). An underrun whose pulse reaches the top after the
link has gone down is not reported, whatever its cause.

Common start
~~~~~~~~~~~~

The two lanes of a bonded port read the same block pair within one ``tx_clk`` period and
a small skew of each other. Each gearbox starts its 33-cycle pattern in the first
``tx_clk`` cycle in which its synchronized state leaves IDLE, and both lanes leave IDLE in
one core cycle through ``core_ctl_start_go`` (see Lane initialization), while the line is
quiet. Both ``tx_clk`` of a port must run at one frequency, as they do from the PHY's one
transmit PLL, so the two patterns then keep their offset, which is under one ``tx_clk``
period plus the synchronizer's window and the skew of the state code's arrival between
the two partitions.

Each gearbox counts the blocks that it requests from the start of its pattern, modulo 32,
beginning at 0 with the first training block, until its first read from the FIFO, where the
count stops, since nothing reads it after that. The count crosses into ``core_clk`` in a
Gray code through a two-flop synchronizer and leaves the partition, registered, on
``core_sts_block_count``. The top registers the lower lane's count of a bonded port and
gives it to both lanes on ``core_ctl_start_count``, and to a lane of a port in single-lane
operation its own count. Each lane loads its start count, ``core_ctl_start_count`` plus 31
modulo 32, in every core cycle in which its registered ``core_ctl_data_go`` is low and it
is not in DATA, so the start count holds from one cycle before the lane enters DATA until
it leaves. It reaches
``tx_clk`` as a level through a two-flop synchronizer.

In DATA the lane makes its first read at the request whose block count equals the start
count, once its FIFO holds the start level, and keeps sending TS2 until then. A lane whose
FIFO is short of the start level at that count waits until the count comes round again.
The lane then raises ``core_sts_tx_started``, through a two-flop synchronizer into
``core_clk``, until it leaves DATA. The top raises ``portP_link_up`` and ``portP_tx_ready``
only once each lane in use has raised it, and fills the FIFOs with idle entries until then,
so no port word waits in a FIFO for the first read.

The 31 blocks cover the time from the count's sample to the start level at the slower
lane, and put the first SKIP ordered set late enough for a partner with 120 ns of lane
skew (see Framing and the elastic buffer). The sample is at most 2 blocks old when the
start count freezes (the Gray register, the synchronizer, the partition's output register
and the top's two registers), the upper lane's count may run one block ahead of the lower
lane's, and the FIFO reaches its start level about 20 ns after the freeze at either rate
(DATA, the credits, the round trip of the Fill target section, and the write pointer's
synchronizer), which is at most 4 blocks, since n blocks take at least 4n ``tx_clk``
cycles at Gen 3 and 2n at Gen 2. That is 7 of the 31 blocks.

The time from DATA to the first read, which takes the first SKIP ordered set, follows from
the registers. The block count that the start count holds is sampled by the first flop of
the count's synchronizer 6 core cycles before the lane enters DATA. The six registers are
that flop, the synchronizer's second flop, the partition's output register, the top's two
registers and the lane's start count, which loads for the last time one cycle before DATA.
The sampled count is that of the next request, so the request at the start count comes 31
to 32 request intervals after the sample. Only one interval in each 33-cycle pattern is
long, so 31 intervals take at least 127 ``tx_clk`` cycles at Gen 3 and 63 at Gen 2
(203.2 and 201.6 ns). 32 intervals are four whole patterns at Gen 3 and two at Gen 2, 132
and 66 cycles (211.2 ns). A lane that reads at its own count does so that time less the 6
core cycles (5.65 ns) after DATA. The upper lane of a bonded port reads at its own request
of the lower lane's count, up to the lead bound (1.7 ns at Gen 3 and 3.3 ns at Gen 2, see
Fill target) before or after the lower lane. The time is measured from the ``core_clk``
edge at which the lane enters DATA to the ``tx_clk`` edge of the read:

=====  ==================  =========================  ============================
Rate   Sample to read      Lower lane or single lane  Upper lane of a bonded port
=====  ==================  =========================  ============================
Gen 3  203.2 to 211.2 ns   197.5 to 205.6 ns          195.8 to 207.3 ns
Gen 2  201.6 to 211.2 ns   195.9 to 205.6 ns          192.6 to 208.9 ns
=====  ==================  =========================  ============================

That is about 29.2 to 31.7 blocks of 6.6 ns. The range reaches past 31 blocks (204.6 ns)
because the sampled count can be almost one interval old, so the read can come a whole 32
intervals after the sample while only 6 core cycles of them fall before DATA, and because
the upper lane reads up to one ``tx_clk`` period and the start's arrival skew after the
lower lane. At a core period of 0.8 ns the 6 core cycles take 4.8 ns, and every bound is
0.85 ns later. The start adds this time to the time from enable to link up, and nothing to
the latency of any word.

Fill target
~~~~~~~~~~~

The fill target must cover the credit round trip, from the FIFO read that frees a credit
to the read of the entry that the credit brings in. Counted register by register, the
round trip is at worst:

=================================  ==================  ==========================================
Part                               Worst time          What it holds
=================================  ==================  ==========================================
read pointer into ``core_clk``     0.7 ns and 1 core   the Gray bus, and the wait for the first
                                   cycle               synchronizer flop to sample the new code
core side                          8 core cycles       the second synchronizer flop, the
                                                       ``core_tx_ready`` register, the pair opened
                                                       in ``port_stripe``, slot A, slot B with
                                                       both lanes' entry registers, one cycle when
                                                       the partner lane's credit is late, the
                                                       encoder's input register, the FIFO write
write pointer into ``tx_clk``      0.7 ns and 3        the Gray bus, the wait for the first
                                   ``tx_clk`` cycles   synchronizer flop, the second flop, the read
=================================  ==================  ==========================================

That is 1.4 ns, 9 core cycles and 3 ``tx_clk`` cycles, 14.67 ns at Gen 3 at 0.941 ns. At
Gen 3 a pair is read at once, but its read pointer is published in two steps one
``tx_clk`` cycle apart, so the credit of the pair's second entry leaves one cycle after
the read. The worst round trip is therefore:

=====  ============================  ==========  ========
Rate   Terms                         0.941 ns    0.8 ns
=====  ============================  ==========  ========
Gen 3  1.4 ns, 9 core, 4 ``tx_clk``  16.27 ns    15.0 ns
Gen 2  1.4 ns, 9 core, 3 ``tx_clk``  19.47 ns    18.2 ns
=====  ============================  ==========  ========

The gearbox reads a Gen 3 pair every 4 or 5 ``tx_clk`` cycles (8 pairs in 33 cycles, 6.6 ns
on average) and a Gen 2 entry every 2 or 3 cycles (16 entries in 33 cycles). Only one
interval in 33 cycles is long, so n intervals last at least 4n cycles at Gen 3 and 2n at
Gen 2, and the target is sized on that spacing rather than on the average. Reads
fall on ``tx_clk`` edges, so the wait at the write-pointer synchronizer cannot push a
read past an edge that the rest of the round trip reaches. An entry is therefore in
time when its read comes at least 1.4 ns, 9 core cycles and 2 ``tx_clk`` cycles after the
step that freed its credit. That is 13.07 ns at Gen 3 and 16.27 ns at Gen 2 at 0.941 ns,
and 11.8 ns and 15.0 ns at 0.8 ns.

The targets are 6 entries at Gen 3 and 3 at Gen 2, and the start level equals the target.
The table gives their margins at both grades, and the margin that 5 entries at Gen 3 would
leave at each:

===========  =====  ======  ======================================  ===========  =======
Grade        Rate   Target  Latest entry and the step that freed    Worst time   Margin
                            its credit                              to its read
===========  =====  ======  ======================================  ===========  =======
1.0625 GHz   Gen 3  6       second of pair m, second step of m-3    17.6 ns      4.53 ns
1.0625 GHz   Gen 2  3       entry n, read of n-3                    19.2 ns      2.93 ns
1.25 GHz     Gen 3  6       second of pair m, second step of m-3    17.6 ns      5.8 ns
1.25 GHz     Gen 2  3       entry n, read of n-3                    19.2 ns      4.2 ns
1.0625 GHz   Gen 3  5       second of pair m, first step of m-2     12.8 ns      -0.27 ns
1.25 GHz     Gen 3  5       second of pair m, first step of m-2     12.8 ns      1.0 ns
===========  =====  ======  ======================================  ===========  =======

At 1.25 GHz six entries give a transmit latency of up to 20.8 ns in the top-level
testbench, over that grade's bound of 19.2 ns, because the residence at the target is line
time and does not shrink with the core period. Five entries would meet the bound
(17.3 ns), but leave only 1.0 ns of margin, which the lane lead below takes. Four entries
at 0.8 ns leave 11.2 ns, 0.6 ns short.

The core side counts the partner lane's credit at most one core cycle late. When one lane
of a bonded port reads each pair earlier than its partner, its entries wait for the
partner's credits, and its margin shrinks by the difference. The earlier lane can
therefore lead by at most the margin and one core cycle: 5.5 ns at Gen 3 and 3.9 ns at
Gen 2 at 1.0625 GHz, and 6.6 ns at Gen 3 and 5.0 ns at Gen 2 at 1.25 GHz (1.8 ns at Gen 3
with 5 entries).

With the common start, the lead is under one ``tx_clk`` period plus the synchronizer's
window and the skew of the state code's arrival between the two partitions of a port.
That skew must stay under 100 ps on the built layout, and the window is a few ps, so the
lead bound is:

=====  ===============  ==========  ====================  ====================
Rate   ``tx_clk``       Lead bound  Margin at 1.0625 GHz  Margin at 1.25 GHz
=====  ===============  ==========  ====================  ====================
Gen 3  1.6 ns           1.7 ns      5.5 ns (target 6)     6.6 ns (target 6),
                                                          1.8 ns (target 5)
Gen 2  3.2 ns           3.3 ns      3.9 ns (target 3)     5.0 ns (target 3)
=====  ===============  ==========  ====================  ====================

The targets stay 6 and 3 entries at 1.0625 GHz. A Gen 2 target of 4 would add 6.4 or
9.6 ns to every Gen 2 word and break the Gen 2 transmit bound of 33.128 ns. The targets
are parameters of the transmit FIFO.

Up to version 2.1 each lane left IDLE on its own and made its first read at its own next
request once its FIFO held the start level, so the two lanes of a port could read one
read interval apart (6.6 ns on average at Gen 3), and the leading lane ran dry (review
case E16). A common event at DATA alone cannot fix that: the patterns run without a break
from IDLE, and moving one lane's block boundary would break the far end's block lock.

Latency
-------

Receive latency runs from the ``rx_clk`` edge that samples the PHY word holding an FEC
block's last bit to the ``core_clk`` edge that launches the block's first payload word onto
``portP_rx_data``, wherever that word sits in the block. Transmit latency runs from the
``core_clk`` edge that takes a word on ``portP_tx_data`` to the ``tx_clk`` edge that
launches the PHY word holding its first bit. Both are measured at these edges with no lane
skew and no backpressure.

=========  =========================================  ==========================
Path       Stages                                     Bound
=========  =========================================  ==========================
Receive    5 lane cycles (input, two aligner          6 lane and 16 core cycles
           stages, descrambler, buffer write), 2 or
           3 core cycles of pointer synchronization,
           the buffer read, and 9 core cycles in the
           top (input, SRAM write and syndromes,
           log lookup, error location and payload
           mask, block pair at the queue heads,
           search for the first payload pair, SRAM
           read, correction and packing, port
           register)
Transmit   4 core cycles (input, striping, encoder,   8 core and 8 lane cycles
           FIFO write), the residence at the fill
           target, and 2 lane cycles (read with
           scrambler, gearbox and output register)
=========  =========================================  ==========================

The bounds in ns at both grades:

=========  =====  ===========  ===========
Path       Rate   1.0625 GHz   1.25 GHz
=========  =====  ===========  ===========
Receive    Gen 3  24.656 ns    22.4 ns
Receive    Gen 2  34.256 ns    32.0 ns
Transmit   Gen 3  20.328 ns    19.2 ns
Transmit   Gen 2  33.128 ns    32.0 ns
=========  =====  ===========  ===========

Measured at these edges, the block meets every bound of the 1.0625 GHz grade, with a
transmit latency of up to 19.96 ns at Gen 3.

The stage counts above hold at both grades, and only the core cycles get shorter. The
residence at the fill target is line time. At Gen 3 the transmit bound leaves 13.36 ns for
it and for the place of the word's first bit in its block at 1.0625 GHz, but only 12.8 ns
at 1.25 GHz, which six entries exceed (see Fill target). The receive path uses 12 or 13 of
its 16 core cycles at either grade.

The first block after each retrain must show a receive latency within two core cycles
(1.882 ns at 1.0625 GHz, 1.6 ns at 1.25 GHz) of the others.

Clocking
--------

The block comes in two speed grades, which differ only in the core clock. Both have the
same pins, pin order, outlines, supply grid and SRAMs.

=================  ====================  ==========  ==========  ===========================
Clock              Source                1.0625 GHz  1.25 GHz    Reaches
=================  ====================  ==========  ==========  ===========================
``core_clk``       router PLL            0.941 ns    0.8 ns      top and every partition
``rx_clk0`` to 3   PHY clock recovery    1.6 ns      1.6 ns      its partition's receive
                                                                 side
``tx_clk0`` to 3   PHY transmit PLL      1.6 ns      1.6 ns      its partition's transmit
                                                                 side
``cfg_clk``        always-on domain      10 ns       10 ns       register port
=================  ====================  ==========  ==========  ===========================

The core clock is 17 times the 62.5 MHz reference in the 1.0625 GHz grade and 20 times in
the 1.25 GHz grade. The lane clocks run at 3.2 ns at Gen 2 in both grades. Each lane clock
may run up to 300 ppm from its nominal rate. All clocks are asynchronous to one another.
Only Gray pointers, synchronized levels, FIFO storage qualified by a synchronized pointer
and the register handshake cross between domains.

The RTL is the same for both grades. You build the 1.25 GHz grade with ``make GRADE=1g25``,
which sets the core period of the constraints to 0.8 ns.

Timers
~~~~~~

Every timer counts core cycles, so it runs shorter in the 1.25 GHz grade. The SKIP
schedule counts slots instead, which the line paces through the credits, so its interval
is the same at both grades.

==================================  ===========  ===========  ===========
Timer                               Core cycles  1.0625 GHz   1.25 GHz
==================================  ===========  ===========  ===========
warm-reset time                     16,384       15.42 µs     13.11 µs
warm-reset time, short timers       256          240.9 ns     204.8 ns
TS2 hold time                       1,024        963.6 ns     819.2 ns
training time-out                   262,144      246.7 µs     209.7 µs
training time-out, short timers     8,192        7.709 µs     6.554 µs
code hold on the way to IDLE        4            3.764 ns     3.2 ns
receive clock stopped               64           60.2 ns      51.2 ns
==================================  ===========  ===========  ===========

==================  ==============================  ==========
SKIP ordered set    Interval                        Line time
==================  ==============================  ==========
Gen 3               16 FEC blocks and the set, 390  1,287 ns
                    entries
Gen 2               16 FEC blocks and the set, 387  2,554 ns
                    entries
==================  ==============================  ==========

Note that the top-level testbench holds ``port0_rx_ready`` low for 1,500 core cycles to
stall the port over a whole SKIP interval (case M3). That is 1,411.5 ns at 1.0625 GHz but
1,200 ns at 1.25 GHz, which is shorter than the 1,287 ns interval at Gen 3, so at 1.25 GHz
that run no longer stalls across a whole interval. A stall longer than the interval is
run at both grades by the unit testbench ``brubru_ll_receive_stall`` (review case E17).

Resets
------

Every domain has its own active-low reset input. Each is synchronized into the domains
that it resets by ``reset_sync``, two flops that synchronize both the assertion and the
release, with a ``test_mode`` bypass. Functional flops use the synchronized reset on
their D input. A reset must be held for at least 16 cycles of the slowest clock that it
resets.

``lane_rx_elastic_buffer`` and the transmit FIFO are emptied whenever their lane leaves
the data state, by levels from the initialization state machine, so a reset of one side
alone never leaves a pointer that the other side misreads. The elastic buffer's read side
takes the core reset alone: at a receive reset, as at a retrain, it clears its pointer only
once the write side is seen out of the data state, so the write side never compares a
cleared read pointer with its own count.

===============  ====================================================================
Reset            What it resets
===============  ====================================================================
``core_rst_n``   all core-domain logic of the top and the partitions, and through it
                 every lane's receive and transmit side and its event toggles. Every lane
                 goes to IDLE. The register port answers every request at once with
                 ``reg_error`` set. Held for at least 51.2 ns, with the lane clocks
                 running.
``rx_rst_nN``    lane N's receive side. The lane retrains, its port's link goes down and
                 the port's receive bus stops. The elastic buffer's read side clears
                 once the write side has left the data state, and no event is raised.
``tx_rst_nN``    lane N's transmit side. The lane retrains, its port's link goes down and
                 the port's transmit bus stops accepting words.
``cfg_rst_n``    the ``cfg_clk`` side of the register port. Registers keep their values.
===============  ====================================================================

Event toggles
~~~~~~~~~~~~~

Three events of a lane arise on a lane clock and are reported in the core domain: a seed
mismatch in the descrambler and an elastic-buffer overflow on ``rx_clk``, and a transmit
FIFO underrun on ``tx_clk``. Each flips a toggle in its lane domain, the toggle crosses
into ``core_clk`` through ``sync_level``, and the core side raises the event's one-cycle
status pulse when the synchronized toggle differs from its value one cycle before.

From version 1.1 one rule holds for all three: **a toggle is reset only by the core reset,
synchronized into the toggle's own domain** (``core_rst_n`` through ``reset_sync`` on
``rx_clk`` or ``tx_clk``). The core reset also resets the core side's pulse, while the
core side's last value follows the synchronized toggle in every cycle. Because the core
reset resets lane-clock flops, its minimum length is 16 cycles of the slowest lane clock
(51.2 ns at Gen 2), and the lane clocks must run while it is held. The cleared toggle then
reaches the core side's last value about 8 ns after the reset begins, while both are still
held. A receive reset, a retrain and a transmit reset leave the toggles as they are, so
none of them raises an event by clearing one, and an event in the first cycle after any
reset ends flips the toggle and is reported. Each reset alone does this to each event:

===============  ===============  ===============  ================  ===================
Reset            seed mismatch    overflow         underrun          ``ERROR_STATUS``
===============  ===============  ===============  ================  ===================
``core_rst_n``   toggle and       toggle and       toggle and        cleared with the
                 pulse cleared    pulse cleared    pulse cleared     core domain
``rx_rst_nN``    toggle kept; no  toggle kept; no  may flip after    kept; no bit set
                 events while     events while     link down (see
                 held             held             Transmit path)
retrain          toggle kept; no  toggle kept      may flip after    kept; no bit set
                 events while                      link down
                 the search is
                 held
``tx_rst_nN``    unchanged        unchanged        toggle kept; no   kept; no bit set
                                                   events while
                                                   held; the
                                                   partner's may
                                                   flip after link
                                                   down
``cfg_rst_n``    unchanged        unchanged        unchanged         kept
===============  ===============  ===============  ================  ===================

A lane clock that stops during a core reset leaves its toggles as they were. If it stops
for the whole reset, the core side's last value still equals the toggle and no event is
raised. If it stops in the two or three cycles in which the reset reaches its
synchronizer and runs again after the reset ends, the late clear raises one false event.
An event in the two or three lane cycles in which a lane reset begins may or may not be
reported. An event before them is always reported.

The write side sends its own data state back to the core side through a synchronizer: a
register in the ``rx_clk`` domain that is high while the synchronized data state is high
and the receive side is out of reset. From version 2.2 the read side clears its pointers
only once the core side sees both its own data state and this level low, and the overflow
pulse is masked by the core data state, the write side's level and that level one cycle
before. So the write side never sees a cleared read pointer while it can still write, and
a plain retrain reports no overflow (review case E8). An overflow in the last cycle of the
write side's data state flips the toggle at least one ``rx_clk`` cycle before the write
side's level falls, and the two synchronizers differ by at most one core cycle, so the
extra cycle of the mask lets it through (review case E12). The pulse is cleared by the
core reset alone. An overflow just before a receive reset flips the toggle before the
reset drops the write side's level, so it is reported as well.

If the receive clock stops in the data state, the write side's level stays high until the
clock runs again, the read side keeps its pointers, and the mask stays open. No overflow
can happen without the clock, and the lane cannot enter DATA again before the receive side
has locked, by which time the level has fallen and the pointers are cleared.

Up to version 2.1 the read pointer was cleared when the core data state ended, and the
mask was the data state of the current cycle or the one before. A retrain ended the data
state in the core domain first, and the write side saw the end two or three ``rx_clk``
cycles later, so an overflow in the last core cycle of the data state, or in those
write-side cycles after it, might not be reported (E12).

In version 1.0 each toggle was reset by its own lane-domain reset (the seed-mismatch toggle
by the receive search reset, which a retrain also asserts). After an odd number of events, a
receive reset or a retrain then raised a seed mismatch, and a transmit reset an underrun,
that never happened. The overflow pulse was masked in the same case by the read side's
reset and the data state, but by the order of two synchronizers rather than by a rule.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized from its synthesized cell area at 58% utilization, in a
2:1 outline with the long side west to east, on rows of 0.27 um and sites of 0.054 um,
with a 1.08 um margin. At ``FIFO_DEPTH`` 24 its 12,815 synthesized cells take 2,580
um2, which gives a core of 89.15 by 44.55 um and an outline of 91.31 by 46.71 um.
Placement with scan flops, port buffers and repair brings it to 68%.

The north half holds the receive path and the south half the transmit path. In each
half the lane-clock logic is fenced to the west for global placement, and the core-clock
logic fills the east. The synchronizers sit where the two meet, with each Gray bus's
launch flops beside its first synchronizer stage. The lane initialization state machine
and the control and status logic sit in the east between the halves. PHY pins are on the
west edge (receive in the north 45%, transmit in the south 45%), core pins on the east
edge in the same order, on M4 and M6, and no pin is on the north or south edge.
Signals route on M1 to M6. The supply runs on M1 and M2 rails, M5 vertical straps and M6
horizontal straps, and the M6 straps are the partition's supply pins.

Top
~~~

From west to east the top holds a 5 um strip for the PHY port buffers, the four
partitions stacked with lane 0 north and 6 um channels between them, an 8 um gap for the
partitions' east pins, a column of the four SRAMs, each centred on its own lane and
mirrored (MY) so that its M4 pins face east, and a column of top logic. The logic column
is sized so that the top's own cells, 15% larger once they are scan flops, fill the SRAM
and logic columns to 50%. With 23,970 synthesized top cells the die is 146.9 by 214.9
um. The core height is four partitions, three channels and 4 um at each end.

Each lane's deskew and FEC logic sits in its lane's band, each port's merge and striping
between its two lanes, and the register block at the north end. Port buses leave on the
east edge (port 0 north, port 1 south), ``core_clk`` enters on the east edge between the
ports, the register port is on the north edge and the scan ports on the south edge.
Receive data flows west to east and transmit east to west, so no bus doubles back. The
strip's rows are short beside the partitions, so their tap cells are placed by script.

The top routes signals on M1 to M7. It adds M5 and M6 straps in its own area, M7
vertical straps across the die that join the partitions' M6 supply pins, and M8
horizontal and M9 vertical straps that carry power. Each SRAM gets a macro grid of M5
stripes over its M4 supply pins. The supply is fed at modelled bump points on M9.

.. include:: budgets.rst

Protocol models
---------------

Two Murphi models check the protocols that the RTL has to get right: the deskew read
pipeline of a port and lane initialization between two link partners. They are
model/deskew.m and model/lane_init.m, and ``make model`` checks both with rumur outside CI.
A run passes when the checker reports no error within 300 s.

======================  =========  =========  ========
Model                   States     Run time   Result
======================  =========  =========  ========
``deskew``              1,299,471  98 s       no error
``lane_init``           122,807    30 s       no error
======================  =========  =========  ========

The times are for two checker threads.

Deskew read pipeline
~~~~~~~~~~~~~~~~~~~~

The deskew model steps one port a core cycle at a time. Each cycle, each lane's line may
or may not deliver its next item (an entry or a SKIP ordered set) within the skew bound,
and the port bus may or may not be ready. The model holds both partitions' elastic buffers
with their overflow and marker handling, the registered ``core_rx_ready`` and its skid, both
lanes' deskew buffers, the decode stage, the queue of decode results and the port's read
of each block pair in slot order. Every entry carries its block number and entry index, so
that the checker can compare what is read with what was sent.

The sizes are scaled down. The model keeps the two ratios that decide the outcome: a
buffer holds more than two blocks and less than three, and a buffer, an elastic buffer
and the skid together hold less than one SKIP interval.

====================================  ==========  =======
Quantity                              Design      Model
====================================  ==========  =======
entries in an FEC block               24          3
deskew buffer words per lane          64          8
decode results per lane               3           3
elastic buffer entries                16          2
``core_rx_ready`` skid (cycles)       2           2
FEC blocks between SKIP ordered sets  16          4
lane skew (line items)                36.4        2
====================================  ==========  =======

These are the checks:

* no entry is written over an unread word,
* every word is read with its own block's decode result, in entry order,
* both lanes of a pair come from the same block,
* each lane's decode results arrive in block order, and the queue never overflows,
* from every reachable state a block pair can still reach the port bus.

The deskew buffer must work as follows, because the model passes with these rules and fails
without them:

#. An entry is written in the cycle in which it arrives. A word freed by a read can take
   a new entry from the next cycle on.
#. ``core_rx_ready`` is a register. It is high only if at least 3 words were free at the
   end of the previous cycle (at most 61 live words), which covers the two entries in the
   skid and the one in hand.
#. A block's decode result enters the lane's queue one cycle after the block's last entry
   is written. The queue has three places. The port reads the pair at the heads of both
   queues once both are present, and frees each word as it reads it. An uncorrectable
   result at either head drops the whole pair before any of its words is read.
#. The port restarts on ``core_sts_rx_overflow`` from either lane, on a marker that ends a
   short block or arrives after a number of blocks other than 16, and on a block start where
   a marker is due. The overflow pulse must reach the port before the first entry that the
   elastic buffer wrote after the overflow.
#. On a restart, a pair that is partly on the port bus is read to its end, so that no block
   leaves in part. Everything else in both lanes is discarded. Each lane then drops entries,
   with ``core_rx_ready`` high, until one flagged ``core_rx_after_skip``, which starts its
   block 0. A marker that causes a restart starts its own lane at once.

No further logic is needed to pair the lanes after a restart. A lane that starts at a
marker of the wrong SKIP interval cannot be read until the other lane starts, so it fills
its deskew buffer and its elastic buffer and overflows before the other lane's marker
arrives, which restarts both lanes again. In the design this takes at most 64 + 16 + 2
entries plus the skew, against 385 line items between markers. With the overflow pulse in
place, the marker count never caught a fault first, and it is kept as a guard.

The model leaves out the buffer addresses (it keeps each buffer as an ordered list of live
words), the line rates (any lane may deliver an item in any cycle, so the 40-cycle stall
bound is not checked here), the clock crossing inside the elastic buffer, control entries,
the split E23 word, lane reversal, single-lane operation and link down. Only lane 0 has
uncorrectable blocks, because either lane's drops the pair.

Lane initialization
~~~~~~~~~~~~~~~~~~~

The lane initialization model has two link partners that run the same state machine, each
with the two lanes of one port and the port logic that starts both lanes, raises
``core_ctl_data_go``, retrains the partner lane and takes the link down. Each side is
either a bonded port or a port in single-lane operation on either lane, chosen in the start
state, so every combination of the two sides is checked. Lock and each count of 8 received
blocks are single events, and every timer may end at any time after its condition holds.
The training time-out is such a timer in every training state, so the model covers a
time-out over the whole of training as well as one per state. Until a "faults stop" event,
a lane may also lose lock through a line fault, take a retrain request from software, or
lose lock in the cycle in which ``core_ctl_data_go`` rises.

These are the checks:

* every change of the state code flips exactly one bit,
* a retraining lane never sends the set of a later state,
* no lane in a training state receives the set of a partner more than one training step
  ahead (a message that the state does not expect),
* both lanes of a bonded port leave IDLE in the same step (the count of IDLE exits of a
  bonded port stays even),
* while one lane of a bonded port retrains or waits in IDLE, the other does too or has the
  port's retrain request pending,
* the port never requests a retrain of a lane of a port in single-lane operation, so a
  spare lane's retrain never reaches the lane in use,
* from every reachable state, once faults stop, every lane in use reaches DATA.

Two cover points must be reached in each run: a port retrain pending on a bonded lane, and
a spare lane that retrains while the lane in use is in DATA. Each new check was seen to fail
on a model with 2.1's rule in its place: a per-lane IDLE exit, a partner retrain only when
the link drops from DATA, and a coupled retrain on single-lane ports. A partner retrain
held as a pending request through IDLE, which blocks the common start, fails the liveness
check, so the port logic sends it as a one-cycle request that a lane already on its way to
IDLE ignores.

The model leaves out the timing of the common start (the lead bound, the synchronizer's
window, the arrival skew and the block count of the first read), which the unit benches
cover, and it does not bound the time-out: its liveness check shows only that DATA stays
reachable. Both link partners must use the same port operation and lane. With a bonded
port facing one in single-lane operation, or two single-lane ports on different lanes, the
spare lane's time-out drops the link each time.

A lane enters DATA only through ``core_ctl_data_go``, which both lanes of a port take in the
same cycle.

The lane state machine must work as follows:

#. IDLE must not wait for ``phy_rx_signal``, because two partners that both wait in IDLE send
   electrical idle to each other forever. IDLE ends after the warm-reset time, once the lane
   is enabled and ``phy_rx_signal`` has been low at some time since the retrain began, which
   shows that the partner has been through electrical idle as well.
#. The receive side is held in reset, with no lock and all counts zero, from the start of a
   retrain until the lane leaves IDLE.
#. Signal loss and loss of block lock retrain the lane from SLOS2 on. In SLOS1 the lane
   waits for lock or the training time-out. Otherwise two partners can take turns between
   IDLE and SLOS1 and never overlap. The model cannot show such a cycle, so this rule rests
   on reasoning alone.
#. When either lane of a bonded port starts a retrain, in any state, the port logic
   retrains the other lane, so both pass through IDLE and start together again. Up to 2.1
   this happened only when a lane left DATA; otherwise the other lane stays in DATA, never
   raises ``core_sts_train_done`` again, and the port never returns.
#. Each code on the way back to IDLE is held for 4 cycles. The model relies on this being
   far shorter than the 8 blocks (about 56 core cycles at Gen 3) that lock or a count needs,
   so that a receiver gains nothing from a partner that is retraining.

Cases for the bench
~~~~~~~~~~~~~~~~~~~

Each counterexample that a model found on the way to these rules, and the one corner that
the lane model adds on purpose (M8), is a case for the top-level testbench.

====  ==================================================  ==================================================
Case  Model finding                                       Bench case
====  ==================================================  ==================================================
M1    With two decode results per lane, the leading lane  Skew of 100 ns and of 120 ns, ``portP_rx_ready``
      completes a third block while the pair being read   low for 20 cycles in the middle of a block pair,
      waits for the port bus.                             correctable errors in three consecutive blocks of
                                                          the leading lane. Each block is corrected at its
                                                          own location.
M2    With ``core_rx_ready`` high at 2 free words, the    Skew of 120 ns, ``portP_rx_ready`` low for 13
      skid entries overwrite an unread word.              cycles (no loss) and for 200 cycles (whole blocks
                                                          lost, counted in the port's ``UNCORRECTABLE``
                                                          counter).
M3    Without the overflow pulse, an overflow right       ``portP_rx_ready`` low from just after a SKIP
      after a SKIP ordered set drops the whole interval.  ordered set until after the next one (over 16 FEC
      The two markers merge into one, the block count     blocks). The lost blocks are counted and flagged,
      stays 16, and the loss is not seen.                 and no later block is merged with a block of
                                                          another number.
M4    IDLE waiting for ``phy_rx_signal`` deadlocks two    Both ends start in IDLE with electrical idle on
      partners from reset.                                the line. Both train to DATA.
M5    A lane that leaves IDLE before it has seen the      Retrain the partner from SLOS2, TS1 and TS2 with
      partner's electrical idle meets a partner still     short timers. No lane receives a set more than one
      stepping down from TS1.                             training step ahead of its own state.
M6    Without the port retrain, one lane of a port stays  Retrain one lane of a port in DATA through
      in DATA and the port never returns.                 ``LANE_CONTROL``. Both lanes retrain and
                                                          ``portP_link_up`` returns.
M7    A step from DATA straight to IDLE changes three     Assert on ``core_sts_state`` that every change
      bits of the state code.                             flips one bit, in every retrain run.
M8    ``core_ctl_data_go`` rises in the cycle in which    Break block lock on one lane in the cycle in which
      one lane loses lock, and the other lane enters      ``core_ctl_data_go`` rises. The port comes up
      DATA alone.                                         after one retrain.
====  ==================================================  ==================================================

Reference model
~~~~~~~~~~~~~~~

model/brubru_model.py is the reference model of the line format, in Python 3.11 with the
standard library alone. It covers GF(2^8) and the RS(99,97) encoder and decoder for the two
interleaved codewords of an FEC block, the scrambler, block framing and PHY words at both
rates, the ordered sets, a lane's stream in the data state with its SKIP ordered sets and
seeds, and striping and merging across a port, bonded (with lane reversal) and single-lane.
It also has the aligner's block-lock rule and a bit-serial header search that returns the
lock offset and polarity. It leaves out the loss of lock and checks no SKIP schedule on
receive.

``make reference`` runs its tests in tests/model/, and ``make cases`` rewrites the case
files in tests/cases/ through model/gen_cases.py. A test fails when a committed case file
differs from what the generator writes.

A double error in one codeword is never taken for a clean codeword. Two error positions map
the 255 x 255 pairs of error values one to one onto the syndrome pairs that are not single
errors at those two positions, so exactly 97 x 255 of them look like a single error
elsewhere. The decoder therefore flags 158 in 255 double errors and miscorrects 97 in 255
(38%). A bench that injects double errors must accept both outcomes, and the FEC case file
records which one each of its double errors gives.

==============================================  ===============================================
Case file                                       Contents
==============================================  ===============================================
``fec_blocks.txt``                              23 received FEC blocks (idle, clean, single
                                                errors in data, parity and tag bytes of each
                                                codeword, one error in each codeword, flagged
                                                and miscorrected double errors) with the
                                                expected output and each codeword's status
``fec_encode.txt``                              8 blocks before and after the encoder
``scrambler_keystream.txt``                     32 entries of keystream from each of 7 seeds,
                                                with the state after each entry
``ordered_sets.txt``                            the 64 data bits of every ordered set
``lane_stream_entries.txt``                     17 FEC blocks, before scrambling
``lane_stream_gen3_words.txt``                  the Gen 3 PHY words that carry those blocks,
                                                with SKIP ordered sets before blocks 0 and 16
``lane_stream_gen2_words.txt``                  the same at Gen 2
``stripe_bonded_slots.txt``                     141 port slots (3 block pairs) with idle gaps
``stripe_bonded_lanes.txt``                     both lanes' encoded blocks for those slots
``stripe_single_slots.txt``                     69 port slots (3 blocks) with idle gaps
``stripe_single_lanes.txt``                     the lane's encoded blocks for those slots
==============================================  ===============================================
