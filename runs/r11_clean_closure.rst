==========================================
Runs 10 and 11: closure from a clean build
==========================================

Both runs are one ``make signoff`` in a fresh clone with an empty ``build/``, on 8 threads each, started side by side at 07:14 and 07:30 on a 15-core machine.
Run 10 is commit b27eb6c, the flow of run 9.
Run 11 is commit 6c73d98, which adds the balancing of the clock trees (``flow/clock_balance.tcl``, described in the plan under Clock tree) and changes nothing else.
Both took about three hours to the last view.

Run 10 reproduces run 9 exactly: its ``runs/signoff.csv`` is identical to run 9's, every slack is the same to the picosecond, and so are the counts that were compared in the flow's logs (hold and repair buffers and rerouted nets of each round).
That confirms that run 9, whose early stages came from run 8, stands for a clean build of its commit.

Run 11 is the signed-off layout; run 12 (``r12_release.rst``) rebuilt it for the release run.

.. image:: images/r11_routed.png
   :width: 480
   :alt: Run 11, final layout

Sign-off
========

The whole sign-off run of run 11 (``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow -j 8 --record``) ended with

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 3459 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with an empty pending list, and ``runs/signoff.csv`` is the file it wrote.
Run 10's run ended in the same verdict with the same 29 checks.

In ``make signoff`` at 6c73d98 the mbist configuration ran power and ir only (``--only power,ir``), which passed (138.9 mW, 0.65% drop) but gives a partial verdict.
``make signoff-mbist`` now runs the whole mbist configuration with ``--record``, and it was run so on run 11's build (``SIGNOFF_MBIST_OUT=build/signoff/mbist_full``), alone in its clone, after ``make signoff`` had finished:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2639 s
   PASS  drc          3 of 3 items passed, 3043 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   supply current: every segment, via and supply pad of VDD, VSS is within its DC limit

Its figures are the ``lemongrass_tcon-mbist`` rows of ``runs/signoff.csv``.
Both configurations therefore give SIGNOFF PASS on run 11's build, the main one inside ``make signoff`` and the mbist one by the whole-configuration target of commit 7352cfa on the same build.

Classes closed since run 6
==========================

.. list-table::
   :header-rows: 1

   * - Class
     - Run 6
     - Run 11
     - Fix and its record
   * - Setup
     - -0.303 ns on 2 endpoints (func and mbist, slow)
     - +0.748 ns
     - link registers that synthesis had renamed were kept out of their fence and pulled 0.85 mm east; the fence now finds them through their neighbours (run 7)
   * - Capacitance
     - 16 pins over 300 fF, worst 345 fF
     - no miss at any corner
     - the rounds on the routed layout judge unchanged nets by sign-off's extraction and buffer each driver that extraction puts over its limit (run 9)
   * - Hold
     - met (run 8: -0.079 ns at a macro data pin)
     - +0.104 / +0.057 / +0.042 ns (slow, typical, fast)
     - a third round with a 0.05 ns margin takes what the second round's routing moved (run 9)
   * - Antenna
     - clean (run 8: 2 nets)
     - clean
     - antenna repair and routing repeat until clean, at most three passes (run 9)
   * - DRC
     - 15 TopVia2 markers at three supply-pad straps
     - no marker in the main and density decks
     - the pad straps avoid the pads' own cuts (run 6 fix, first judged by the decks in run 8)
   * - Record
     - not written
     - written by this run with ``--record``, and compared by the release run
     -

Clock trees
===========

