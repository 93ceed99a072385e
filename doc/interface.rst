Brubru-LL interface
===================

This is what you see at the ports and registers of ``brubru_ll``, and at the ports of the
lane partition ``brubru_lane``. The line format, training and the block's internals are
in the Brubru-LL specification.

Top ports
---------

``N`` is the lane number (0 to 3) and ``P`` the port number (0 or 1). Port 0 uses lanes 0
and 1, port 1 lanes 2 and 3.

========================  =====  =====  ===========  ===================================
Port                      Dir    Width  Clock        Use
========================  =====  =====  ===========  ===================================
``rx_clkN``               in     1                   recovered receive clock of lane N
``tx_clkN``               in     1                   transmit clock of lane N
``rx_rst_nN``             in     1      async        receive reset of lane N, active low
``tx_rst_nN``             in     1      async        transmit reset of lane N, active low
``phy_rx_dataN``          in     32     ``rx_clkN``  received word, bit 0 earliest
``phy_rx_validN``         in     1      ``rx_clkN``  the word counts
``phy_rx_signalN``        in     1      async        the PHY detects a signal
``phy_tx_dataN``          out    32     ``tx_clkN``  transmitted word, bit 0 earliest
``phy_tx_idleN``          out    1      ``tx_clkN``  electrical idle
``phy_rateN``             out    1      ``tx_clkN``  1 for Gen 3, 0 for Gen 2
``core_clk``              in     1                   core clock, 1.0625 GHz
``core_rst_n``            in     1      async        core reset, active low
``portP_rx_data``         out    64     core         received payload word
``portP_rx_valid``        out    1      core         word valid
``portP_rx_ready``        in     1      core         transport layer takes the word
``portP_tx_data``         in     64     core         payload word to send
``portP_tx_valid``        in     1      core         word valid
``portP_tx_ready``        out    1      core         the port takes the word
``portP_link_up``         out    1      core         both lanes (or the single lane) in data
``cfg_clk``               in     1                   register port clock, 100 MHz
``cfg_rst_n``             in     1      async        register port reset, active low
``reg_req``               in     1      ``cfg_clk``  request, four-phase
``reg_write``             in     1      ``cfg_clk``  1 for a write
``reg_addr``              in     12     ``cfg_clk``  byte address, bits 1:0 ignored
``reg_wdata``             in     32     ``cfg_clk``  write data
``reg_ack``               out    1      ``cfg_clk``  acknowledge, four-phase
``reg_error``             out    1      ``cfg_clk``  the access failed, valid with ack
``reg_rdata``             out    32     ``cfg_clk``  read data, valid with ack
``scan_en``               in     1                   scan shift enable, 0 in function
``test_mode``             in     1                   reset bypass, 0 in function
``scan_in``               in     72     scan clock   one bit per chain
``scan_out``              out    72     scan clock   one bit per chain, low in the RTL
========================  =====  =====  ===========  ===================================

Port buses
~~~~~~~~~~

Both directions of a port bus transfer one word in each ``core_clk`` cycle in which valid
and ready are both high. Once valid is high it stays high, with the data unchanged, until
the word is taken. Ready may change at any time. Words appear on ``portP_rx_data`` in the
order in which the far end took them on its ``portP_tx_data``, with no word added, lost or
duplicated, except for blocks dropped as uncorrectable. Byte *k* of a word is bits 8k+7:8k.

``portP_tx_ready`` is low while the port's link is down, while any logic behind it is in
reset, and during the slots of each SKIP ordered set. ``portP_rx_valid`` is low while the
link is down. A word accepted on ``portP_tx_data`` reaches the PHY pins within the
transmit latency bound, and is never held back waiting for the next word.

``portP_rx_ready`` may stay low for up to 40 consecutive cycles, at any lane skew up to 120
ns, with no loss, as long as each such stall follows at least 60 cycles with
``portP_rx_ready`` high. With shorter high spells between stalls the transport layer takes
less than a full Gen 3 port receives, and an elastic buffer can overflow, as it can in a
longer stall. The blocks lost that way are dropped whole, and the rest of the stream
continues in order from the next block that follows a SKIP ordered set. Each such restart
of the port counts one in ``UNCORRECTABLEP`` and sets two of the port's bits in
``ERROR_STATUS``, uncorrectable block (bit 8+P) and block numbering restart (bit 10+P).
Blocks lost inside an elastic buffer never reach the top and are not counted one by one.

Words in flight when a port's link goes down are lost. Nothing is promised about words
received between a bit slip on the line and the loss of block lock that it causes.

