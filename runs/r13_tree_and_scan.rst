=====================================================
Run 13: tree, scan order and tie cells of release 1.1
=====================================================

Run 13 is one ``make signoff`` in a fresh clone of commit 0247d4a with an empty ``build/``, on 8 threads, started at 22:59.
The RTL is f04e5e4 and the testbench 41b6dca, as in release 1.0, and the constraints and locked limits are release 1.0's.
It is the first routed build with the clock tree, scan order and tie cells that the plan now describes (Clock tree, Scan, Implementation flow), and the flow reached the GDS at 01:15, 2 h 16 min after the start (2 h 45 min in run 12, whose first routed round is gone).

.. image:: images/r13_routed.png
   :width: 480
   :alt: Run 13, final layout

Changes and the reports behind them
===================================

Each change was judged at the tree step on run 12's or run 13's placement before this run, with the tree builder's own arrivals (slow corner, placement estimate) and the flow's logs.

**LCLK's root net.**
On run 12's placement the clock path to an FIFO row register ran from the west pad to the middle of the core and back::

   wire8042            sg13g2_buf_16  (  795, 1966) in 0.576
   clkbuf_0_lclk       sg13g2_buf_16  ( 1968, 1939) in 1.052
   clkbuf_1_0_0_lclk   sg13g2_buf_16  ( 1633, 1939) in 1.374
   u_core.u_lclk_mux   sg13g2_mux2_2  (  636, 1935) in 1.792

The root net ``lclk`` had two sinks, the LCLK mux in the west strip and a copy of it beside the two flops of ``u_reg_ring.u_descramble_sync`` in the east strip, so the builder put its root between them.
The two flops now join the west strip's fence (``flow/regions.tcl``), and LCLK's mean insertion fell from 3.02 to 1.96 ns at the slow corner on the final layout.

**Clock edits after balancing.**
The first routed round of release 1.0 added a buffer after each clock mux, one for each macro's clock pins and 72 among far registers, all after the tree had been balanced.
Made at the tree step on run 12's placement, the same edits left CLK's registers spread from 3.414 to 4.737 ns, against 3.293 to 4.382 ns without them, which is the tree that balancing never saw.
They are now made right after the builder (``flow/cts_post.tcl``), and the round is gone.

**Branch points over the macros.**
The builder moved branch points off the macros, which left the east strip's leaves on nets from the east macro column's west edge::

   clkbuf_6_56_0_clk_regs     sg13g2_buf_16  ( 2445, 2480) in 3.070
   clkbuf_leaf_175_clk_regs   sg13g2_buf_16  ( 3363, 2128) in 3.757

With ``-no_obstruction_aware`` the east strip's registers came 0.16 to 0.40 ns earlier on run 12's placement (3.66 to 3.85 ns against 4.00 to 4.13 ns by region), and legalization's largest move stayed at 24 um.

**Clock wires and leaf buffers.**
Clock nets are routed on Metal4 and Metal5 and estimated with those layers, whose resistance is a quarter to a half of the lower layers', and the builder's leaf buffers are ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``.
On run 13's placement the leaf buffers cut the tree's area by about 11,000 um2 and the balancing cells from 153 to 118.
The Liberty option ``-buf_list`` changed nothing (the builder characterized with ``sg13g2_buf_16`` alone), and ``sg13g2_buf_8`` trunks or ``sg13g2_buf_4`` leaves took more balancing cells (148 and 180).

**Balancing.**
On run 13's placement 90 of the 153 cells left by the old rule were ``buf_2`` cells in front of leaf buffers, and a few late registers in each large subtree kept a delay off the whole subtree.
A node is now judged by the 98th percentile of its registers, with thresholds of 0.15 and 0.30 ns, which took the cells from 262 to 118 on that placement, for a spread at the tree of 0.37 ns against 0.32 ns (the larger of CLK's and LCLK's).
The run's tree step logged::

   [INFO FLW-0121] u_pad_clk before balancing: 2520 registers, 2.777 to 3.679 ns.
   [INFO FLW-0121] u_pad_lclk before balancing: 2036 registers, 1.615 to 2.334 ns.
   [INFO FLW-0123] u_pad_clk after balancing: 2520 registers, 3.435 to 3.813 ns.
   [INFO FLW-0123] u_pad_lclk after balancing: 2036 registers, 1.931 to 2.327 ns.
   [INFO FLW-0124] 101 delay cells balance the clock trees.

**Scan order.**
With the old order, on run 13's floorplan and with the tree of that trial (``sg13g2_buf_16`` leaves), the tree step put in 1,557 hold buffers in the functional constraints and 102 in shift. Run 13, with the flops of one clock gate kept together in each square of a chain's slice, put in 428 and 98.
The chains are longer for it, 234.4 mm between cells in all against 126.6 mm, and stay at 834 and 835 flops with 12 lockup latches.

