===============================================
Run 3: the current RTL through the clock tree
===============================================

RTL of commit f04e5e4 (ten BIST engines, link side re-pipelined, the four bench fixes), flow of commit 876dcc7, ``make gds`` on 6 threads in a build folder of its own.
The figures below come from ``scripts/mode_timing.tcl``, one OpenROAD session for each mode and corner, with the mode's own SDC, propagated clocks after the tree and placement parasitics.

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
Global route had no overflow (10.1% of the resources).
Detailed routing was still running when this record was written, so no routed or sign-off figure is given for this run.