``portP_link_up`` rises once both lanes of the port (or its single lane) are in the data
state and have made their first transmit read, within 4 ``core_clk`` cycles of the later
read, and falls when either leaves the data state. A lane makes that read, which takes its
first SKIP ordered set, 195.8 to 207.3 ns after it enters the data state at Gen 3 and 192.6
to 208.9 ns at Gen 2, from the ``core_clk`` edge of the entry to the ``tx_clk`` edge of the
read (specification, Common start). The port delivers received words from the first SKIP
ordered set that reaches each lane after the lane enters the data state. A link partner
must therefore send its first SKIP ordered set at least 190 ns after it enters its own data
state, as this block does, so that a port whose lanes are skewed by up to 120 ns has
entered the data state when that set arrives. Words that a partner sends earlier than that
can be lost.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``cfg_clk``. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until
``reg_ack`` rises. ``reg_error`` and ``reg_rdata`` are valid while ``reg_ack`` is high. The
requester then drops ``reg_req``, and the block drops ``reg_ack``. The next request may be
raised once ``reg_ack`` is low. The request and acknowledge cross to ``core_clk`` as
synchronized levels with the address and data held stable.

While ``core_rst_n`` holds the core domain in reset, every request is acknowledged within
4 ``cfg_clk`` cycles with ``reg_error`` set and ``reg_rdata`` zero, and has no effect. A
request that ``cfg_clk`` first samples at the first edge after ``core_rst_n`` rises is held
for one cycle and then carried out. If the release resolves one cycle late in its
synchronizer, that request is refused with ``reg_error`` instead, and it has no effect. A
request first sampled at a later edge is carried out. A read of an unmapped address, or a
write to a read-only register or an unmapped address, sets ``reg_error``, returns zero and
has no effect.

Registers
---------

All registers are 32 bits. Unlisted bits read zero and ignore writes.

=======  ====================  ======  ==========  ===================================
Address  Name                  Access  Reset       Fields
=======  ====================  ======  ==========  ===================================
0x000    ``ID``                RO      0x42424C4C  block identifier
0x004    ``LANE_CONTROL``      RW      0x00000100  [3:0] lane enable; [8] rate, 1 for
                                                   Gen 3; [9] short training timers;
                                                   [19:16] retrain, write 1 to request,
                                                   reads 0
0x008    ``PORT_CONTROL``      RW      0x00000000  [0] port 0 single lane; [1] port 1
                                                   single lane; [4] port 0 uses its
                                                   upper lane; [5] port 1 uses its
                                                   upper lane
0x010    ``LANE0_STATUS``      RO                  [2:0] state code; [3] block lock;
                                                   [4] polarity inverted; [5] partner
                                                   lane; [6] training done, 1 only in
                                                   TS2 from the cycle in which the
                                                   lane may enter DATA, 0 in every
                                                   other state (DATA included)
0x014    ``LANE1_STATUS``      RO                  as lane 0
0x018    ``LANE2_STATUS``      RO                  as lane 0
0x01C    ``LANE3_STATUS``      RO                  as lane 0
0x020    ``PORT_STATUS``       RO                  [0] port 0 link up; [1] port 1 link
                                                   up; [4] port 0 lanes reversed; [5]
                                                   port 1 lanes reversed
0x030    ``ERROR_STATUS``      RW1C    0           [3:0] receive overflow, per lane;
                                                   [7:4] transmit underrun, per lane,
                                                   while the lane's port link is up;
                                                   [9:8] uncorrectable block, per port,
                                                   set with every count of
                                                   ``UNCORRECTABLEP``; [11:10] block
                                                   numbering restart, per port, set at
                                                   each restart of the port (an
                                                   elastic-buffer overflow on either
                                                   lane in use, a short block, or a
                                                   marker out of place); [15:12] seed
                                                   mismatch, per lane
0x040    ``CORRECTED0``        RO      0           codewords corrected on lane 0
0x044    ``CORRECTED1``        RO      0           lane 1
0x048    ``CORRECTED2``        RO      0           lane 2
0x04C    ``CORRECTED3``        RO      0           lane 3
0x050    ``UNCORRECTABLE0``    RO      0           blocks dropped on port 0
0x054    ``UNCORRECTABLE1``    RO      0           blocks dropped on port 1
0x060    ``RETRAINS0``         RO      0           retrains of lane 0
0x064    ``RETRAINS1``         RO      0           lane 1
0x068    ``RETRAINS2``         RO      0           lane 2
0x06C    ``RETRAINS3``         RO      0           lane 3
=======  ====================  ======  ==========  ===================================

Counters are 32 bits and wrap. A read returns a value that the counter held in one cycle.

Each ``RETRAINSn`` counts the retrains that lane n starts, whatever their cause: the line,
software, the training time-out, a reset of the lane's domains, or, from 2.2, a retrain of
the other lane of a bonded port (coupled retrain). So a retrain of one lane of a bonded
port counts once on each of its two lanes. A lane that is already on its way to IDLE or
waits in it takes no retrain and counts none.