**Shift hold at the tree step.**
Hold is now repaired in the shift constraints at the tree step as well (design review, DR30).
The first trial of this left the shift mode's input delay of 10 ns on ``RST_N`` and an output delay on ``PCLK`` in the constraints that the later stages read, because reading the flow's constraints again does not remove port delays that they do not name.
Global route then saw the reset synchronizers' recovery paths from ``RST_N`` 1.2 ns short of their 11.1 ns bound::

   final |  0 | 26 | 10 | 0 | 10 | +0.0% | -1.199 | -1.2 | -13.9 | 13 | u_core.u_ring_reset.stage1$_DFF_PN0_/RESET_B

The tree step now removes the test clock's port delays before it reads the flow's constraints again, and its written constraints differ from the placement step's only by the propagated clocks, as in run 12.

**Tie cells.**
Tie cells are shared within 50 um squares by up to eight pins after global placement::

   [INFO FLW-0130] Tie cells shared: 2675 before, 600 after, at most 8 pins each within squares of 50 um.

**Design repair.**
``make repair-breakdown`` counts 5,618 design-repair buffers (61,236 um2) on the final layout, against 5,625 (61,568 um2) on run 12's.
Fanout repair is the largest class by count, 3,419 buffers of ``sg13g2_buf_1``, and 1,262 of them are on two nets, ``scan_en`` (895 buffers for 5,014 loads) and ``u_core.core_rst_n`` (367 for 2,054).
Under the fanout limit of 8 such a net needs at least one buffer for every 7 loads, about 717 and 294, so these trees are within a quarter of the least, and they were left as they are.
Long-wire repair is the largest class by area, 1,886 buffers and 32,550 um2, mostly ``sg13g2_buf_4`` and ``sg13g2_buf_8`` on the write data and mask nets that run along each macro's 784 um pin edge (593 of 1,906 on run 12's layout), and the floorplan sets those lengths.
The reset tree has one cost that the report shows and that is not repaired: the worst setup path of run 13 is the recovery check of a band capture register, reached through ten levels of ``sg13g2_buf_1`` with stage delays of 0.3 to 1.2 ns, +0.437 ns at the slow corner.

Results against release 1.0
===========================

Figures of run 13 come from the project's scripts on its final layout (``make clock-report``, ``make area-growth``, ``make check-floorplan-final``) with sign-off's parasitics, and from its sign-off run where the row says so.
Run 11's are release 1.0's, which run 12 reproduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
     - Target
   * - Spread among ordinary registers, CLK, slow / typical / fast
     - 0.722 / 0.442 / 0.276 ns
     - 0.445 / 0.302 / 0.220 ns
     - at most 0.5 ns, met
   * - Spread among ordinary registers, LCLK, slow / typical / fast
     - 0.729 / 0.476 / 0.332 ns
     - 0.375 / 0.255 / 0.189 ns
     - at most 0.5 ns, met
   * - ``make clock-report`` flags
     - CLK and LCLK at the slow corner
     - none
     - none, met
   * - Mean insertion at the slow corner, CLK / LCLK / RCLK
     - 3.38 / 3.02 / 1.72 ns
     - 3.14 / 1.96 / 1.72 ns
     - reported
   * - Cells from the pad, CLK / LCLK / RCLK (least, mean, most)
     - 14, 16, 20 / 13, 15, 17 / 8, 8, 8
     - 13, 15, 17 / 8, 9, 11 / 7, 7, 8
     - reported
   * - Balancing delay cells
     - 304 (3,108 um2)
     - 101 (1,123 um2)
     - at most 150, met
   * - Clock tree buffers
     - 1,741 (65,248 um2)
     - 1,686 (51,758 um2)
     - reported
   * - Hold buffers, all modes (tree and global route / routed rounds)
     - 3,155 (2,827 / 328)
     - 700 (552 / 148)
     - at most 1,600, met
   * - Hold buffers in front of a scan data input
     - 1,873
     - 97
     - at most 300, met
   * - Tie cells
     - 2,663 (19,327 um2)
     - 592 (4,297 um2)
     - at most 800, met
   * - Standard-cell area besides fill, decap and tap
     - 660,427 um2 (34,293 cells)
     - 587,586 um2 (29,428 cells)
     - at most 625,000 um2, met
   * - Power, update workload, typical corner (estimate)
     - 25.87 mW, clock 11.45 mW
     - 21.70 mW, clock 7.34 mW (sign-off)
     - at most 25.0 mW, met
   * - Hold slack, every mode and corner (sign-off)
     - +0.042 ns (fast)
     - +0.033 ns (fast); slow / typical / fast +0.063 / +0.043 / +0.033 in func and mbist, and the same in shift (sign-off)
     - at least 0, met
   * - Setup slack, slow corner (sign-off)
     - +0.748 ns
     - +0.437 ns in func and mbist, +21.94 ns in shift (sign-off)
     - no negative slack, met
   * - Utilization, placed / final, on the 3980 x 3980 um die
     - 50.6% / 51.8%
     - 50.4% / 51.1%
     - within one point of 52%, met

