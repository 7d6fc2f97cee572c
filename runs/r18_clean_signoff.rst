============================================
Run 18: clean sign-off of the MBIST stop
============================================

Run 18 is one ``make signoff SIGNOFF_AT_ONCE=2`` in a fresh clone of commit 457ee0f, with ``build/`` a link to an empty folder outside the checkout, on 8 threads.
The RTL and constraints are those of c55643f (run 17 record), the testbench that of 731b499, and the flow that of 457ee0f, whose last stage on the routed database also gives a delay cell to a register that an input pad drives and that misses hold.
Both sign-off configurations ran with ``--record`` side by side once the GDS was written, with the project's own layout checks beside them, and the clock report and the views followed.

.. image:: images/r18_routed.png
   :width: 320
   :alt: Final layout, run 18

Time line
=========

From the time lines that ``make signoff`` printed (UTC, 23 December):

* make signoff began 07:57:08; GDS written 08:57:30 (60 min)
* both sign-off configurations began 08:57:30; main ended 09:35:49, mbist 09:35:53
* own layout checks 08:57:30 to 08:59:14
* clock report and views 09:35:53 to 09:37:34; make signoff ended with status 0

Layout stages
=============

Every stage up to the second round on the routed database repeated run 17 exactly: the first round buffered 22 drivers over their capacitance limit by extraction and routed 1,010 nets again, the second buffered one and routed 71.
The final stage found no driver over its capacitance limit and one pad net short of hold:

.. code-block:: text

   [INFO FLW-0136] link_lock gets pad_hold_buffer_0, u_core.u_link_rx.capture_lock$_DFF_PN0_/D was -0.175 ns short of hold.
   [INFO FLW-0137] 1 pad nets get a delay cell for hold.
   [INFO FLW-0133] 4 nets routed again.
   [INFO FLW-0135] 1 antenna repair passes.

Sign-off
========

.. code-block:: text

   PASS  slack        63 of 63 items passed, 210 s
   PASS  lvs          24 of 24 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 2279 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The supply-current check passed after each configuration, with at most 33.5 mA in a supply pad.
Mutants: 93.3% and 100% caught, survivors 19 (row 9 of the update FIFO clocked by an inverted LCLK) and 23 (the write pointer synchronizer's second stage without reset), the equivalent survivors of earlier runs (run 9 record).
Coverage is 99.3% of lines and 98.4% of branches.
Of the branches not covered, two lie in the engines' band change (``mbist_engine.sv`` lines 104 and 126), which cannot be taken with one macro per engine.
``runs/signoff.csv`` holds both configurations' rows as the two runs wrote them.

Project's own checks
====================

Every own check passed in ``make signoff``: floorplan placed and final, six chains of 833 to 835 flops (5,000, 12 lockup latches), the shift simulation (3,340 bits a chain, none wrong), the four-state run, the BIST-cell rule on all ten macros, the pad list (73 pads) and the chain table.
The chains are those of run 16, and the table was generated again from run 18's database so that it names this run.
The clock report flags no spread over 0.5 ns at any corner, and the views were written.

Gray pointer bound
==================

The pointer paths into the two ``gray_sync`` were read from run 18's final database with sign-off's parasitics and the func constraints, one session a corner:

.. list-table::
   :header-rows: 1

   * - Paths, 8.0 ns bound
     - Data delay, slow / typical / fast
     - Least slack
   * - Write pointer, LCLK to CLK
     - 0.38 to 0.50 / 0.24 to 0.30 / 0.16 to 0.20 ns
     - +7.11 ns (slow)
   * - Read pointer, CLK to LCLK
     - 1.16 to 1.84 / 0.72 to 1.14 / 0.48 to 0.75 ns
     - +5.80 ns (slow)

With the clock spreads of the clock report (at the slow corner 0.443 ns on CLK and 0.323 ns on LCLK), two bits of a pointer reach their synchronizer well within one LCLK period of each other.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (RTL 8cea7cb)
     - Run 18
   * - Setup slack, slow corner, func and mbist / shift
     - +0.104 / +21.98 ns
     - +1.127 / +21.74 ns
   * - Hold slack, slow / typical / fast
     - +0.222 / +0.152 / +0.097 ns
     - +0.189 / +0.101 / +0.065 ns
   * - Clock spread, slow corner, CLK / LCLK / RCLK
     - 0.441 / 0.255 / 0.039 ns
     - 0.443 / 0.323 / 0.042 ns
   * - Cells at synthesis / final
     - 21,647 / 29,297
     - 21,994 / 29,597
   * - Standard-cell area
     - 587,040 um2
     - 600,204 um2
   * - Hold buffers (at a scan data input)
     - 897 (92)
     - 668 (96)
   * - Power, update workload (clock) / all BIST engines
     - 21.77 (7.39) / 132.97 mW
     - 21.93 (7.54) / 132.83 mW
   * - Worst static drop, workload / BIST
     - 0.19% / 0.62%
     - 0.17% / 0.62%
   * - Supply pad current, most, workload / BIST
     - 4.65 / 33.54 mA
     - 4.77 / 33.50 mA

The worst setup path runs from ``u_core.u_link_rx.update_start`` to the clock gate of update FIFO row 0 at +1.127 ns, an LCLK path that the RTL change did not alter.
The worst hold slack, +0.065 ns at the fast corner, is in every mode.
Bench figures are unchanged: update latency 9 cycles, scanout latency 7, burst 2.542 cycles a word, MBIST 20,486 cycles.

Not done
========

* The release run (``make release``) was not made for this commit.
* A chip reset during MBIST, and a core reset after a finished MBIST with no new start, are not run by the testbench (design review DR44 and DR46).
* No check counts the pins that the 8.0 ns bound names (DR48). The sign-off's sdc check finds only a name that matches nothing.
