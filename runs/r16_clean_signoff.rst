===========================================
Run 16: clean sign-off of the RTL change
===========================================

Run 16 is one ``make signoff SIGNOFF_AT_ONCE=2`` in a fresh clone of commit 8cea7cb, with ``build/`` a link to an empty folder outside the checkout, on 8 threads.
The RTL is that of ea57f6a (the three mends of the interface defects) with the link parser's state register kept binary in synthesis (8cea7cb), the testbench that of cc4ab16, and the flow that of 9f55ca7, whose last stage buffers the drivers that extraction still puts over their capacitance limit (run 15 record).
Both sign-off configurations ran with ``--record`` side by side once the GDS was written, with the project's own layout checks beside them, and the clock report and the views followed.

.. image:: images/r16_routed.png
   :width: 320
   :alt: Final layout, run 16

Time line
=========

From the time lines that ``make signoff`` printed (UTC, 23 December):

* make signoff began 02:25:33; GDS written 03:21:02 (56 min)
* both sign-off configurations began 03:21:02; mbist ended 04:07:05, main ended 04:07:28
* own layout checks 03:21:02 to 03:23:24
* clock report and views 04:07:28 to 04:09:32; make signoff ended 04:09:32 with status 1, because the chain table check failed (below)

With both sign-off runs side by side, used memory peaked at 46 GB (03:44, ``free -g`` every 30 s) with no swap in use; the machine has 47 GB, and 24 GB of swap was added for the run.

Layout stages
=============

The first round on the routed database buffered 19 drivers over their capacitance limit by extraction and routed 1,877 nets again, the second buffered 3 and routed 83, and the capacitance stage found one more driver over its limit after the second round's routing, ``u_core.u_frame_memory.scan_read_word[13]``, buffered it and routed 2 nets again.

Sign-off
========

The main configuration ended with

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1499 s
   PASS  lvs          24 of 24 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2756 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the mbist configuration with

.. code-block:: text

   SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check passed with the three survivors of release 1.0, numbered 19, 23 and 28 in this draw (row 9 of the update FIFO clocked by an inverted LCLK, the write pointer synchronizer's second stage without reset, the ring's data shift register without reset); the reasons for which each is equivalent at the ports are in the run 9 record, and they still hold, since the FIFO read side now takes only the chip reset, through its reset synchronizer.
The supply-current check passed after each configuration.
``runs/signoff.csv`` holds both configurations' rows as the two runs wrote them.

Project's own checks
====================

In ``make signoff`` every own layout check passed except the chain table check, which compared the chains with the table of run 15: the binary state register removed seven flops.
The table was generated again from run 16's final database (commit b95f14a), and ``make own-checks-layout`` on run 16's build then passed in full (04:10 to 04:12): floorplan placed and final (50.4% and 51.1%), six chains of 833 to 835 flops (5,000, 12 lockup latches), the shift simulation (3,340 bits a chain, none wrong), the four-state run, the BIST-cell rule on all ten macros, the pad list (73 pads) and the chain table.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (RTL f04e5e4)
     - Run 16
   * - Setup slack, slow corner, func and mbist / shift
     - +0.437 / +21.94 ns
     - +0.104 / +21.98 ns
   * - Hold slack, slow / typical / fast
     - +0.063 / +0.043 / +0.033 ns
     - +0.222 / +0.152 / +0.097 ns
   * - Clock spread, slow corner, CLK / LCLK / RCLK
     - 0.445 / 0.375 / 0.146 ns
     - 0.441 / 0.255 / 0.039 ns
   * - Cells at synthesis / final
     - 21,944 / 29,428
     - 21,647 / 29,297
   * - Standard-cell area
     - 587,586 um2
     - 587,040 um2
   * - Hold buffers (at a scan data input)
     - 700 (97)
     - 897 (92)
   * - Power, update workload (clock) / all BIST engines
     - 21.70 (7.34) / 132.82 mW
     - 21.77 (7.39) / 132.97 mW
   * - Worst static drop, workload / BIST
     - 0.19% / 0.60%
     - 0.19% / 0.62%
   * - Supply pad current, most, workload / BIST
     - 4.68 / 33.55 mA
     - 4.65 / 33.54 mA

The worst setup path is now from ``u_core.u_link_rx.update_start`` through the packer's write decision to the clock gate of an update FIFO row (``g_row[4].u_gate`` GATE), +0.104 ns at the slow corner, an LCLK path that the RTL change did not alter; the FIFO read-select path that was worst in run 14 is no longer the worst.
Bench figures are unchanged: update latency 9 cycles, scanout latency 7, burst 2.542 cycles a word, MBIST 20,486 cycles; coverage 99.3% of lines and 98.6% of branches, mutants 90% and 100%.

Not done
========

* The release run (``make release``) was not made for this commit.
* The first round's hold estimates were not correlated again against sign-off's (``make hold-correlation``) for this netlist.
* ``flow/eco_cap.tcl`` repeats the set-up and the routing tail of ``flow/eco.tcl``. Sharing them would change the rounds' script that this run built, so it is left for the next change of the flow.
