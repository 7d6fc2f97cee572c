======================================================
Run 6: supply-pad straps, clock round and repair round
======================================================

RTL of commit f04e5e4 and the flow of commit 1c962a8 on 8 threads: ``make finish`` in a build folder of its own, then ``make eco`` (the clock round ``eco1`` and the repair round ``eco``, each with sign-off's parasitics of the layout before it) and ``make gds`` (seal ring and the project's metal fill).
Against run 4 it adds the ports on the pad terminals from the floorplan on, the supply-pad straps, a 10 um core ring and 3.2 um TopMetal1 straps, and AREA_GROWTH 1.70.
Run 5 had the same settings but AREA_GROWTH 1.48 and was stopped in detailed routing, because run 4 had grown 1.66 times from synthesis to routing and would have missed the utilization target again.

.. image:: images/r06_routed.png
   :width: 480
   :alt: Run 6 after the repair round

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - die 3980 um (3973.9 by utilization, 3313.0 by the pad row), core 3282.72 x 3281.04 um; six supply pads strapped to their rings (the two VSS pads on the sides whose ring runs on TopMetal1 already had the grid generator's stub)
   * - Clock tree
     - 22 buffers split the gated roots of fanout 16; hold repaired to +0.150 ns with 2,496 hold buffers; setup -0.058 ns left at one endpoint (``pixel_data[8]``'s register)
   * - Global route
     - no overflow (9.9% of the resources); repair at global route to +0.213 ns setup and +0.150 ns hold
   * - Detailed route
     - no violations
   * - Clock round (``eco1``)
     - buffers after the three clock muxes, after the clock gate for each macro's two clock pins, and among the far registers of 61 tree nets; 700 nets routed again, no violations
   * - Repair round (``eco``)
     - 163 nets repaired for 130 capacitance, 61 slew and 19 fanout misses; 295 hold buffers in the functional and shift constraints; no setup miss at the round's own timing; 1,745 nets routed again, no violations
   * - Metal fill
     - ``scripts/metal_fill.py``, about 4 minutes

Sign-off
========

``make signoff-run`` (``signoff run`` with every check, ``-j 8``) on the final layout, ``make signoff-mbist`` and the project's own checks.

LVS passes, 24 of 24 items, with the pad straps and the ports on the pad terminals.
The main deck finds 15 TopVia2 markers (TV2.a 10, TV2.b 5) at three of the new supply-pad straps (west VDD, south and north VSS), where the straps' via rows overlapped or crowded the arrays that the grid generator puts where its straps meet the rings, so that cuts merged; every other rule of the main deck passes, the kit's Pad.fR markers where its bond pad meets its I/O cell aside.
``flow/pad_straps.tcl`` now leaves out each strap via that would come within 1.5 um of a grid via (commit 6ed61cf): a probe of the floorplan database that lists TopVia2 arrays closer than 1 um to each other finds the 6 pairs of run 6's grid, at the marker places, and none with the change, which the deck has not yet judged.
The density deck passes with the project's metal fill, and the GDS holds every shape and cell of the database.
The run took about an hour, most of it in the density deck on one core.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Run 4 (flow's layout)
     - Run 6 (final layout)
   * - Setup, slow corner
     - -1.117 ns, 88 endpoints
     - -0.303 ns, 2 endpoints
   * - Hold, all modes and corners
     - -1.230 ns (shift)
     - met
   * - Slew misses
     - 30
     - 0
   * - Capacitance misses, slow corner
     - 49 (worst 446 fF)
     - 16 (worst 345 fF)
   * - Clock-pin slew, typical
     - 431 ps on 18 pins
     - met
   * - Port nets above Metal5
     - 57
     - 0
   * - Power, workload / mbist
     - 24.3 mW / 139.3 mW
     - 25.5 mW / 140.9 mW
   * - Static drop, workload / mbist
     - 0.36% / 1.28%
     - 0.19% / 0.66%

The two setup misses end at the LCLK register of ``pixel_data[8]``, which placement left in the middle of the core about 0.85 mm east of the logic that drives it.
The path was already the worst one after the clock tree (-0.058 ns), met at the repair round's own timing, and lost 0.3 ns when the round's 1,745 nets were routed again.
The capacitance misses are long nets whose buffers the repair round added with placement estimates.
A third repair round, or a placement group that keeps ``pixel_data`` with the link logic, is the next step for both.

The verdict was SIGNOFF FAIL only because the run read the pending list of run 3, whose rows for gatesim, routing, antenna, power, ir and clocks the items themselves passed; the list now holds slack, electrical, drc and record.
The power run took 25.5 mW in the workload with 0.19% drop, and the supply-current check passes on both workloads.

The project's own checks all pass on the final layout: utilization 51.8% (50.6% placed), the six chains of 834 and 835 flops with 12 lockup latches, the shift simulation through all six chains, the four-state run, the BIST-cell rule, the pad list, and the supply current in the mbist workload (every VDD pad now has its strap, 27 to 32 mA of 1,040 mA, and no via stack over its DC limit).
