Own checks on the closing layouts
=================================

``make checks CHECKS_OUT=build/checks/closing`` ran on the closing layouts of c7984c3,
reading each level's netlist and parasitics from its closing sign-off run
(``closing.rst``), at the slow and fast corners. Each script first ran its own bad cases
from ``tests/cases/checks/``, and each of those failed as it should. All seven checks
passed. Sign-off's faults check saw each of them fail on a planted fault (1 of 1 in the
partition, 7 of 7 at the top, ``signoff run ... --only faults`` on the layouts of 5a55a6e,
which are the closing ones).

Gray buses
----------

The partition's own database gives the figures that its sign-off sees, at the slow
corner::

  bus                               corner  crossing            bits  delay ps  limit  spread ps  limit  capture skew ps
  u_rx_buffer.u_read_pointer_sync   slow    core_clk to rx_clk  6     147.2     700    13.6       150    0.7
  u_rx_buffer.u_write_pointer_sync  slow    rx_clk to core_clk  6     292.3     700    12.7       150    0.2
  u_state_tx_sync                   slow    core_clk to tx_clk  3     254.6     700    53.1       150    0.0
  u_tx_fifo.u_read_sync             slow    tx_clk to core_clk  6     402.9     700    11.8       150    0.2
  u_tx_fifo.u_write_sync            slow    core_clk to tx_clk  6     149.8     700    8.0        150    0.5

Flat, each copy where the top places it, with its own parasitics. Lane 0 at the slow
corner; the other three copies are within 0.1 ps of it::

  u_lane0  u_rx_buffer.u_read_pointer_sync   slow    core_clk to rx_clk0  6     145.5  700    15.2    150    pass
  u_lane0  u_rx_buffer.u_write_pointer_sync  slow    rx_clk0 to core_clk  6     289.5  700    12.6    150    pass
  u_lane0  u_state_tx_sync                   slow    core_clk to tx_clk0  3     253.3  700    56.8    150    pass
  u_lane0  u_tx_fifo.u_read_sync             slow    tx_clk0 to core_clk  6     397.5  700    12.2    150    pass
  u_lane0  u_tx_fifo.u_write_sync            slow    core_clk to tx_clk0  6     146.3  700    7.6     150    pass
  gray_buses: PASS, 5 Gray buses in the partition and 20 in its copies at the top, delay at most 700 ps and spread at most 150 ps, 40 other crossings within their bounds

The Gray-bus figures of the earlier record of b62083c (218.3 ps of delay, 29.6 ps of
spread) were taken without the wires' parasitics and are not comparable. The hold
buffers that shift mode needs (``shift_hold.rst``) account for most of the rise.

Crossings
---------

Every crossing of both levels with its bound and worst delay at the slow corner, flat,
the worst of the four copies, from ``gray_buses/crossings.tsv``. Delay and spread are in
ps, the bound in ps. Bits counts the endpoints of one copy. A level that is launched
from a pin (``phy_rx_signal``) counts from ``core_clk``.

========================  ====================================  ==============  ======  ========  ========  ========  =======
Kind                      Crossing                              Clocks          Bits    Bound     Delay     Spread    Result
========================  ====================================  ==============  ======  ========  ========  ========  =======
gray                      u_rx_buffer.u_read_pointer_sync       core, rx        6       700       145.5     15.2      pass
gray                      u_rx_buffer.u_write_pointer_sync      rx, core        6       700       289.5     12.7      pass
gray                      u_state_tx_sync                       core, tx        3       700       253.3     56.8      pass
gray                      u_tx_fifo.u_read_sync                 tx, core        6       700       397.5     12.2      pass
gray                      u_tx_fifo.u_write_sync                core, tx        6       700       146.3     7.6       pass
level                     u_init_fsm.u_rx_status_sync           rx, core        8       941       356.2               pass
level                     u_init_fsm.u_signal_sync              core, core      1       941       148.8               pass
level                     u_init_fsm.u_underrun_sync            tx, core        1       941       395.2               pass
level                     u_rx_buffer.u_data_state_sync         core, rx        1       1600      151.8               pass
level                     u_rx_buffer.u_overflow_sync           rx, core        1       941       293.1               pass
level                     u_rx_control_sync                     core, rx        3       1600      269.6               pass
level                     u_tx_control_sync                     core, tx        2       1600      271.5               pass
handshake                 u_reg_file.u_request_sync             cfg, core       1       941       355.4               pass
handshake                 u_reg_port.u_acknowledge_sync         core, cfg       1       10000     154.9               pass
storage                   u_rx_buffer.g_entry                   rx, core        92      941       658.1               pass
storage                   u_tx_fifo.g_entry                     core, tx        155     1600      1073.0              pass
held                      u_reg_file.response_fields            core, cfg       33      10000     214.4               pass
held                      u_reg_port.request_fields             cfg, core       65      941       790.2               pass
========================  ====================================  ==============  ======  ========  ========  ========  =======

