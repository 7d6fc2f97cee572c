=====================================================
Run 19: core rings 5 um apart on TopMetal2
=====================================================

Run 19 is one ``make signoff SIGNOFF_AT_ONCE=2`` in a fresh clone of commit 52c535b, with ``build/`` a link to an empty folder outside the checkout, on 8 threads.
Its RTL, constraints and testbench are those of run 18 (commit 457ee0f).
The flow differs from run 18's only in the core rings: the two TopMetal2 rings along the south and north sides are 5 um apart instead of 2 um, and the inner one lies 1.5 um from the core instead of 4.5 um.
The TopMetal1 rings on the west and east sides, the outer rings, the pad straps, the die and the core box are unchanged.
The own layout checks of ``make signoff`` now include ``make topmetal2-space-check``, the kit's recommended rule TM2.bR on the final GDS with seal ring and fill.

.. image:: images/r19_routed.png
   :width: 320
   :alt: Final layout, run 19

.. image:: images/r19_ring_south.png
   :width: 320
   :alt: Core rings beside the south VDD pad, run 19

The second picture (``make pictures``, ``ring_south.png``) shows 80 x 80 um of the final layout from (1930, 300) um: the VDD pad's TopMetal2 strap rising into the outer VDD ring at 325.04 to 335.04 um, the inner VSS ring at 340.04 to 350.04 um, 5 um above it, and the Metal5 straps over the frame memory macro beyond them.

The rule and why the layout broke it
====================================

TM2.bR asks 5.0 um between TopMetal2 lines where at least one line is wider than 5.0 um and they run side by side for more than 50.0 um.
The rings are 10 um wide and were 2 um apart over 3311.72 um on the south and north sides, so run 18's layout broke the rule twice, at (1990.32, 336.04) and (1990.32, 3648.08) um, the midpoints of the two gaps.
The sign-off DRC did not report it.
The kit's deck codes the rule as a separation between TopMetal2 and the parts of TopMetal2 wider than 5 um, and on the test case (``tests/cases/topmetal2_wide_space.py``), run through the kit's ``run_drc.py --table=topmetal2``, it gives one marker: the 4 um line 2 um beside a 10 um line, and none for two 10 um lines 2 um apart.
The project's check (``scripts/topmetal2_wide_space.py``) takes every TopMetal2 space or notch under 5.0 um whose projection exceeds 50.0 um and keeps it where either edge lies on the edge of a part wider than 5.0 um.

.. code-block:: text

   make topmetal2-space-check-bad (the test case)
   MARKER TM2.bR space 2.00 um over 200.00 um at (100.00, 11.00) in topmetal2_wide_space
   MARKER TM2.bR space 2.00 um over 200.00 um at (100.00, 105.00) in topmetal2_wide_space
   checked 10 TopMetal2 polygons, 7 wide parts, 3 spaces under 5.0 um with a run over 50.0 um
   FAIL TM2.bR: 2 markers in topmetal2_wide_space

   the check on a GDS of the floorplan of commit 618b66a (flow of run 18), written with the flow's def2stream
   MARKER TM2.bR space 2.00 um over 3311.72 um at (1990.32, 336.04) in lemongrass_tcon
   MARKER TM2.bR space 2.00 um over 3311.72 um at (1990.32, 3648.08) in lemongrass_tcon
   checked 491 TopMetal2 polygons, 357 wide parts, 2 spaces under 5.0 um with a run over 50.0 um
   FAIL TM2.bR: 2 markers in lemongrass_tcon

   the check on run 19's final GDS (make signoff, own layout checks)
   checked 492 TopMetal2 polygons, 357 wide parts, 0 spaces under 5.0 um with a run over 50.0 um
   PASS TM2.bR: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um in lemongrass_tcon

Run 18's final GDS was not kept, so the check ran on a GDS of 618b66a's floorplan, whose TopMetal2 rings and straps the later stages do not change; it found the same two markers that were reported against 618b66a.
The kit's ``run_drc.py --table=topmetal2`` on run 19's final GDS gives no marker (TM2.a, TM2.b and TM2.bR as the kit codes them).

Time line
=========

From the time lines that ``make signoff`` printed (UTC, 24 December):

* make signoff began 09:39:12; GDS written 10:49:15 (70 min)
* both sign-off configurations began 10:49:15; mbist ended 11:36:06, main 11:36:42
* own layout checks 10:49:15 to 10:51:35
* clock report and views 11:36:42 to 11:38:40; make signoff ended with status 0

Layout stages
=============

Placement, clock tree, routing and both rounds on the routed database gave the same cell count, cell area, wire length and timing as run 18; the rings lie on TopMetal1 and TopMetal2, above the signal layers.
The final stage again found no driver over its capacitance limit and gave LINK_LOCK's pad net its delay cell:

.. code-block:: text

   [INFO FLW-0132] 0 drivers over their capacitance limit by extraction get a buffer.
   [INFO FLW-0136] link_lock gets pad_hold_buffer_0, u_core.u_link_rx.capture_lock$_DFF_PN0_/D was -0.175 ns short of hold.
   [INFO FLW-0137] 1 pad nets get a delay cell for hold.
   [INFO FLW-0133] 4 nets routed again.

Sign-off
========

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` as run 19 wrote it is identical to run 18's: every recorded figure repeated (setup +1.127 ns, hold +0.065 ns, 21,994 cells at synthesis, 600,204 um2, 21.93 mW and 132.83 mW).
The drc item again notes that the kit's extra rules were not run (``decks.extra_rules`` is false for a design of over 10,000 cells) and that the 916 Pad.fR markers where a bond pad meets its I/O cell are not counted.

Project's own checks
====================

Every own check passed in ``make signoff``: floorplan placed and final, six chains of 833 to 835 flops with 12 lockup latches, the shift simulation (3,340 bits a chain, none wrong), the four-state run, the BIST-cell rule, the pad list, the chain table against the database, and the TopMetal2 rule.
The clock report gives the same insertion and spread as run 18 (slow corner: CLK 3.160 ns, spread 0.443 ns; LCLK 1.980 ns, 0.323 ns; RCLK 1.718 ns, 0.042 ns) and flags nothing, and the views were written.
``make port-timing`` on run 19's final database gives the same worst slack at every data pin group and corner as run 18 (for example the link inputs' setup +5.173 ns and hold +0.193 ns at the slow corner, the east outputs' setup +29.772 ns).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Setup slack, slow corner, func and mbist / shift
     - +1.127 / +21.74 ns
     - +1.127 / +21.74 ns
   * - Hold slack, slow / typical / fast
     - +0.189 / +0.101 / +0.065 ns
     - +0.189 / +0.101 / +0.065 ns
   * - Cells at synthesis / final
     - 21,994 / 29,597
     - 21,994 / 29,597
   * - Worst static drop, workload VDD / VSS
     - 0.15% / 0.17%
     - 0.153% / 0.172%
   * - Worst static drop, all BIST engines VDD / VSS
     - 0.62% / 0.59%
     - 0.619% / 0.589%
   * - Supply pad current, most, workload / BIST
     - 4.77 / 33.50 mA
     - 4.76 / 33.68 mA
   * - TM2.bR markers (project's check)
     - 2 (on 618b66a's floorplan)
     - 0

The drop and pad currents move slightly because the inner TopMetal2 rings moved; the BIST workload's most loaded pad is the south VSS pad in both runs.

Not done
========

* No release run (``make release``) was made for this commit.
* The kit's extra DRC rules (``sg13g2_maximal``) were not run on this layout.
