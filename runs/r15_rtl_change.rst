======================================
Run 15: first layout of the RTL change
======================================

Run 15 lays out the RTL of commit ea57f6a, which mends three defects found against Lemongrass-TCON interface: several packet headers cut short in one LCLK cycle counted once, the CRCs of an update whose START entry was dropped in a core reset never reaching the core, and soft resets asserted between the clock edges of registers in other domains that stay out of reset.
It ran in a fresh clone with ``build/`` a link to an empty folder outside the checkout, on 8 threads, in steps rather than as one ``make signoff``, so that the bench tests written meanwhile (commit cc4ab16, bench and documents only) were in the sign-off runs.
It found two faults of the flow's configuration and one of the layout, each mended in its own commit; run 16 is the clean rebuild of the result.

Steps
=====

From the time lines of the logs (UTC, 22 and 23 December):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make gds``
     - ea57f6a
     - 23:58:28 to 00:59:05
     - GDS of the rounds' layout (variant ``eco``); the first round buffered 16 drivers over their capacitance limit by extraction, the second 1
   * - both sign-off configurations with ``--record``, side by side
     - cc4ab16
     - from 01:00:33, stopped at about 01:20 and 01:30
     - electrical and crossings failed (below); both runs were stopped once the layout was known to change, so their DRC, LVS and record steps did not end
   * - own layout checks on the ``eco`` layout
     - db2f35f
     - 01:02:15 to 01:04:01
     - all pass, with the chain table generated again for the new chains
   * - capacitance stage (``flow/eco_cap.tcl``) and GDS
     - 9f55ca7
     - 01:20:22 to 01:30:21
     - one buffer, 7 nets routed again, no routing violation, no antenna repair needed
   * - ``signoff run --only crossings,parasitics,electrical``
     - 9f55ca7
     - 01:31
     - crossings 15 of 15, electrical 28 of 28
   * - both sign-off configurations with ``--record``, side by side
     - 591735d
     - 01:41:36 to 02:22:30
     - SIGNOFF FAIL in both: 28 passed, rtl failed (below)
   * - own layout checks on the ``eco_cap`` layout
     - 591735d
     - 01:42 to 01:43:59
     - all pass

Faults found and mended
=======================

Capacitance after the last round
  The first sign-off failed electrical in all three modes at the slow corner on one pin::

     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_frame_memory.scan_read_word[23]$_DFFE_PN0P_/Q 311.2 fF (at most 300)

  The second round judges each net by the extraction of the layout before it, and it routed this net again after that.
  Commit 9f55ca7 adds a last stage on the routed database, variant ``eco_cap``: it reads sign-off's extraction of the second round's layout, puts a ``sg13g2_buf_4`` beside each driver that is over its limit, and routes only the nets that this touches.
  Every report and check now reads the ``eco_cap`` layout.

Name of the link reset crossing
  The crossings check found the link reset's CLK copy unlisted, because synthesis names the last stage of ``bit_sync`` after its output (``u_core.u_link_reset_sync.q``), not ``stage2``.
  Commit 9f55ca7 names it so in the reset crossing entry.

State register encoding
  The second sign-off failed only the rtl check::

     fail registers: 170 of 5089 registers' next states differ from the RTL: u_core.u_link_rx.u_parser.header_complete, u_core.u_link_rx.u_parser.header_count[0], ... and 165 more
     note: 1 registers of the RTL have no partner: u_core.u_link_rx.u_parser.phase[0]
     note: 8 registers of the final netlist have no partner: _33241_, _33242_, _33243_, u_core.u_link_rx.u_parser.phase[3], u_core.u_link_rx.u_parser.phase[4] and 3 more

  Synthesis recoded the parser's ``phase`` register to seven one-hot flops, and the check's reading of the RTL gave another set of state bits, so the registers that read the state were compared with the wrong partners.
  The equiv check (netlist against synthesis) and the gate-level bench, 24 of 24 runs with the new header-cut tests, passed on the same netlist.
  Commit 8cea7cb keeps ``phase`` binary in synthesis with an ``fsm_encoding`` attribute, which changes the netlist but not the function.

Results
=======

Figures of the second sign-off of the main configuration, on the ``eco_cap`` layout; they are not signed off, and run 16 replaces them:
setup slack +0.571 ns, hold slack +0.081 ns, 29,525 placed cells, 589,872 um2 of standard cells, 21.83 mW in the update workload (clock 7.46 mW), worst drop 0.17%, DRC with no marker, LVS 24 of 24, six chains of 834 and 835 flops (5,007), supply current within its limits in both configurations.
The bench passed 17 of 17 items, coverage 99.3% of lines and 98.6% of branches, and the mutant check 90% and 100% with the same three survivors as release 1.0 (numbered 19, 23 and 28 in this draw).

Not done
========

* ``runs/signoff.csv`` was not taken from this run, because it did not pass.
* The first sign-off's DRC and LVS on the ``eco`` layout were stopped before they ended.
