=====================================
Run 14: release 1.1 candidate
=====================================

Run 14 is one ``make signoff SIGNOFF_AT_ONCE=2`` in a fresh clone of commit fdb6a35, with ``build/`` a link to an empty folder outside the checkout, on 8 threads and with nothing else large on the machine.
The RTL is f04e5e4 and the testbench 41b6dca, and the flow, constraints, locked limits and sign-off configurations are those of run 13 (commit 0247d4a).
Both sign-off configurations ran with ``--record`` side by side once the GDS was written, with the project's own layout checks beside them, and the clock report and the views followed.

The final database is byte for byte run 13's, so run 13's layout picture (``runs/images/r13_routed.png``) shows it.

What differs from run 13's commit
=================================

``git diff 0247d4a fdb6a35`` changes these files, and none of them is read by a step that builds the layout:

* ``flow/Makefile.inc``: the ``signoff`` target prints a UTC time line at each step, can run the two configurations and the own checks side by side (``SIGNOFF_AT_ONCE``), and runs the clock report after the sign-off runs, because it reads their parasitics; the new ``release`` target does the same with ``signoff run --release``. The targets from synthesis to the GDS are unchanged.
* ``scripts/area_growth.tcl``: a report; it now also counts the hold buffers in front of scan data inputs.
* ``doc/plan.rst``, ``doc/test.rst``, ``doc/scan_chains.inc.rst``, ``README.md``, ``runs/``: documents and records. The chain table is read only by ``make scan-table-check``.

The databases of run 14 repeat run 13's: the placed, tree and routed databases and the final database (``eco/6_final.odb``) are byte for byte run 13's, and the flow's logs differ only in the clone's path and in run times.
The sealed and filled GDS differs from run 13's in its bytes (the stream's time stamps, and the order in which the tiled fill writes its shapes), but each of its 57 layers holds the same number of shapes with the same total area and extent as run 13's, by a KLayout count of both files.

Time line
=========

From the time lines that ``make signoff`` printed (UTC):

* make signoff began 03:35:13; GDS written 05:54:18 (2 h 19 min)
* both sign-off configurations began 05:54:18; mbist ended 07:30:53, main ended 07:31:40
* own layout checks 07:30:53 to 07:34:09 (with ``-j2`` they waited for a free slot; the targets now give them a slot of their own)
* clock report and views 07:34:09 to 07:37:49; make signoff ended 07:37:49 with status 0

Memory
======

With the two sign-off runs side by side, used memory peaked at 48.3 GB (06:41) and about 2 GB of swap was in use during LVS and DRC; the machine has 47 GB and 24 GB of swap was added for the run.

Sign-off
========

The main configuration (``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow -j 8 --record``) ended with

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 4203 s
   PASS  drc          3 of 3 items passed, 5794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the mbist configuration (``signoff run signoff/lemongrass_tcon_mbist.toml -D flow=build/flow -j 8 --record``) with

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 4134 s
   PASS  drc          3 of 3 items passed, 5738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The supply-current check passed after each: update workload 2.20 to 4.49 mA in a VDD pad and 2.38 to 4.68 mA in a VSS pad; all BIST engines running 24.76 to 30.46 mA and 26.61 to 33.55 mA.
Power 21.70 mW (clock 7.34 mW) in the update workload and 132.82 mW with all BIST engines running; worst drop 0.19% (VDD) and 0.60% (VDD) respectively; all estimates on the SRAM's typical view.

``runs/signoff.csv`` holds both configurations' rows as the two runs wrote them (the command locks the file while it writes its rows).

Project's own checks
====================

All pass on run 14's final layout: floorplan placed and final (50.4% and 51.1%), six chains of 834 and 835 flops, the shift simulation (3,340 bits a chain, none wrong), the four-state run, the BIST-cell rule on all ten macros, the pad list (73 pads) and the chain table check; ``make area-growth`` and ``make repair-breakdown`` give run 13's figures.

Results against run 13
======================

Every figure of sign-off's report for the main configuration equals run 13's (a comparison of the two ``report.json`` files), except the RTL simulation's run time; the area-growth report is identical.
So every row of run 13's results table holds for run 14: spread 0.445 / 0.302 / 0.220 ns (CLK) and 0.375 / 0.255 / 0.189 ns (LCLK), 101 balancing cells, 700 hold buffers (97 at scan data inputs), 592 tie cells, 587,586 um2 (29,428 cells), 21.70 mW (clock 7.34 mW), hold +0.033 ns, setup +0.437 ns (func, mbist) and +21.94 ns (shift), utilization 50.4% / 51.1%.
The mbist configuration gives 132.82 mW against run 11's 138.94 mW; run 13 has no mbist figures.

Worst setup path
================

Run 13's record and the release notes that followed it said that the worst setup path of the new build was a recovery check reached through ten levels of ``sg13g2_buf_1`` on the reset net.
That was wrong, and run 14's own path reports (``build/signoff/full/timing/func/slow_1p08V_125C``) show why:

* The worst setup path, +0.437 ns at the slow corner in func and mbist, runs from the update FIFO's read pointer ``u_core.u_update_fifo.read_pointer[0]`` to the read register ``read_entry[82]``. Its data pass ten ``sg13g2_buf_1`` cells of fanout repair on the read-select nets (``read_pointer[0]`` itself drives 376 loads through 64 buffers), with stage delays of 0.5 to 1.2 ns, and arrive at 13.71 ns against 14.15 ns required. In release 1.0 (run 12's reports) the worst path was the write side of the same FIFO (``write_pointer[3]`` to a row's clock gate, +0.748 ns).
* The worst recovery path, from the core reset synchronizer ``u_core.u_core_reset.stage2`` to a band capture register, passes nine ``sg13g2_buf_1`` levels of the ``u_core.core_rst_n`` tree and has +2.833 ns (+2.775 ns in release 1.0).

So the setup slack lost against release 1.0 is on the FIFO's read-select fanout, and the reset tree's depth costs no slack that sign-off reports.

Open in release 1.1
===================

These are open in release 1.1, as built by run 14:

* Fanout repair builds the high-fanout nets with ``sg13g2_buf_1``: ``scan_en`` (895 buffers for 5,014 loads), ``u_core.core_rst_n`` (367 for 2,054, nine levels on the worst recovery path, +2.833 ns) and the update FIFO's read-select nets (``read_pointer[0]``: 64 for 376), which carry the worst setup path, +0.437 ns against +0.748 ns in release 1.0.
* Long-wire repair puts 1,886 buffers (32,550 um2) on the write data and mask nets along the macros' 784 um pin edges.
* The chains are 234 mm long between cells, against 136 mm in release 1.0, because each chain keeps the flops of one clock gate together.
* The macro data inputs' hold estimate is 0.2 to 0.7 ns optimistic before routing, so their repair waits for the routed rounds.
* The RCLK tree, which is not balanced, spreads 0.146 ns at the slow corner (0.025 ns in release 1.0), because its leaves are ``sg13g2_buf_8``.
* As in release 1.0: three mutants survive the bench, each equivalent at the ports (21, 23 and 27); the SRAM has only a typical power view, so power, drop and supply current are estimates; IOVDD and IOVSS are not analysed for drop; the command leaves the kit's extra DRC rules out at this size.
* The release run on a clean rebuild of the commit that holds this record has not been made; until it passes, release 1.0 stands.
