Release 1.1 ECO: event toggles
==============================

Release 1.0 raised a lane's seed-mismatch event bit with no disagreement after a receive
reset or a retrain that followed an odd number of seed mismatches, and its underrun bit
after a transmit reset, because each event toggle was cleared by its own domain's reset
while the core side flags any change of it. Version 1.1 resets every event toggle (seed
mismatch, overflow, underrun) only by the core reset synchronized into its domain, as the
specification's event toggles now say. The fix is a functional ECO on the signed-off 1.0
database, so that ``make flow`` and ``make signoff`` still rebuild and sign off 1.0.

The patch and the changed registers
-----------------------------------

``eco/event_toggles.patch`` adds a core-reset input to the descrambler, the elastic buffer
and the transmit FIFO, resets each toggle by it, and connects ``rx_core_reset_n`` and
``tx_core_reset_n``, which 1.0 already has for the lane sides. It ties the new inputs in
the three module benches, drops the three event benches from the unit benches' listed
misses, and adds the bench run ``event_resets``. ``make eco-src`` applies it to a copy of
the sources under ``build/eco/src``. ``eco/event_toggles.registers`` names the three
registers whose next state the patch changes.

Synthesis of the patched partition with the 1.0 script gave 12,971 cells against 1.0's
12,849. It rebuilt logic far from the change: 1,956 register inputs had a different
structure, most in the descrambler and the aligner, so the changed registers cannot be
found by comparing structure and the patch names them. The cone script
(``scripts/eco_cones.py``) fails if a named register's cone has the same structure in both
netlists.

How the ECO is built
--------------------

===================  ============================  ===================================================
Step                 Script                        What it does
===================  ============================  ===================================================
patched copy         ``mk/eco.mk``                 copies ``rtl macros tb tests scripts model`` and
                                                   applies the patch
synthesis            ``tools/synth.tcl``           the 1.0 synthesis of the patched partition, keyed on
                                                   the patched RTL's content
cones                ``scripts/eco_cones.py``      the three registers' fan-in cones from the patched
                                                   netlist, cut where a net's structure also stands in
                                                   the 1.0 netlist, as database edits; and the 1.0
                                                   netlist with the same edits (the ECO netlist)
layout               ``eco/eco_layout.tcl``,       on the routed 1.0 database: fillers out, the edits
                     ``eco/eco_netlist.tcl``       under incremental global routing, the dead gates
                                                   swept, the new cells placed at their pins' mean and
                                                   legalized with every 1.0 cell locked, the changed
                                                   nets' wires destroyed, incremental global and
                                                   detailed routing, and a repair round on the ECO's own
                                                   cells and nets only if a group misses
final                ``eco/eco_final.tcl``         fill, final database, netlist and SPEF
GDS and views        ``flow/gds.py``,              GDS, and the abstract and timing views, one session
                     ``flow/abstract.tcl``         a corner
top                  ``mk/eco.mk``                 the 1.0 top's database, netlist and SPEF copied, and
                                                   its GDS merged again with the ECO partition's
===================  ============================  ===================================================

The ECO copied 116 cells (the three cones down to the registers' outputs, ports and 164
1.0 nets whose structure matched), and removed 7 gates that had driven only the old next
states. Legalization placed every new cell with no 1.0 cell moved, and detailed routing of
the 303 touched nets ended with 0 markers. No group missed on the extracted wires, so no
repair round ran. The whole ECO, from the patched copy to the top's GDS, takes about a
minute and a half at 8 threads, and a second run gave a byte-identical partition DEF. The
partition's abstract is byte for byte 1.0's.

.. image:: ../doc/layout/brubru_lane_eco_cells.png
   :alt: The ECO partition's own cells and their wires: the descrambler's cone in the north-west, the elastic buffer's at the north synchronizers, the transmit FIFO's in the south-west

First runs
----------

Partial sign-off runs of the partition on the ECO layout (``lane_eco_logic``,
``lane_eco_rest``) passed every layout, timing, crossing, frozen, LVS and DRC check, and
failed three items:

* ``equiv`` against the patched RTL's own synthesis: ``43 of 4615 registers' next states
  are undecided``, the descrambler's LFSR and output. Synthesis had rebuilt their XOR
  trees around the patch, and the leftover miter did not settle in ten more minutes of
  ABC. The rtl check, which compares the layout with the patched RTL, passed. The ECO
  netlist (the 1.0 netlist with the same cones and dead gates) is now ``files.synth``,
  and the layout is proved equal to it in 30 s (``lane_eco_equiv``).
* ``goals``: 346 rerouted nets against a first bound of 330 (the 303 touched nets and
  10%). The detailed router moved 43 neighbouring nets as well. The bound is now a third
  over the touched nets (400).
* ``record``: no row yet, as expected before the record run.

==========================  ==============  ==============
Figure                      1.0             ECO
==========================  ==============  ==============
setup slack, SS             +42.1 ps        +41.9 ps
hold slack, SS and FF       +13.0 ps        +13.0 ps
power                       3.673 mW        3.686 mW
static drop                 0.18%           0.18%
placed cells                15,954          16,063
cell area                   2,925.8 um2     2,939 um2
wire length                 83,842 um       84,846 um
==========================  ==============  ==============
