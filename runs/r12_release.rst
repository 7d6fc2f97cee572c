=====================================
Run 12: clean rebuild and release 1.0
=====================================

Run 12 is one ``make signoff`` in a fresh clone of commit 7352cfa with an empty ``build/``, on 8 threads on a 15-core machine, started at 11:39; from 12:51 to 14:13 the experiment at the end of this record ran beside it on 4 threads.
Commit 7352cfa has run 11's design, constraints and flow (commit 6c73d98); it adds the documents of runs 10 and 11 and makes ``make signoff`` run the whole mbist configuration.
Run 11's build was not kept, so the release run needed this rebuild.

.. image:: images/r11_routed.png
   :width: 480
   :alt: Run 11 and run 12, final layout

Rebuild
=======

Run 12 reproduces run 11: the ``runs/signoff.csv`` that its sign-off run wrote with ``--record`` is identical to the committed one of run 11, so every recorded figure (slacks, cells, areas, power, drop, insertion and skew) is the same, and the README's table of targets, taken from run 11, stands for run 12 too.
The layout picture is run 11's for that reason.

Sign-off
========

The whole sign-off run of the main configuration (``signoff run signoff/lemongrass_tcon.toml -D flow=build/flow -j 8 --record``) ended with

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2877 s
   PASS  rtl          6 of 6 items passed, 2966 s
   PASS  lvs          24 of 24 items passed, 4549 s
   PASS  drc          3 of 3 items passed, 6470 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   supply current: every segment, via and supply pad of VDD, VSS is within its DC limit

with ``runs/signoff.csv`` unchanged.

The whole run of the mbist configuration, next in ``make signoff``, was stopped about a minute after it began (``make`` reports ``signoff-mbist`` as terminated), so that the release run, started at 15:54 beside the end of the main run, had the machine's memory: the main run alone peaked at 21 GB, and two whole runs side by side had run out of the 47 GB before.
The whole mbist configuration passed on run 11's build, whose design, constraints and flow are run 12's (record of runs 10 and 11); on run 12's build it was not run.
So run 12 is not the one ``make signoff`` that gives SIGNOFF PASS in both configurations; runs 11 and 12 together give it on the same commit's flow.

The project's own checks, in the same ``make signoff`` on run 12's final layout with its sign-off parasitics, all passed with run 11's figures: utilization 50.6% placed and 51.8% final, the six chains of 834 and 835 flops (5,006 flops, 12 lockup latches), the shift simulation through all six chains at 20 MHz (3,340 bits each, none wrong), the four-state run (no control output unknown from 1,000 to 5,000 ns after reset), the BIST-cell rule on all ten macros, the pad list (73 pads in bond order), the chain table of the scan description (still matching), and the supply-current check of the main configuration (at most 5.94 mA in a supply pad, VSS east).
The clock report passed and flagged the same slow-corner spreads as run 11: CLK 0.722 ns (3.007 to 3.729 ns) and LCLK 0.729 ns (2.908 to 3.636 ns, the latest being ``u_reg_ring.u_descramble_sync.q``).
``make views`` wrote all 15 views from this layout and this sign-off run.
``make signoff`` ended with an error only because of the stopped ``signoff-mbist``.

Release
=======

The release run, ``signoff run signoff/lemongrass_tcon.toml --release -D flow=build/flow -j 8 --out build/signoff/release`` in the clone of 7352cfa on run 12's build, from 15:54 to 17:48, ended with

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 4701 s
   PASS  drc          3 of 3 items passed, 6551 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lemongrass_tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults

with an empty pending list: every check passed, and the record check found run 12's figures within its bounds of the committed ``runs/signoff.csv``.
This is release 1.0: the design, constraints and flow of commit 7352cfa (those of 6c73d98), built by run 12.

Clock spread: a balancing round on the routed layout
=====================================================

Run 11 left the spread among ordinary registers above 0.5 ns at the slow corner (0.72 ns on CLK, 0.73 ns on LCLK).
Its record named the remaining fix: balance once more in the first round on the routed layout, where sign-off's parasitics are read.
That was tried as an experiment on run 12's routed layout, and it is not in the flow.

What was run: the clock round (``eco1``) of commit 7352cfa with the change below, on run 12's routed database and its sign-off parasitics, on 4 threads, followed by sign-off's extraction of the result and ``scripts/clock_report.tcl`` on it; the baseline is run 12's own ``eco1`` layout with its own extraction.
The change runs the balancing step of the tree (``flow/clock_balance.tcl``) at the end of the clock round, after the round's own buffers, keeping the extracted parasitics loaded (the nets that the round has just split have only the placement estimate):

