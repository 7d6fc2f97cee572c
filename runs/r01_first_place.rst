======================================
Run 1: first placement of the full RTL
======================================

Commit 47c13dd, ``make place`` on 8 threads, 5 minutes 12 seconds.
Synthesis, floorplan with the pad ring, macro placement, grid, global placement, resizing and detailed placement ran on the whole RTL at five BIST engines.

.. image:: images/r01_placed.png
   :width: 400

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3920 x 3920 um (utilization asked for 3911.9 um, the west pad row 3313.0 um)
   * - Core
     - 3242.88 x 3239.46 um
   * - Utilization after placement
     - 51.4% (cells 481,166 um2, macros 4,916,336 um2)
   * - Logic cells at synthesis
     - 18,991 without buffers, 4,741 flops, 27 clock gates
   * - func, slow corner
     - WNS -3.774 ns, TNS -130.5 ns
   * - mbist, slow corner
     - WNS -3.774 ns, TNS -130.5 ns
   * - shift, slow corner
     - WNS +29.17 ns
   * - hold, fast corner, ideal clocks
     - -0.216 ns

Cause
=====

About 141 LCLK endpoints failed.
The paths run from the descrambler through the link parser (the header word and line index decode) into the packer's word register, about 13 ns of logic in the 11.1 ns LCLK period.
CLK paths met with 0.89 ns to spare, the worst being the SRAM read data into its capture register, and the pixel outputs and the ring met with tens of nanoseconds.
The picture shows a second problem: the placer pulled the link logic and the east-side logic into the middle of the core, away from the west and east strips of the plan, because no region held them.

Fix
===

The link parser and packer are pipelined further in the RTL, within the five LCLK stages of the update-write budget.
The flow gets region guides for the west and east strips and for each band's registers and BIST engine in its channel.
The cell count, well below the planned 31,000, led to ten BIST engines (see the plan, Size).

The flow's own stops were each seen to fail once on a bad input made for the purpose: a copy of func.sdc with a port name that matches nothing stopped placement (``get_ports RING_INPUT matches nothing``), and so did a misspelt name inside a port list; removing the output delays of ``RING_OUT`` and ``IRQ`` stopped it on ``unconstrained endpoint: IRQ, RING_OUT``; a grid script without the ``VDDARRAY!`` connection stopped the grid stage with ``10 supply pins are unconnected``; a negative west strip stopped macro placement, and a macro moved onto another in a scratch session failed the project's own macro check.
The floorplan check failed on a copy of the configuration that lets signals reach TopMetal1, which ``make check-floorplan-bad`` repeats.

Not checked in this run: clock tree, routing, IR drop, scan stitching.