Requests that meet
~~~~~~~~~~~~~~~~~~

Only one register access is in flight at a time. These are the cases in which an access
meets an event inside the block on one register:

* A write of 1 to an ``ERROR_STATUS`` bit in the cycle in which the event sets that bit
  leaves the bit set: the event wins.
* From version 1.1, the per-lane bits of ``ERROR_STATUS`` (receive overflow, transmit
  underrun, seed mismatch) are set only by real events. A lane's receive reset, transmit
  reset or retrain sets none of them, whatever number of events came before, and an event
  in the first cycle after such a reset ends is still set. Up to version 2.4 such a reset
  could still set a transmit underrun bit of its port in a rare phase (review case E48). ``core_rst_n`` clears the
  register. Version 1.0 could set the seed-mismatch bit after a receive reset or a
  retrain, and the underrun bit after a transmit reset, when an odd number of those
  events had come before (the specification's event toggles).
* A counter read in the cycle of an increment returns the value before or after it; the
  order is free.
* A retrain request to a lane that is already retraining has no further effect.
* A write to ``LANE_CONTROL`` that changes the rate while a lane is enabled takes effect
  at that lane's next pass through IDLE. Change the rate only with the lanes disabled.

Partition ports
---------------

``brubru_lane`` has the top's PHY ports without the lane number on its west edge, and the
core ports on its east edge. Every port is registered inside the partition.

==========================  ===  =====  ==================================================
Port                        Dir  Width  Use
==========================  ===  =====  ==================================================
``core_rx_data``, ``_tag``  out  64, 2  received entry, descrambled, before correction
``core_rx_valid``           out  1      an entry is sent in this cycle
``core_rx_block_start``     out  1      the entry is E0 of an FEC block
``core_rx_after_skip``      out  1      the entry is the first after a SKIP ordered set
``core_rx_ready``           in   1      the top can take entries; it takes every entry
                                        sent up to 2 cycles after it drops ready
``core_tx_data``, ``_tag``  in   64, 2  entry to send, E23 with parity bytes zero
``core_tx_valid``           in   1      an entry is given in this cycle, against a credit
``core_tx_block_start``     in   1      the entry is E0 of an FEC block
``core_tx_ready``           out  1      one credit is granted in this cycle
``core_ctl_enable``         in   1      lane enabled
``core_ctl_rate``           in   1      1 for Gen 3
``core_ctl_short_timers``   in   1      shortened training timers
``core_ctl_lane``           in   1      lane number within the port, sent in TS1 and TS2
``core_ctl_retrain``        in   1      retrain request, one cycle
``core_ctl_data_go``        in   1      enter the data state from TS2
``core_ctl_start_go``       in   1      leave IDLE once ready (2.2)
``core_ctl_start_count``    in   5      block count of the port's start, from the lower
                                        lane of a bonded port (2.2)
``core_sts_state``          out  3      state code
``core_sts_block_lock``     out  1      receive block lock
``core_sts_polarity``       out  1      received polarity inverted
``core_sts_partner_lane``   out  1      lane number received in TS1 and TS2
``core_sts_train_done``     out  1      ready to enter the data state
``core_sts_start_ready``    out  1      ready to leave IDLE (2.2)
``core_sts_block_count``    out  5      blocks requested since the transmit pattern
                                        started, modulo 32 (2.2)
``core_sts_tx_started``     out  1      the transmit side has made its first FIFO read
                                        in the data state (2.2)
``core_sts_rx_overflow``    out  1      one cycle for each elastic-buffer overflow in the
                                        data state; none for a reset or a retrain (1.1)
``core_sts_tx_underrun``    out  1      one cycle for each request that finds the
                                        transmit FIFO dry in the data state; none for a
                                        reset or a retrain itself (1.1). After the port's
                                        link goes down the FIFO can run dry in its last
                                        data-state cycles, and the top ignores those
                                        pulses (2.5)
``core_sts_seed_mismatch``  out  1      one cycle for each SKIP_END seed that disagrees;
                                        none for a reset or a retrain (1.1)
``core_sts_retrain``        out  1      one cycle when a retrain starts
``scan_en``, ``test_mode``  in   1      as at the top
``scan_in``, ``scan_out``   in,  14     one bit per chain
                            out
==========================  ===  =====  ==================================================

The top sends E0 of block *k* to both lanes of a bonded port in the same cycle, so both
partitions count the SKIP schedule from the same block. It raises ``core_ctl_start_go`` on
both lanes of a bonded port in the same cycle and gives both the lower lane's
``core_sts_block_count`` as ``core_ctl_start_count``, so that both lanes start their
transmit patterns together and make their first read at the same block count. From 2.2 the
partition has these five ports more than 2.1, on its east edge; its outline is 2.1's.
