===========================================================
Run 4: shorter clock trunks and repair on the routed layout
===========================================================

RTL of commit f04e5e4 and the flow of commit e6182c7 (buffers every 350 um on the clock trunks, gated roots split to fanout 8, repair with margins and at global route, TEST_MODE's net buffered), ``make finish`` on 8 threads.
The floorplan hook was edited while this run routed, so ``make`` began the floorplan again, and that restart was stopped and the run finished with the flow's ``do-finish``.
The floorplan of this run therefore has the signal ports on the bond pads, and the rounds on the routed layout moved them onto the pad terminals (``flow/port_pins.tcl``).
The power grid is the old one (5 um ring, 2.2 um TopMetal1 straps, no pad straps).

.. image:: images/r04_routed.png
   :width: 480
   :alt: Run 4 after the second round on the routed layout

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (``scripts/clock_report.tcl``, placement parasitics, slow)
     - CLK mean 3.566 ns (4.271 in run 3), skew 1.487 ns; LCLK mean 3.410 ns; RCLK 1.863 ns
   * - Hold repair after the tree
     - 2,498 hold buffers to +0.150 ns, the LINK_SYM inputs included (run 3 stopped at -1.99 ns)
   * - Global route
     - no overflow (10.1% of the resources); repair at global route took 80 setup endpoints to +0.236 ns and inserted 7 hold buffers
   * - Detailed route
     - no violations, no antenna violations

Sign-off of the flow's layout
=============================

``signoff run -D variant=base`` with every check but lock, design, bench, coverage, mutants, drc and lvs, ``-j 8``.
Gatesim passed on both netlists for the first time (the bench's interface fix of commit 4bdffde), so power (24.3 mW in the workload) and ir (0.36% drop) ran and passed, and antenna passed.
The mbist workload (``signoff/lemongrass_tcon_mbist.toml``) gave 139.3 mW, 99.9 mW of it in the macros, and 1.28% drop, which passes the 3% limit.

.. list-table:: Open items of the flow's layout
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -1.117 ns on 88 endpoints, all at the band clock-gate enables from ``scan_read_band``; hold -0.059 ns at a macro's ``A_DIN``; shift hold -1.23 ns on 8 endpoints from ``read_open`` into its synchronizer
   * - electrical
     - 30 slew misses (worst 2.99 ns against 2.51) and 49 pins over 300 fF (worst 446 fF)
   * - clocks
     - clock-pin slew 431 ps at typical on 18 pins
   * - routing
     - 57 port nets on TopMetal2 at the bond pads

The setup misses come from weak drivers on long nets: ``scan_read_band[0]`` (``sdfrbpq_1``) drove 376 fF with a 2.36 ns slew and its inverter 420 fF in 3.05 ns.
The resizer's timing repair does not see clock-gating checks, and the placement estimate had put these nets under the limits.
A session with sign-off's parasitics showed that ``repair_design`` alone (``sdfrbpq_2``, ``inv_2``) takes this path from -1.117 ns to +1.430 ns.
The slow clock pins hang on tree buffers that legalization had left up to 1 mm away from their registers.

Rounds on the routed layout
===========================

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Sign-off afterwards
   * - 1 (``eco1``)
     - port pins onto the pad terminals, a buffer among the registers of 45 tree nets whose driver lay over 500 um from their centroid, repair of 147 capacitance and 48 slew misses, hold repair in the functional and shift constraints; 734 nets routed again, no violations
     - setup +0.128 ns, hold -0.123 ns (shift, fast, 35 endpoints), routing passes, 10 slew misses (band 1's macro clock pins 0.674 ns against 0.595), 22 pins up to 326 fF, clock-pin slew 347 ps on 2 pins, shift port-register skew 1.617 ns against 1.5
   * - 2 (``eco``)
     - buffers at both clock mux outputs, after the clock gate for each macro's two clock pins, and among the far registers of 104 tree nets (over 400 um from their driver), then repair with hold margin 0.1 ns
     - hold -0.173 ns on 45 endpoints (fast), -0.142 ns on 16 macro ``A_DIN`` pins (slow), setup -0.029 ns on 4 endpoints (mbist, slow)

The second round made hold worse.
Its repair ran with no extracted parasitics on the nets of the buffers that the same round had added (the resizer fell back to wire-load models, EST-0027), so it misjudged the clock arrivals behind them, and the macro clock buffers delayed the macros against their ``A_DIN`` launch.
The flow now adds the clock buffers in one round and repairs in the next, with sign-off's parasitics of the layout that holds them (commit 1c962a8).

Whole sign-off run on the second round's layout
===============================================

``signoff run`` with every check, ``-j 8``, about 80 minutes, on the layout of the second round with the seal ring and ``scripts/metal_fill.py``'s fill.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass: 591 rules of the main deck and the density deck, no marker; the 916 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the extra rules were left out (``decks.extra_rules``)
   * - lvs
     - pass, 24 of 24 items, with the ports on the pad terminals' Metal5
   * - power, ir
     - 26.0 mW in the workload, 0.33% drop
   * - slack
     - setup -0.029 ns on 4 endpoints (FIFO row inputs, slow); hold -0.173 ns on 45 endpoints (fast) and -0.142 ns at 16 macro ``A_DIN`` pins (slow)
   * - electrical
     - 22 pins over 300 fF at the slow corner (worst a hold buffer at 361 fF); band 3's ``A_DOUT[40]`` at 68.7 fF against 64 at typical
   * - clocks
     - port-register skew in shift 1.583 ns against 1.5 (53 of 5,006 registers), clock-pin slew met (110 ps)

Gatesim, routing, antenna, power, ir and drc failed only on the pending list's rows from run 3, which the items themselves passed.