.. code-block:: diff

   diff --git a/flow/clock_balance.tcl b/flow/clock_balance.tcl
   index 9f05acb..8a94a59 100644
   --- a/flow/clock_balance.tcl
   +++ b/flow/clock_balance.tcl
   @@ -20,6 +20,9 @@ namespace eval clock_balance {
      variable node_threshold 0.10
      variable sink_threshold 0.25
      variable passes 3
   +  # in a round on the routed layout the extracted parasitics stay loaded and new cells get their own names
   +  variable estimate [expr {![info exists ::env(ECO_KIND)]}]
   +  variable prefix [expr {[info exists ::env(ECO_KIND)] ? "eco_clock_balance" : "clock_balance"}]
      # cells and the delay each gives at the slow corner into a buffer or a register clock pin, largest first
      variable cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.13}
      variable count 0
   @@ -89,12 +92,13 @@ namespace eval clock_balance {
      proc insert {pin inst delay} {
        variable cells
        variable count
   +    variable prefix
        foreach {cell nominal} $cells {
          if {$nominal > $delay} continue
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          lassign [$inst getLocation] x y
          insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
   -        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
   +        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
          incr count
          return $nominal
        }
   @@ -137,17 +141,18 @@ namespace eval clock_balance {
        variable passes
        variable count
        variable budget_quantile
   +    variable estimate
        # the flow's constraints hold TEST_MODE at 0 here, so each register has its functional clock only
        report_wns
        foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
   -      estimate_parasitics -placement
   +      if {$estimate} {estimate_parasitics -placement}
          lassign [spread $pad $through_mux] root sorted
          utl::info FLW 121 "$pad before balancing: [llength $sorted] registers, [format %.3f [lindex $sorted 0]] to [format %.3f [lindex $sorted end]] ns."
        }
        for {set pass 0} {$pass < $passes} {incr pass} {
          set before $count
          foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
   -        estimate_parasitics -placement
   +        if {$estimate} {estimate_parasitics -placement}
            lassign [spread $pad $through_mux] root sorted
            set budget [lindex $sorted [expr {int(([llength $sorted] - 1) * $budget_quantile)}]]
            descend $root $budget
   @@ -155,7 +160,7 @@ namespace eval clock_balance {
          utl::info FLW 122 "Balancing pass $pass: [expr {$count - $before}] delay cells."
        }
        foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
   -      estimate_parasitics -placement
   +      if {$estimate} {estimate_parasitics -placement}
          lassign [spread $pad $through_mux] root sorted
          utl::info FLW 123 "$pad after balancing: [llength $sorted] registers, [format %.3f [lindex $sorted 0]] to [format %.3f [lindex $sorted end]] ns."
        }
   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index 592ae5e..8490b64 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -123,6 +123,7 @@ if {$::env(ECO_KIND) eq "clock"} {
        incr far_buffers
      }
      utl::info FLW 96 "$far_buffers clock nets got a buffer among their far registers."
   +  source $::env(FLOW_DIR)/clock_balance.tcl
    } else {
      source $::env(FLOW_DIR)/repair_procs.tcl
      # the new nets are judged by placement estimates, which miss the routes' detours

.. list-table:: Slow corner, after the clock round, each with its own extraction
   :header-rows: 1

   * - Figure
     - Run 12 ``eco1``
     - With the balancing round
   * - CLK registers: earliest to latest (spread)
     - 2.997 to 3.678 ns (0.681)
     - 3.392 to 4.028 ns (0.635)
   * - CLK, ungated registers (1,740): mean
     - 3.482 ns
     - 4.042 ns
   * - CLK, registers behind clock gates (780): mean
     - 3.751 ns
     - 3.850 ns
   * - LCLK registers: earliest to latest (spread)
     - 2.878 to 3.636 ns (0.758)
     - 3.138 to 3.684 ns (0.546)
   * - Typical / fast corner spread, CLK
     - (not read)
     - 0.459 / 0.357 ns
   * - Delay cells added by the round
     - 0
     - 590 (546 ``buf_2``, 44 delay gates; 5,592 um2)

The means and the two groups come from a walk of each tree with the extracted slow-corner parasitics (the same walk that the balancing step makes), which reads each register's late arrival where the clock report takes the middle of early and late, so the walk's figures sit 0.18 to 0.23 ns above the report's; the earliest-to-latest rows are the clock report's.

The round does not close the class.
The balancing step saw CLK at 3.821 to 4.695 ns before and 4.480 to 4.747 ns after its three passes, but the extraction of the routed result gives 3.392 to 4.028 ns: the ungated tree came out 0.56 ns later and the gated trees 0.10 ns later, so the gated trees, which were 0.27 ns late, are now 0.19 ns early.
The step judged the nets that the clock round had just split by the placement estimate, and 2,533 nets were routed again, so its picture of the tree was not the one that routing made; the cause of the difference at the root of the ungated tree has not been traced further.
On LCLK, the registers between the 2nd and the 98th percentile lie within 0.21 ns in both layouts: LCLK's spread of 0.76 ns in run 12 comes from a few registers at the ends, the latest being the two flops of the descrambler-setting synchronizer on the register ring (``u_reg_ring.u_descramble_sync``, 3.847 ns), behind the second copy of the LCLK mux.

The next attempt follows from this: a round of its own after the clock round's routing and extraction, in which every net is extracted and only short nets to new delay cells are estimated, placing fewer and larger cells (a per-register ``buf_2`` gives 0.13 ns, and 546 of them were used), and moving the two synchronizer flops onto the main LCLK tree.
Until then the spread stays open, with run 11's figures.