Clocks, measured flat
---------------------

Late arrivals with the 5% derate, from each clock's top pin. The pins column is the
arrival at the partitions' clock pins, the top's share. Lanes 1 to 3 are within 0.1 ps
of lane 0::

  corner  clock     from      sinks  measured over         pins          insertion  limit  skew  limit  latest sink
  slow    cfg_clk   cfg_clk   75     top                   -             103.2      -      3.6   -      u_reg_port.reg_r
  slow    core_clk  core_clk  13542  top and 4 partitions  76.6 to 94.3  236.5      595    39.6  100    g_port[1].g_side
  slow    rx_clk0   rx_clk0   2200   within u_lane0        29.1          159.6      350    11.7  80     u_lane0/u_rx_buf
  slow    tx_clk0   tx_clk0   378    within u_lane0        28.4          97.5       350    2.8   80     u_lane0/u_tx_fif
  fast    cfg_clk   cfg_clk   75     top                   -             59.0       -      3.3   -      u_reg_port.reg_r
  fast    core_clk  core_clk  13542  top and 4 partitions  47.5 to 62.1  144.3      595    21.7  100    g_port[1].g_side
  fast    rx_clk0   rx_clk0   2200   within u_lane0        16.1          97.6       350    9.0   80     u_lane0/u_rx_buf
  fast    tx_clk0   tx_clk0   378    within u_lane0        16.0          58.9       350    3.0   80     u_lane0/u_tx_gea

Flat timing
-----------

Both netlists linked, each partition copy with its own parasitics. Columns are mode,
corner, check, endpoints, WNS (ps), TNS (ps) and failing endpoints::

  mode   corner  check  endpoints  WNS     TNS  failing
  func   slow    setup  49801      26.6    0.0  0
  func   slow    hold   48315      40.3    0.0  0
  func   fast    setup  49801      221.6   0.0  0
  func   fast    hold   48315      13.0    0.0  0
  shift  slow    setup  48676      4464.8  0.0  0
  shift  slow    hold   48676      41.0    0.0  0
  shift  fast    setup  48676      5083.8  0.0  0
  shift  fast    hold   48676      11.6    0.0  0

SLVT share and channels
-----------------------

::

  level        layout     cells  RVT    LVT   SLVT  other  SLVT share  limit
  brubru_lane  final.def  15954  15187  565   202   0      1.3%        32%
  brubru_ll    final.def  35123  32617  1859  647   0      1.8%        32%
  PASS  keepouts/channels: channels of 6.1, 5.9, 5.9 um between partitions (at most 12)

Scan, four states and latency on the netlists
---------------------------------------------

::

  scan_shift: PASS, 72 chains shifted, every scan flop on a chain

  data output    sampled while   samples  unknown  unknown bits
  port0_rx_data  port0_rx_valid  2262     0        -
  port1_rx_data  port1_rx_valid  2262     0        -
  phy_tx_data0   !phy_tx_idle0   3307     0        -
  reg_rdata      reg_ack         6        0        -
  Links up at 2118.3 ns, 2262 and 2262 words received on ports 0 and 1.
  four_state: PASS, no control output unknown after reset, and no data bit unknown while its valid is high

  design                                      bench  receive ns  transmit ns
  RTL                                         PASS   20.892      19.952
  partition's final netlist                   PASS   20.892      19.952
  top's final and partition's final netlists  PASS   20.892      19.952
  netlist_latency: PASS, the latency run passes on every netlist within the latency goals

The latency script notes that the RTL files are newer than each level's synthesis. The
checkout was made after the build, so the files' dates are newer while their content is
that of the build, which sign-off's equivalence and RTL checks prove.