The hold buffers in front of a scan data input are counted by ``make area-growth`` along each chain of hold buffers to the pin it ends on, which gives 1,873 on run 11's layout where its record counted 1,788 buffers that drive such a pin directly.
The RCLK tree, which is not balanced, spreads 0.146 ns at the slow corner, against 0.025 ns in run 11, because its leaves are now ``sg13g2_buf_8``.

Hold margins
============

``make hold-correlation`` on run 13's own routed layout (flow variant ``base``) gave the figures that the plan now states under Implementation flow.
At the fast corner, for the register inputs whose extracted hold slack is under 0.3 ns, the placement estimate's optimism is +0.005 ns at the median and +0.083 ns at the 99th percentile, and the global route estimate's +0.013 and +0.084 ns, alike in func and shift.
The 764 macro data and mask inputs are +0.24 ns optimistic at the median with the placement estimate, because it puts their long data nets on the lower layers, and two of them were 3 ps under zero on the flow's own layout.
The first routed round (``eco2``) found 196 endpoints under 0.15 ns by extraction and added 148 hold cells (its log reports 57 and 7 insertions in the functional and shift repairs), and the extraction of its own layout then gave at least +0.148 ns at every register input and +0.032 ns at the worst macro input.
The margins of release 1.0 therefore stay: 0.15 ns at the tree and global route steps, set by the first round's 0.15 ns, which the macro inputs need, and 0.05 ns in the last round.

Sign-off
========

The whole sign-off run of run 13 (``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow -j 8 --record``, inside ``make signoff``) started at 01:15 and ended at 02:50 with

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 4109 s
   PASS  drc          3 of 3 items passed, 5772 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with an empty pending list, and the supply-current check that follows it passed (at most 4.68 mA in a supply pad).
The update workload takes 21.70 mW at the typical corner, of which the clock takes 7.34 mW (25.87 and 11.45 mW in run 11), and the worst core rail drops 0.19%; both rest on the SRAM's typical Liberty and are estimates.
Sign-off's clock-pin slew figure is 118.6 ps at the typical corner (74.9 ps in run 11), within the 150 ps limit, because the leaf buffers are ``sg13g2_buf_8``.
The three surviving mutants are the same three as in run 11 (21, 23 and 27).
The ``runs/signoff.csv`` that this run wrote is not committed, because run 13 is not a release candidate: its mbist configuration had not ended when this record was written.

Project's own checks
====================

``make own-checks`` was run on run 13's final layout beside the sign-off run, with sign-off's parasitics for the clock report.
All pass but the chain table check: utilization 50.4% placed and 51.1% final with the channels, port sides and routing layers as planned, the six chains of 834 and 835 flops with 12 lockup latches, the shift simulation through all six (3,340 bits each, none wrong), the four-state run (no control output unknown from 1,000 to 5,000 ns after reset), the BIST-cell rule on all ten macros, the pad list (73 pads), and the clock report, which flags nothing.
The chain table check failed as it should, because chains 0 and 1 now hold 834 and 835 flops where run 11's held 835 and 834::

   FAIL chain 0: Flops is 835 in doc/scan_chains.inc.rst, 834 traced
   FAIL chain 1: Flops is 834 in doc/scan_chains.inc.rst, 835 traced
   FAIL doc/scan_chains.inc.rst is not the table of the traced chains; make scan-table regenerates it

``make scan-table`` then wrote the table from run 13's final database, and ``make scan-table-check`` passes against it.
The new reports were each seen to fail on a bad input: ``make repair-breakdown-bad`` on a floorplan database, which has no repair buffers, and ``make hold-correlation-bad`` with an estimate that the flow does not make.

Not done and weaknesses
=======================

* The whole mbist configuration of run 13 started inside ``make signoff`` at 02:51 and had not ended when this record was written, so run 13 gives SIGNOFF PASS in the main configuration only.
* The release run on a clean rebuild of the release candidate has not been made, so release 1.0 stands.
* The reset tree of ``u_core.core_rst_n`` from fanout repair is ten levels of ``sg13g2_buf_1`` deep on the worst recovery path, which costs the setup slack that run 11 had.
* The macro inputs' hold estimate is 0.2 to 0.7 ns optimistic before routing, so their repair waits for the routed rounds.
* The chains are 98 mm longer than release 1.0's (234 against 136 mm between cells).