Runs 10 and 11 differ only in the balancing step, so they measure it.
The spreads are ``make clock-report`` among the ordinary registers (macro clock pins and lockup latches apart), on the tree with the placement estimate and on the final layout with sign-off's parasitics of each corner; the other figures are sign-off's and ``make area-growth``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - CLK spread after the tree (slow)
     - 1.038 ns
     - 0.338 ns
   * - LCLK spread after the tree (slow)
     - 1.412 ns
     - 0.279 ns
   * - CLK spread, final (slow / typical / fast)
     - 1.021 / 0.674 / 0.463 ns
     - 0.722 / 0.442 / 0.276 ns
   * - LCLK spread, final (slow / typical / fast)
     - 1.221 / 0.818 / 0.582 ns
     - 0.729 / 0.476 / 0.332 ns
   * - RCLK spread, final (slow)
     - 0.030 ns
     - 0.025 ns
   * - Mean insertion at the slow corner (CLK / LCLK / RCLK)
     - 2.78 / 2.96 / 1.72 ns
     - 3.38 / 3.02 / 1.72 ns
   * - Sign-off's clock skew / port skew figures
     - 2.175 / 0.900 ns
     - 1.498 / 0.544 ns
   * - Worst clock-pin slew (typical)
     - 100 ps
     - 75 ps
   * - Macro clock pins ahead of their capture registers (slow, mean)
     - 0.289 ns
     - 0.287 ns
   * - Balancing delay cells
     - 0
     - 304 (3,108 um2)
   * - Hold buffers of the flow / of the rounds
     - 2,883 / 376
     - 2,827 / 328
   * - Worst setup / hold slack
     - +0.624 / +0.065 ns
     - +0.748 / +0.042 ns

The step cuts the spread after the tree to a third, and routing gives back part of it.
On the final layout of run 11 the registers behind the band gates come on average 0.27 ns after the ungated registers of CLK (3.76 against 3.49 ns, slow corner, latest arrival), although the tree's placement estimate had them level, so the gated trees' routed wires are slower than the estimate that the step balanced against.
The spread is now within 0.5 ns at the typical and fast corners and still over it at the slow corner (0.72 ns on CLK, 0.73 ns on LCLK).
Balancing once more in the first round on the routed layout, where sign-off's parasitics are read, is the remaining fix and has not been done.

The hold buffers changed little, and the review's estimate that the spread costs most of them does not hold.
On both final layouts more than half of the hold buffers sit in front of a scan flop's scan data input (1,766 in run 10, 1,788 in run 11), on shift paths from one flop's output to the next flop's scan input, which have no logic and need the flow's 0.15 ns hold margin whatever the spread.
The tree step of run 11 put in 210 fewer hold buffers than run 10's, and the repair at global route 154 more, because routing brought back the spread between gated and ungated registers that the estimate did not show.

Area
====

``make area-growth``: 34,293 standard cells besides fill, decap and tap cells, 660,427 um2, 1.68 times synthesis (run 10: 34,105 cells, 659,124 um2); the classes are in the plan (Size).

Project's own checks
====================

``make own-checks`` on run 11's final layout with sign-off's parasitics, all passing: utilization 50.6% placed and 51.8% final (the specification's 52%, within one point), the six chains of 834 and 835 flops with 12 lockup latches, the shift simulation through all six chains (3,340 bits each, none wrong), the four-state run (no control output unknown from 1,000 to 5,000 ns after reset), the BIST-cell rule on all ten macros, the pad list (73 pads in bond order), and the chain table of the scan description, which still matches.
The clock report passed and flagged the slow-corner spreads above.
The supply-current check passed on both workloads, with at most 34.7 mA in a supply pad (VSS south, all BIST engines running) against 1,200 mA.
``make views`` wrote all 15 views from this layout and this sign-off run.

Power
=====

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Update workload (typical corner)
     - 25.14 mW, of which clock 10.73 mW
     - 25.87 mW, of which clock 11.45 mW
   * - All ten BIST engines running
     - 138.2 mW
     - 138.9 mW
   * - Static drop, workload / all BIST engines (worst core rail)
     - 0.19% / 0.63%
     - 0.23% / 0.65%

The balancing cells cost 0.7 mW of clock power.
The SRAM power comes from the macro's typical Liberty only, so the power and drop figures are estimates.

Release
=======

The whole mbist configuration passed on run 11's build (above).
The release run waits for run 12, a clean ``make signoff`` of commit 7352cfa with run 11's design, constraints and flow, since run 11's build was not kept (``r12_release.rst``).

Not done and weaknesses
=======================

* The clock spread stays above 0.5 ns at the slow corner on CLK and LCLK; the balancing is not repeated with routed parasitics.
* The hold slack at the fast corner is +0.042 ns, against +0.065 ns without the balancing.
* The kit's extra DRC rules are not run by the command for a design of this size, and IOVDD and IOVSS are not analysed for drop, since they feed no logic cell or macro.
* Three mutants survive the bench; each is equivalent at the ports, for the reasons in the run 9 record.
