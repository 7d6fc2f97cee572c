====
Runs
====

Each row is one flow run that decided something.
WNS and TNS are setup slack at the slow corner in func mode, hold is at the fast corner, and area is the standard-cell area after the stage named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 47c13dd
     - detailed placement
     - -3.774
     - -130.5
     - -0.216 (ideal clocks)
     - not run
     - not run
     - 481,166
     - r01_first_place.rst
   * - 2
     - 876dcc7 (flow), RTL of 16:12
     - sign-off run on the routed GDS
     - -2.06 (sign-off)
     - -91.2
     - -1.18 (slow), -0.71 (fast)
     - 0
     - 0 router violations; deck not finished
     - about 640,000
     - r02_first_route.rst
   * - 3
     - f04e5e4 (RTL), 876dcc7 (flow)
     - sign-off run on the routed database, without drc and lvs
     - -0.989 (sign-off); -0.009 after the tree, placement parasitics
     - -3.687 (sign-off)
     - -0.800 (slow), -0.386 (fast)
     - 0
     - 0 router violations; deck not run
     - 635,090
     - r03_current_rtl.rst
   * - 4
     - f04e5e4 (RTL), e6182c7 (flow)
     - whole sign-off run after the second round on the routed layout
     - -0.029 (sign-off); +0.128 after the first round; -1.117 on the flow's own layout
     - -0.067
     - -0.173 (fast)
     - 0
     - no marker (drc), LVS 24 of 24
     - 650,858
     - r04_repair_rounds.rst
   * - 5
     - 5bf6418 (flow)
     - stopped in detailed routing
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not measured
     - r06_pad_straps.rst (superseded by run 6, AREA_GROWTH 1.48)
   * - 6
     - f04e5e4 (RTL), 1c962a8 (flow)
     - whole sign-off run on the final layout with seal ring and metal fill
     - -0.303 (sign-off)
     - -0.43
     - met
     - 0
     - 0 router violations; deck: 15 TopVia2 markers at three supply-pad straps; LVS 24 of 24
     - 660,202
     - r06_pad_straps.rst
   * - 7
     - f04e5e4 (RTL), c55d3ed and 019b322 (flow)
     - placements with and without timing-driven placement, to the tree; the second to a sign-off timing run after the rounds
     - +0.352 (sign-off, flow7b after the rounds); -0.497 after the tree with timing-driven placement
     - 0
     - -0.137 (slow, one macro data pin)
     - 0
     - not run
     - 666,768 (after the rounds)
     - r07_placement_fence.rst
   * - 8
     - f04e5e4 (RTL), 019b322 and aea47e3 (flow)
     - whole sign-off run of ``make signoff`` from a clean clone
     - +0.641 (sign-off)
     - 0
     - -0.079 (slow), -0.031 (fast), one macro data pin
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 658,640
     - r08_closure_first.rst
   * - 9
     - f04e5e4 (RTL), 3ea42db (flow), 41b6dca (bench); run 8's flow database and clock round
     - whole sign-off run after three rounds on the routed layout: SIGNOFF PASS
     - +0.624 (sign-off)
     - 0
     - +0.066 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 659,124
     - r09_three_rounds.rst
   * - 10
     - b27eb6c (RTL f04e5e4, bench 41b6dca)
     - ``make signoff`` from a clean clone: SIGNOFF PASS, equal to run 9 in every figure
     - +0.624 (sign-off)
     - 0
     - +0.066 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 659,124
     - r11_clean_closure.rst
   * - 11
     - 6c73d98 (RTL f04e5e4, bench 41b6dca), with the clock trees balanced
     - ``make signoff`` from a clean clone: SIGNOFF PASS; the signed-off layout
     - +0.748 (sign-off)
     - 0
     - +0.042 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 660,427
     - r11_clean_closure.rst
   * - 12
     - 7352cfa (the flow of 6c73d98)
     - ``make signoff`` from a clean clone: SIGNOFF PASS, equal to run 11 in every recorded figure; the build of the release run
     - +0.748 (sign-off)
     - 0
     - +0.042 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 660,427
     - r12_release.rst
   * - 13
     - 0247d4a (RTL f04e5e4, bench 41b6dca), the release 1.1 tree, scan order and tie cells
     - ``make signoff`` from a clean clone, main configuration: SIGNOFF PASS (29 passed); mbist configuration not ended when recorded
     - +0.437 (sign-off)
     - 0
     - +0.033 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 587,586
     - r13_tree_and_scan.rst
   * - 14
     - fdb6a35 (the flow of 0247d4a), release 1.1 candidate
     - ``make signoff`` from a clean clone: SIGNOFF PASS in both configurations (29 passed each), equal to run 13 in every recorded figure
     - +0.437 (sign-off)
     - 0
     - +0.033 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 587,586
     - r14_candidate.rst
   * - 15
     - ea57f6a, then 9f55ca7 and 591735d (the RTL change)
     - ``make gds`` and sign-off in steps: electrical (one driver over its capacitance) and crossings (a name) failed, then rtl (state register encoding); each mended
     - +0.571 (sign-off)
     - 0
     - +0.081 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 589,872
     - r15_rtl_change.rst
   * - 16
     - 8cea7cb (RTL ea57f6a with the parser's state register binary, flow 9f55ca7)
     - ``make signoff`` from a clean clone: SIGNOFF PASS in both configurations (29 passed each); own checks pass once the chain table is generated again
     - +0.104 (sign-off)
     - 0
     - +0.097 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 587,040
     - r16_clean_signoff.rst
   * - 17
     - c55643f (RTL and constraints of the MBIST stop, FIFO checks and pointer bound)
     - ``make gds`` from a clean clone, then both sign-off configurations: slack failed at one hold endpoint (LINK_LOCK to ``capture_lock``, a pad net the resizer does not buffer); every other check passed
     - +1.127 (sign-off)
     - 0
     - -0.175 (slow)
     - 0
     - no marker (main and density decks); LVS 24 of 24
     - 600,182
     - r17_mbist_stop.rst
   * - 18
     - 457ee0f (RTL and constraints of c55643f, final stage with the pad-net delay cell)
     - ``make signoff`` from a clean clone: SIGNOFF PASS in both configurations (29 passed each); every own check passes
     - +1.127 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - no marker (main and density decks); LVS 24 of 24; the core rings break TM2.bR twice, which these decks do not report (run 19 record)
     - 600,204
     - r18_clean_signoff.rst
   * - 19
     - 52c535b (design of run 18; TopMetal2 core rings 5 um apart, the project's TM2.bR check)
     - ``make signoff`` from a clean clone: SIGNOFF PASS in both configurations (29 passed each); every own check passes, the TM2.bR check included
     - +1.127 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - no marker (main and density decks, and the project's TM2.bR check); LVS 24 of 24
     - 600,204
     - r19_ring_spacing.rst
