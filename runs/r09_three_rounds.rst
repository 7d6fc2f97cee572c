================================================
Run 9: three rounds on run 8's routed layout
================================================

Run 8's flow database and its clock round, built by ``make signoff`` from a clean clone, were kept, and ``make gds`` at commit 3ea42db rebuilt what its changes reach: the repair round ``eco2`` from the clock round, the third round ``eco`` from ``eco2``, and the seal ring and fill, on 6 threads.
The whole sign-off run (``signoff run ... --record``, 7 jobs) read the bench of commit 41b6dca.
A clean rebuild at commit 3ea42db (run 10) was started beside it and stopped during its clock round to give this run's sign-off and the CI check the machine, so the last stages of the flow have not been rebuilt from an empty ``build/`` with these changes.

.. image:: images/r09_routed.png
   :width: 480
   :alt: Run 9 after the third round

Rounds on the routed layout
===========================

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - ``eco2`` (repair, 0.15 ns hold margin, parasitics of ``eco1``)
     - 94 buffers on 244 nets by the resizer; 33,334 unchanged nets read back from the SPEF, then 14 drivers over their limit by extraction buffered; 53 and 197 hold buffers; 2,280 nets routed again; antenna nets 50, 3, 1, 0 over three repair passes
   * - ``eco`` (repair, 0.05 ns hold margin, parasitics of ``eco2``)
     - 8 buffers by the resizer; 33,900 nets read back; 5 drivers over their limit by extraction buffered; 1 hold buffer; 65 nets routed again; one antenna net, cleared in one pass

Sign-off
========

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Run 8
     - Run 9
   * - Setup, worst slack (slow corner, every mode)
     - +0.641 ns
     - +0.624 ns
   * - Hold, worst slack (func: slow / typical / fast)
     - -0.079 / -0.059 / -0.031 ns
     - +0.261 / +0.146 / +0.066 ns
   * - Shift mode, worst setup / hold slack
     - +21.85 / -0.079 ns
     - +21.83 / +0.066 ns
   * - Capacitance misses
     - 16 (worst 355 fF)
     - 0
   * - Antenna
     - 2 nets
     - 0
   * - DRC, main and density decks
     - no marker
     - no marker
   * - LVS
     - 24 of 24
     - 24 of 24
   * - Power, workload / all BIST engines
     - 25.1 mW / 138.2 mW
     - 25.1 mW / 138.2 mW
   * - Static drop, workload / all BIST engines (VDD)
     - 0.17% / 0.63%
     - 0.17% / 0.63%
   * - Standard-cell area
     - 658,640 um2
     - 659,124 um2

The whole run (``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow9 -j 7 --record``) ended with

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3534 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with an empty pending list, and wrote ``runs/signoff.csv``.
The mbist configuration (``signoff/lemongrass_tcon_mbist.toml``, power and ir) passed with 138.2 mW and 0.63% drop, and the supply-current check passed on both workloads (at most 34.6 mA in a supply pad, with all engines running).
``make views`` wrote all 15 views from this layout and this sign-off run.

``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow9 --release`` on the same build, at commit 4991333 and later (the same flow and bench), also ended in SIGNOFF PASS, with 30 checks passed and the record check holding the run's figures to ``runs/signoff.csv`` (21 of 21 items).
It is not the release: the release run belongs on the clean build of the release commit.

The capacitance misses are gone because the rounds now judge the nets they leave alone by extraction: on run 8's layout the second round buffered 14 drivers that the resizer's own estimate had passed, the third five more that the second round's routing had put over, and sign-off finds none.
The hold miss at band 2's macro data pin is gone in the third round, which saw the pin with the second round's extracted parasitics and needed one hold buffer.
The antenna repair needed three passes in the second round and one in the third.

Project's own checks
====================

``make own-checks`` on this layout with sign-off's parasitics, all passing: utilization 50.6% placed and 51.8% final (the specification's 52%, within one point), the six chains of 834 and 835 flops with 12 lockup latches, the shift simulation through all six chains (3,340 bits each, none wrong), the four-state run (no control output unknown after reset), the BIST-cell rule on all ten macros, the pad list (73 pads in bond order), and the chain table of the scan description, regenerated from this layout.

Clock trees
===========

``make clock-report`` with sign-off's parasitics of each corner; insertion delay at the registers' clock pins, with the macro clock pins and the lockup latches apart.

.. list-table:: Register clock arrival (ns)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: earliest, mean, latest
     - Slow spread
     - Typical spread
     - Fast spread
   * - CLK
     - 2,520
     - 2.274, 2.778, 3.295
     - 1.021
     - 0.674
     - 0.463
   * - LCLK
     - 2,036
     - 2.058, 2.960, 3.279
     - 1.221
     - 0.818
     - 0.582
   * - RCLK
     - 450
     - 1.709, 1.722, 1.739
     - 0.030
     - 0.029
     - 0.030

The ten macro clock pins arrive at 2.611 to 3.009 ns at the slow corner, 0.289 ns on average ahead of their capture registers, as planned.
The spread among ordinary registers exceeds the 0.5 ns that the report flags on CLK and LCLK at the slow and typical corners.
Run 7's measurement of the tree gives the cause: CLK is built as two trees, one for the ungated registers and one for the eleven clock gates, joined at a single delay buffer, so that the registers behind the band gates come up to 0.5 ns after the ungated ones, and the east strip's branch of the ungated tree comes about 0.45 ns after its west half.
The builder's own settings did not reduce it (run 7), so the fix must be at the tree itself, by moving each gate's clock input up the tree by its gated branch's delay; that has not been done, and the hold buffers of the flow (2,883) are the cost.

Area
====

``make area-growth``: 34,105 standard cells besides fill, decap and tap cells, 659,124 um2, 1.68 times synthesis; the classes are in the plan (Size).

Mutants
=======

The mutant check of run 8 passed with six survivors.
The bench of commit 41b6dca kills three of them (``mbist.done`` without reset, and two stuck-at faults in the packer's counter logic), each shown on a mutant made by hand, and the CI check of that commit lists only the other three, which are equivalent at the ports:

* Survivor 21, row 9 of the update FIFO clocked by an inverted LCLK. With TEST_MODE low every input of that row's enable and data comes from LCLK flops, so it is constant from one rising edge to the next, the row takes the same value at the falling edge, and the write pointer that publishes the row moves only at rising edges; a row is rewritten only after the reader has taken it.
* Survivor 23, the second stage of the write-pointer synchronizer without reset. Its first stage keeps its reset, and every release of the read-side reset comes at least one rising CLK edge after the reset starts (through the reset synchronizer, or in test mode through a tester input that changes 5 to 10 ns after a rising edge), so the second stage always holds its reset value at release.
* Survivor 27, the ring's data shift register without reset. It is read only at ring bits 12 to 27 of a frame that addressed the chip, and it is loaded unconditionally at bit 11 of every frame, so its value at reset is never seen.

Not done in this run
====================

* The stages before the rounds were not rebuilt with commit 3ea42db; they are run 8's, from a clean clone at 019b322, and no file that those stages read changed between the two commits.
* The clock round ``eco1`` was kept from run 8 as well, although ``flow/eco.tcl`` changed: in run 8 its first antenna check found five nets and one repair pass cleared them, which is the sequence the new loop runs, and its other steps did not change.
* The clock spread above 0.5 ns on CLK and LCLK is reported and not fixed.
