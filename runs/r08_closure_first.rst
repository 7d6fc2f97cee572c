=====================================================
Run 8: clean rebuild with the fence and round changes
=====================================================

``make signoff`` from a clean clone at commit 019b322 (RTL f04e5e4) on 8 threads, with commit aea47e3 pulled while the flow routed, ahead of the rounds on the routed layout: it changed only ``flow/eco.tcl`` (the order of the estimate and the SPEF), the documents and the view targets, none of which the stages before the rounds read.
The flow, both rounds and the GDS took 80 minutes, and the sign-off run about an hour more, most of it in the density deck.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - die 3980 um (3973.9 by utilization, 3313.0 by the pad row), core 3282.72 x 3281.04 um; 33 registers outside every prefix and 758 unnamed cells join the west strip
   * - Clock tree
     - setup +0.238 ns after repair (the worst endpoint a link parser register, now in the strip); 2,543 hold buffers
   * - Global route
     - no overflow (9.8% of the resources); repair at global route to +0.232 ns setup, 340 hold buffers
   * - Detailed route
     - no violations, no antenna violations
   * - Clock round (``eco1``)
     - 3 clock mux outputs, 10 macro clock pin pairs and 72 far register groups buffered; 801 nets routed again; five antenna nets repaired in one pass
   * - Repair round (``eco``)
     - 229 capacitance, 41 slew and 8 fanout misses by its own view, 94 buffers on 244 nets; 53 and 197 hold buffers (functional, then shift); 2,251 nets routed again; 47 antenna nets, two left after one repair pass

Sign-off
========

.. list-table:: Sign-off figures, run 6 against run 8
   :header-rows: 1

   * - Item
     - Run 6
     - Run 8
   * - Setup, worst slack, slow corner
     - -0.303 ns (2 endpoints)
     - +0.641 ns
   * - Hold, worst slack (func, slow / typical / fast)
     - +0.134 / +0.065 / +0.024 ns
     - -0.079 / -0.059 / -0.031 ns, one endpoint
   * - Capacitance misses, slow corner
     - 16 (worst 345 fF)
     - 16 (worst 355 fF)
   * - Antenna
     - pass
     - 2 nets (ratio 321 and 245 on Metal3, at most 200)
   * - LVS
     - 24 of 24
     - 24 of 24
   * - DRC, main and density decks
     - 15 TopVia2 markers at three supply-pad straps
     - no marker (916 Pad.fR markers where the kit's bond pads meet their I/O cells, noted by the command and not counted)
   * - Power, workload
     - 25.5 mW
     - 25.1 mW

The supply-pad straps with the via rows of commit 6ed61cf pass the main and the density deck, so the 15 TopVia2 markers of run 6 are gone; the run took 57 minutes in the decks.
The run wrote ``runs/signoff.csv`` (``--record``), and its verdict was SIGNOFF FAIL: antenna failed, slack and electrical were open, and the pending rows for drc and record had nothing left under them.

Setup closed: the two endpoints of run 6 came from the register outside its fence, and the worst setup slack of every mode is now +0.641 ns at the slow corner.
The rest failed in the repair round, and for three reasons that the round's own log and a replay of it show.

* Capacitance. Thirteen of the 16 pins are ``scan_read_word`` registers (``sdfrbpq_1``) in the middle of the core that drive nets to the scanout logic in the east strip, about 880 um away past a macro column.
  Replayed on run 7's layout, the round reads 383 fF from the SPEF for ``scan_read_word[42]``, but after its first repair pass the same net reads 156 fF, because a load on it was resized, which drops the net's extracted parasitics, and the resizer then judges the net by its own placement estimate.
  A second pass does no better: the resizer re-estimates every net that it considers before it buffers it, so a net that extraction puts over its limit is never buffered.
* Hold. The miss is at a macro data pin (``g_band[2]`` ``A_DIN[35]``, library hold time 0.873 ns at the slow corner) behind a hold buffer that the round added; the round's view of the new net, an estimate, differed from the routed net by more than the 0.15 ns margin.
* Antenna. On a routed database ``repair_antennas`` makes one pass (GRT-0121), and the round routed once after it, which left two of its 47 nets.

The fixes (commit 3ea42db) are in ``flow/eco.tcl`` and ``flow/Makefile.inc``: the round reads the SPEF back for every net whose pins did not change (``flow/spef_nets.py`` copies those nets out of sign-off's SPEF), gives each driver that is still over its limit by extraction a ``sg13g2_buf_4`` beside it, and repairs again; antenna repair and routing repeat while a net breaks the rule; and a third round, with the parasitics of the second and a 0.05 ns hold margin, repairs what the second round's routing moved.
Run 9 tries them on this run's routed layout.

The mbist configuration passed (138.2 mW, 0.63% drop), and of the project's own checks all passed on this layout but the chain table check, which found the committed table still run 6's (chains 0 and 1 had swapped their lengths of 834 and 835); the table was regenerated from run 9's layout, whose flow database is this run's.
