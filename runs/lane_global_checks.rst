Lane partition, CI checks after global placement
================================================

``make ci-flow`` builds the partition from a clean folder through global placement and
then checks it. On the RTL and constraints of c5bf176 three checks pass and one fails::

  check: constraints match their objects passed
  check: every endpoint constrained FAILED, 32 found
  check: blocks placed legally passed
  check: every supply connected passed

The 32 endpoints fall into three groups (``build/ci-flow/brubru_lane/check_setup.rpt``):

* ``scan_out[0]`` to ``scan_out[11]``. The functional SDC cuts them with
  ``set_false_path``, which leaves them without a check.
* The ``SI`` pin of the first flop of each chain (12 pins), which ``scan_in`` drives
  with no input delay in the functional mode.
* The first stage of each reset synchronizer and of the ``phy_rx_signal`` synchronizer
  (8 pins). These paths are timed against their ``set_max_delay`` (905.6 ps of slack on
  ``core_rst_n``), but they have no hold check, and the timer counts them as
  unconstrained.

Sign-off's ``constrained`` check reads the same timer, so these are faults of the
constraints rather than of the check. They are left to the constraints, for example
output delays on ``scan_out`` and input delays on ``scan_in`` in the functional mode,
and a hold bound on the asynchronous inputs.

Each check was also seen to fail once on a faulty input: an SDC with a query for a port
that does not exist, a supply pin of one cell disconnected, and an SRAM of the top moved
off the row grid by one database unit. ``make ci-equivalence`` proves the partition's netlist
after global placement equal to the RTL in about 20 seconds. With one AND2 of that
netlist changed to an OR2 it ended INCONCLUSIVE (exit 2) when its budget ran out after
11 minutes, which fails the target too, since only exit 0 passes.

After
-----

The constraints then gave the asynchronous pins an input delay from ``core_clk`` before
their bounds, and handled the scan ports (527a253 and later). On the partition of
8f40ec3 all four checks pass::

  check: constraints match their objects passed
  check: every endpoint constrained passed
  check: blocks placed legally passed
  check: every supply connected passed
  check: 4 of 4 checks passed

``signoff run --early`` on the same ``global.def`` passes its lock, placement (taps),
exceptions, constrained and sdc checks.
