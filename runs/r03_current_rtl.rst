===============================================
Run 3: the current RTL through the clock tree
===============================================

RTL of commit f04e5e4 (ten BIST engines, link side re-pipelined, the four bench fixes) and the flow scripts of commit 876dcc7, three of which (the fence procedures, the global-placement hook and the make fragment) were still being edited while this run was in placement; ``make gds`` on 6 threads in a build folder of its own.
The placed figures below come from ``scripts/mode_timing.tcl``, one OpenROAD session for each mode and corner, with the mode's own SDC, propagated clocks after the tree and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS (ns)
   * - 3_place, before timing repair
     - func
     - -5.025
     - -444.6
     - -0.197 (slow)
   * - 4_cts, after the tree and repair
     - func
     - -0.009
     - -0.009
     - -1.988 (slow), -0.977 (fast)
   * - 4_cts
     - mbist
     - -0.009
     - -0.009
     - -1.988 (slow)
   * - 4_cts
     - shift
     - +18.583
     - 0
     - -4.580 (slow)

The flow repairs setup only after the clock tree, so the placed database before the tree carries the unrepaired paths (-5.0 ns; the worst is the recovery check from the core reset synchronizer to the band capture registers, through a reset fanout not yet repaired).
After the tree the repair closes func and mbist to -0.009 ns, within the specification's 5% of the period (-0.59 ns).
Hold is not met: the worst paths are removal checks of the soft-reset synchronizers and the input ports, for the same cause as in run 2 (clock insertion of 3 to 4 ns against input hold budgets of 1 ns and less).
The flow's own repair log, which times the flow SDC with the BIST enable left free, reached -0.657 ns on a FIFO row.

Synthesis gave 21,970 cells, of which 20,272 are logic cells besides 1,614 buffers, 1 tie cell, 73 pads and 10 macros, and 5,006 flops.
Global route had no overflow (10.1% of the resources), detailed routing ended with no violations, and the seal ring was added; the kit's metal filler was stopped unfinished, as in run 2.

Sign-off on the routed database
===============================

``signoff run`` with every check except lock, design, bench, coverage, mutants, drc and lvs (the first five had passed in CI on the same RTL), on a copy of the configuration whose files point at this run, ``-j 8``, about 5 minutes.

Passed: size (20,270 logic cells of 62,000 planned), structure, crossings, equiv, rtl (the layout matches the current RTL), placement, parasitics, corners, macros, grid, constrained, sdc and exceptions.
The rtl item failed only because the pending list still held a row for it, which has been removed.

.. list-table:: Failed items
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -0.989 ns on 20 of 17,251 endpoints (func and mbist, slow), worst from ``u_scanout.scan_read_band[0]`` to the FIFO read clock gate's enable; hold -0.800 ns from ``LINK_SYM[13]`` (func, slow) and -0.386 ns from ``SCAN_EN`` (fast); in shift, removal -3.469 ns from ``RST_N`` and hold -2.886 ns from ``LINK_SYM[13]``
   * - electrical
     - 521 slew misses at slow, worst the scan-out mux select on TEST_MODE at 7.99 ns against 2.51; 180 east pad pins at the 10 pF board load; 9 pins at fanout 16
   * - clocks
     - port-register skew 0.575 ns on CLK (mbist, slow) against 0.5 ns; clock-pin slew 460 ps at typical against 150 ps on 19 pins
   * - gatesim
     - the synthesized netlist passes all twelve runs from three random starts and from all ones; every final-netlist run stops with DIDNOTCONVERGE, a zero-delay loop that oscillates
   * - power, ir
     - not measured, because the workload stops on the final netlist
   * - routing
     - 57 port nets on TopMetal2 at the bond pads
   * - antenna
     - one Metal2 net at a hold buffer input, ratio 250.4 against 200

The project's own checks on the final database all pass but one: the scan shift simulation through all six chains (834 or 835 flops each, 3,340 bits per chain, none wrong), the chain check (5,006 of 5,006 flops, 12 lockup latches), the four-state run (no control output unknown after reset), the BIST-cell rule (all ten macros), the pad list (73 pads, sides and supply pairs as planned) and the floorplan check, which fails on utilization alone, 52.5% against 52%.

Compared with run 2, the routed setup miss fell from -2.06 ns on 165 endpoints to -0.99 ns on 20, and the rtl item now passes.
