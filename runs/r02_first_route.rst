=====================================================
Run 2: first clock tree, route, GDS and full sign-off
=====================================================

Commit 876dcc7 holds the flow scripts of this run, but the RTL it synthesized was the working tree of 16:12, before the fixes of commit f04e5e4 (lost-word width, status copies in core reset, TEST_MODE and PCLK, two Yosys part-select forms).
The routed database is therefore older than the RTL, and the sign-off run's ``rtl`` and ``gatesim`` items show it.
``make gds`` on 8 threads, then ``signoff run signoff/lemongrass_tcon.toml -j 8``.

.. image:: images/r02_placed.png
   :width: 350

.. image:: images/r02_routed.png
   :width: 350

The placed picture shows the link units in the west strip, the east units in the east strip and each band's registers in front of its macro, held there by fences during global placement.

Results by stage
================

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS, slow (ns)
     - func TNS (ns)
     - func hold, slow / fast (ns)
     - shift hold, fast (ns)
   * - Placed, before timing repair
     - -10.98
     - -981
     - -0.39 / -0.16
     - -0.16
   * - Clock tree and repair
     - +0.005
     - 0
     - -2.10 / -0.98
     - -3.23
   * - Routed (flow's SPEF)
     - -1.07
     - -8.7
     - -1.25 / -0.68
     - -1.85
   * - Sign-off (extracted, 5% OCV)
     - -2.06 (165 endpoints)
     - -91.2
     - -1.18 / -0.71
     - -3.30 (slow)

Global route had no overflow (10.2% of the resources used), detailed routing ended with no violations, and antenna repair left none.
The die is 3930 x 3930 um with a core of 3252.96 x 3250.80 um, 51.4% utilized after placement and 52.5% after routing.
The routed design has 32,880 cells besides fill: 4,994 flops, 15,714 other logic cells, 6,135 repair buffers, 2,167 inverters, 1,987 clock buffers, 367 clock inverters, 27 clock gates and 1,489 antenna diodes.

Run times on 8 threads: synthesis 0:34, floorplan 0:24, placement 5:00, clock tree 5:09, global route 5:50, detailed route 24:52, finish 2:34.

Sign-off
========

Passed: lock, design, size, structure, equiv, crossings, bench, placement, coverage, grid, antenna, macros, parasitics, corners, constrained, sdc, exceptions, lvs (24 of 24) and mutants.

.. list-table:: Failed items
   :header-rows: 1

   * - Check
     - Figure and cause
   * - slack
     - 49 of 63 items pass; setup -2.06 ns from ``u_scanout.scan_read_band`` across the die to a band clock gate's enable, which is clocked 2.2 ns earlier; hold misses on input ports, because the clock insertion delay (3 to 4 ns) exceeds the 1.0 ns input hold budget
   * - electrical
     - 1,347 slew misses, worst on the TEST_MODE net (1,108 loads under case analysis, never buffered, 13.3 ns); 174 pad pins at the 10 pF board load against about 2.6 pF in the pad Liberty; band clock tree roots at fanout 16 against 8
   * - clocks
     - port-register skew 0.60 ns on LCLK and 0.71 ns on CLK against 0.5; clock-pin slew 472 ps at typical against 150 on 32 pins
   * - gatesim
     - synthesized netlist older than the bench (core_reset, chip_reset); every final-netlist run stops in Verilator with DIDNOTCONVERGE, cause not found
   * - power, ir
     - not run, because the workload stops the same way on the final netlist
   * - routing
     - 57 port nets reach TopMetal2 at the bond pads, above the Metal5 limit for signals
   * - rtl
     - 2,362 register next-states and 280 resets differ, because the layout is older than the RTL
   * - drc
     - still running when this record was written; the GDS has the seal ring but no metal fill, because the kit's filler did not finish on this die in 12 minutes

The trees are too deep: ``CTS_BUF_DISTANCE`` of 100 um gave 18 to 19 levels on CLK and 16 to 17 on LCLK, which is what drives the port hold and port skew misses.
``scripts/clock_report.tcl`` on the routed database, slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency min / mean / max (ns)
     - Skew (ns)
     - Port registers, spread, offset from mean (ns)
   * - LCLK
     - 2034
     - 3.05 / 3.30 / 4.49
     - 1.44
     - 30, 0.81, 0.57
   * - CLK
     - 2510
     - 2.61 / 3.17 / 4.35
     - 1.74
     - 20, 0.55, 0.69
   * - RCLK
     - 450
     - 1.58 / 1.69 / 1.71
     - 0.13
     - 52, 0.03, 0.02

Next
====

Rebuild on the current RTL; shorten the trees (a longer buffer distance) and give the port capture registers an early branch; register the band clock-gate enables next to the gates; buffer TEST_MODE by hand, since repair does not touch a net under case analysis; list the east pads' board load under ``[[timing.macro_pin]]``; find the loop that stops the final-netlist simulation; finish the metal fill.
