Own checks on the routed layouts
================================

``make checks`` ran on the routed partition and top of b62083c (the layout that the
partition's signed-off run used, and the top of the same commit), at the slow and fast
corners with parasitics extracted from each level. Each script first ran its own bad
cases from ``tests/cases/checks/``, and each of those failed as it should.

Gray buses
----------

One row for each Gray bus of the partition, whose own database gives the figures of all
four copies: source and destination clocks, bits, worst delay from launch flop to first
synchronizer stage against its 700 ps bound, and bit-to-bit spread against 150 ps::

  Database: build/brubru_lane/final.odb, extracted parasitics, propagated clocks
  The partition is one hardened block, so its own database gives the figures of every copy (u_lane0, u_lane1, u_lane2, u_lane3). The top only shifts the clock at each copy's pins, which moves all bits of a bus alike.
  u_rx_buffer.u_read_pointer_sync  slow  core_clk to rx_clk  6  118.6  700  4.5  150  0.0
  u_rx_buffer.u_read_pointer_sync  fast  core_clk to rx_clk  6  55.2  700  2.0  150  0.0
  u_rx_buffer.u_write_pointer_sync  slow  rx_clk to core_clk  6  107.4  700  0.9  150  0.2
  u_rx_buffer.u_write_pointer_sync  fast  rx_clk to core_clk  6  49.8  700  0.6  150  0.1
  u_state_tx_sync  slow  core_clk to tx_clk  3  158.8  700  19.7  150  0.0
  u_state_tx_sync  fast  core_clk to tx_clk  3  76.2  700  9.0  150  0.0
  u_tx_fifo.u_read_sync  slow  tx_clk to core_clk  6  218.3  700  29.6  150  0.0
  u_tx_fifo.u_read_sync  fast  tx_clk to core_clk  6  102.2  700  13.3  150  0.0
  u_tx_fifo.u_write_sync  slow  core_clk to tx_clk  6  108.7  700  1.6  150  0.0
  u_tx_fifo.u_write_sync  fast  core_clk to tx_clk  6  50.5  700  1.2  150  0.0
  gray_buses: PASS, 5 Gray buses, delay at most 700 ps and spread at most 150 ps

Clocks, measured flat
---------------------

Late arrivals with the 5% derate, from each clock's top pin (``core_clk``) or partition
pin (lane clocks) to every flop and SRAM clock pin::

  Top: sign-off run in build/signoff/brubru_ll. Partition: sign-off run in build/signoff/brubru_lane.
  slow  cfg_clk  75  top  100.9  -  3.5  -
  slow  core_clk  13542  top and 4 partitions  234.7  595  31.4  100
  slow  rx_clk0  2200  within u_lane0  161.5  350  11.0  80
  slow  rx_clk1  2200  within u_lane1  161.4  350  11.0  80
  slow  rx_clk2  2200  within u_lane2  161.4  350  11.0  80
  slow  rx_clk3  2200  within u_lane3  161.4  350  11.0  80
  slow  tx_clk0  378  within u_lane0  97.7  350  2.8  80
  slow  tx_clk1  378  within u_lane1  97.7  350  2.8  80
  slow  tx_clk2  378  within u_lane2  97.6  350  2.8  80
  slow  tx_clk3  378  within u_lane3  97.7  350  2.8  80
  fast  cfg_clk  75  top  57.4  -  3.3  -
  fast  core_clk  13542  top and 4 partitions  141.0  595  19.3  100
  fast  rx_clk0  2200  within u_lane0  99.3  350  9.4  80
  fast  rx_clk1  2200  within u_lane1  99.2  350  9.4  80
  fast  rx_clk2  2200  within u_lane2  99.2  350  9.4  80
  fast  rx_clk3  2200  within u_lane3  99.2  350  9.4  80
  fast  tx_clk0  378  within u_lane0  59.4  350  2.5  80
  fast  tx_clk1  378  within u_lane1  59.3  350  2.6  80
  fast  tx_clk2  378  within u_lane2  59.3  350  2.5  80
  fast  tx_clk3  378  within u_lane3  59.3  350  2.5  80
  clocks: PASS, core_clk within 595 ps and 100 ps, each lane clock within 350 ps and 80 ps

Flat timing
-----------

Both netlists linked, each partition copy with its own parasitics. Columns are mode,
corner, check, endpoints, WNS (ps), TNS (ps) and failing endpoints::

  Top: sign-off run in build/signoff/brubru_ll. Partition: sign-off run in build/signoff/brubru_lane. Clocks propagated.
  func  slow  setup  49797  46.6  0.0  0
  func  slow  hold  48315  38.1  0.0  0
  func  fast  setup  49797  223.1  0.0  0
  func  fast  hold  48315  12.2  0.0  0
  shift  slow  setup  48676  4476.4  0.0  0
  shift  slow  hold  48676  -5.0  -32.8  12
  shift  fast  setup  48676  5088.8  0.0  0
  shift  fast  hold  48676  -22.0  -803.7  68
  flat_timing: FAIL, setup and hold in both modes at the slow and fast corners
  miss: shift slow hold: WNS -5.0 ps, TNS -32.8 ps over 12 endpoints, worst from u_lane1/u_rx_buffer.write_code[4]$_DFFE_PP_/QN to u_lane1/u_rx_buffer.u_write_pointer_sync.meta[4]$_DFF_P_/D
  miss: shift fast hold: WNS -22.0 ps, TNS -803.7 ps over 68 endpoints, worst from u_lane1/u_rx_buffer.write_code[4]$_DFFE_PP_/QN to u_lane1/u_rx_buffer.u_write_pointer_sync.meta[4]$_DFF_P_/D

The shift-mode hold miss runs from the partitions' Gray pointer launch flops to the first
synchronizer stage. In shift every clock port carries the scan clock, and ``core_clk``
reaches the partition pins about 90 ps after the lane clocks, which neither level's own
sign-off can see. It stays open in ``signoff/pending``. Two fixes are possible: a shift-mode
source latency on the partition's ``core_clk`` pin, so that its hold repair covers the
offset, or a written hold exception on those D pins in shift, where ``scan_en`` selects
the scan input.

Scan, four states and latency on the netlists
---------------------------------------------

::

  72 chains, 23839 of 23839 scan flops, lengths 71 to 366
  scan_shift: PASS, 72 chains shifted, every scan flop on a chain

  Netlists: the top's final build/signoff/brubru_ll/layout/final.v and the partition's final build/signoff/brubru_lane/layout/final.v, cells from Liberty without delays
  16 control outputs, 0 ever unknown after reset; 128 of 384 data bits unknown at the end
  four_state: PASS, no control output unknown after reset

  RTL  PASS  20.892  19.952
  partition's final netlist  PASS  20.892  19.952
  top's final and partition's final netlists  PASS  20.892  19.952
  netlist_latency: PASS, the latency run passes on every netlist within the latency goals

The latency columns are the receive and transmit latency in ns (bounds 24.656 and 20.328).
