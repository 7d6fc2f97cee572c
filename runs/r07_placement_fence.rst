==============================================
Run 7: the link registers outside their fence
==============================================

RTL of commit f04e5e4 and the flow of commits c55d3ed and 019b322, with two placements side by side on the same synthesis: one with timing-driven placement and one without (``GPL_TIMING_DRIVEN = 0`` on the command line), each taken through the tree.
The run without timing-driven placement (build ``flow7b``) was taken on to the routed layout and the two rounds on it, to try the repair round's change before the whole rebuild of run 8.

.. image:: images/r07_placed.png
   :width: 480
   :alt: Run 7 after placement, without timing-driven placement

The register of run 6's setup misses
====================================

Run 6 ended with setup -0.303 ns at the LCLK register that drives ``u_core.pixel_data[8]``.
Synthesis names that register ``_33540_`` and its output net after the port of ``u_core`` that it drives, so none of the west strip's prefixes (``u_core.u_link_rx.`` and the rest) matched it, and the rule that lets unnamed logic follow the registers it feeds saw other unmatched registers among its loads and left it out too.
The west strip is an exclusive fence, so global placement kept the register out of the one area where its driver and all seven loads lie, and the cell that clears the macro areas moved it into the channel east of the first macro column.
On the placement of the same synthesis, before the fix:

.. code-block:: text

   bit 8 register _33540_ sg13g2_sdfrbpq_1 at (1650 1640) group none
      load _21937_ sg13g2_nand3_1 (648 1795)
      load _23807_ sg13g2_inv_1 (805 1640)
      ...
      D driver wire2740 (1193 1330)

The probe found 30 such registers at the top of ``u_core`` (the pixel registers of the link parser) and three that synthesis named after no net at all (``_33420_`` to ``_33422_``, the parser's header registers, one of which was placed 1.7 mm east and ended the worst setup path after the tree).
``flow/region_procs.tcl`` now lets every register outside all prefixes join the one region that the cells around it share, searched through up to three levels of logic that has no region yet, so that registers named inside a module, such as the bank mux's, stay outside the fences as planned.
With the change the 33 registers and 758 more unnamed cells are in the west strip, and the pixel registers are placed among their loads (``_33540_`` at (517, 1701)).

Timing-driven placement
=======================

``GPL_TIMING_DRIVEN = 1`` stopped in global placement on the core reset net, in both of its modes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [CRITICAL RSZ-2008] buffering pin _30041_/Y: wire step options empty

With the nets over 500 pins held out of its repairs, it ran, and its placement came out worse after the tree than the placement without it.

.. list-table:: After the tree (flow's own repair, placement parasitics, slow corner)
   :header-rows: 1

   * - Placement
     - Worst setup slack
     - Hold buffers
   * - timing-driven, virtual repairs only
     - -0.497 ns (``_33421_/D``)
     - 2,369
   * - not timing-driven
     - +0.188 ns
     - 2,428

Timing-driven placement stays off, and ``flow/config.mk`` gives this reason.

The repair round's new nets
===========================

The 16 capacitance misses of run 6 and part of its lost setup slack come from the way the repair round read its parasitics.
It read sign-off's SPEF and never estimated, so every net that it created or changed counted as having no wire.
Replaying run 6's round on its own input shows it:

.. code-block:: text

   without an estimate                      with estimate_parasitics -placement first
   Net net11014                             Net net11014
    Wire capacitance: 0.0000                 Wire capacitance: 0.0742
   Driver pins                              Driver pins
    wire11015/X output (sg13g2_buf_1)        wire11015/X output (sg13g2_buf_8)
   Load pins (240 um away)                  Load pins
    wire2740/A input (sg13g2_buf_8)          wire2740/A input (sg13g2_buf_8)

``flow/eco.tcl`` now estimates from placement before it reads the SPEF, so the extracted nets keep their parasitics and the changed ones are estimated, and the repair round keeps a 30% capacitance margin because placement estimates miss the routes' detours.

Clock tree
==========

The tree of this placement was measured register by register (placement parasitics, slow corner) to see where the spread comes from.

.. list-table:: Register clock arrival after the tree
   :header-rows: 1

   * - Clock
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - CLK
     - 2,520
     - 3.287
     - 3.851
     - 4.366
   * - LCLK
     - 2,036
     - 2.388
     - 3.589
     - 3.789
   * - RCLK
     - 450
     - 1.854
     - 1.983
     - 2.002

The CLK tree is built as two trees, one for the ungated registers (1,655, 3.29 to 4.24 ns) and one for the eleven clock gates (865 registers behind them, 3.72 to 4.37 ns), joined at a delay buffer; the registers behind the band gates come 0.1 to 0.5 ns after the ungated ones, and the east strip's branch about 0.45 ns after the west half of the ungated tree.
LCLK's spread is 0.4 ns but for two registers that hang on the tree's first levels.
The builder's own settings do not change this: ``-balance_levels`` gave the same tree, and buffer distances of 200 and 250 um gave CLK spreads of 0.91 and 1.06 ns.
