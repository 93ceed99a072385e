Release 1.0 runs
================

The release was rebuilt from a clean clone of the repository, with an empty build folder
of its own, and signed off with the release bars.

Rebuild from a clean checkout
-----------------------------

A clone of cb731f1 ran ``make signoff SIGNOFF_FLAGS="--release --record"``. It rebuilt
both levels from synthesis to GDS, wrote the hand-off views, and ran the project's own
checks, in 632 s of wall time (14:26:59 to 14:37:31, 8 threads for the flow). The rebuilt
top's DEF was byte for byte the one that the closing runs signed off, and every view
equalled the committed one in ``views/``. All seven own checks passed::

  gray_buses: PASS, 5 Gray buses in the partition and 20 in its copies at the top, ...
  clocks: PASS, core_clk within 595 ps and 100 ps, each lane clock within 350 ps and 80 ps, ...
  slvt_share: PASS, SLVT at most 32% of the cells of each level
  flat_timing: PASS, setup and hold in func and shift modes at the slow and fast corners
  scan_shift: PASS, 72 chains shifted, every scan flop on a chain
  four_state: PASS, no control output unknown after reset, and no data bit unknown while ...
  netlist_latency: PASS, the latency run passes on every netlist within the latency goals

The sign-off step stopped at once, because a release compares its figures with the
committed record and cannot write it in the same run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The closing runs' figures were then committed to ``runs/signoff.csv`` (2626d26 for the
partition, 789d479 for the top), the clone was brought up to each of those commits, which
change no layout input, and each level was signed off on the rebuilt layouts with
``signoff run signoff/NAME.toml -j 4 --release``. ``make signoff`` passes ``SIGNOFF_FLAGS``
to both runs, so a release is made with ``SIGNOFF_FLAGS=--release`` alone, once the
record holds the figures.

Release sign-off
----------------

===========  ========  ==========  ==========================================================
Level        Commit    Time        Verdict
===========  ========  ==========  ==========================================================
brubru_lane  2626d26   1,945 s     SIGNOFF PASS, 29 passed; faults 1 of 1, record 31 of 31
brubru_ll    789d479   4,230 s     SIGNOFF PASS, 31 passed; faults 7 of 7, record 31 of 31
===========  ========  ==========  ==========================================================

The top's run ended::

  PASS  faults       7 of 7 items passed, 240 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_ll: 31 passed; not applicable: lock, frozen, antenna

The lock check was not applicable in the clone, which stands outside the project's usual
place and finds no locked limits to compare. The limits themselves are the committed ones,
which equal the locked files.

Continuous integration
----------------------

``.ci/run`` ran in a clean clone of cb731f1 with an empty home folder, with
``CI_PARALLEL=2`` in place of 3 so as to share the machine with the closing top run. It
passed in 12 min 45 s (14:11:20 to 14:24:05)::

  ci: passed
  ci: end 14:24:05

Run again in a clean clone of cf1a3dc, which holds the release records, with the default
``CI_PARALLEL=3``, it passed in 11 min 50 s (16:34:00 to 16:45:50).

Release 1.0 again, beside 1.1
-----------------------------

With the 1.1 ECO in the repository, a clean clone of 886a8db, placed beside the project's
checkout with an empty build folder of its own, ran ``make signoff SIGNOFF_FLAGS=--release``
from 20:13:10 to 22:14:33 (7,283 s). It rebuilt both 1.0 levels and their views (7 min),
signed off the partition (33 min) and the top (76 min) with the release bars and the
locked limits compared, and ran the seven own checks::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 6 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_lane: 30 passed; not applicable: frozen, macros, antenna, levels
  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 222 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS brubru_ll: 32 passed; not applicable: frozen, antenna
  netlist_latency: PASS, the latency run passes on every netlist within the latency goals

The commits after 886a8db change no RTL, constraint, flow script, configuration or view of
1.0. They add the ECO's patch, designs, configurations, views and checks, and change
documents, the specification's reset section and design review among them.
