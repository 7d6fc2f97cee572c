================================================
Run 17: layout of the MBIST stop and FIFO checks
================================================

Run 17 is ``make gds`` in a fresh clone of commit c55643f with ``build/`` a link to an empty folder outside the checkout, on 8 threads, followed by both sign-off configurations with ``--record`` and the project's own layout checks side by side, as ``make signoff`` runs them, on the documents of commit 0918a82 (no design, constraint or flow change after c55643f).
The RTL is that of c55643f: the engines' operation registers and ``A_BIST_EN`` take only the chip reset and stop synchronously at a core reset, and the assertions on the update FIFO's outputs take the FIFO's own resets.
The constraints give the Gray pointer paths into the two ``gray_sync`` 8.0 ns.
The testbench is that of 731b499, with the chip reset between CLK edges in a full-rate burst and the core resets during March C-.

.. image:: images/r17_routed.png
   :width: 320
   :alt: Final layout, run 17

Time line
=========

* make gds began 06:17:13 and ended 07:31:16 (UTC, 23 December); a local ``make ci`` shared the machine from 06:32 to 06:45
* both sign-off configurations and the own layout checks began 07:33:10; the own checks ended 07:35:03, mbist 08:14:05, main 08:14:19
* clock report and views 08:14:19 to 08:15:51

Sign-off
========

Both configurations failed one check, slack, at one endpoint:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 235 s
           fail hold/func/slow_1p08V_125C: -0.17464 ns (at least 0), LINK_LOCK to u_core.u_link_rx.capture_lock$_DFF_PN0_/D; 1 of 12204 endpoints miss, by 0.1746 ns in all
           fail hold/mbist/slow_1p08V_125C: -0.17464 ns (at least 0), LINK_LOCK to u_core.u_link_rx.capture_lock$_DFF_PN0_/D; 1 of 12204 endpoints miss, by 0.1746 ns in all
   SIGNOFF FAIL lemongrass_tcon (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL lemongrass_tcon-mbist (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC (main and density decks) and LVS (24 of 24) among them.
The own layout checks passed in full, the chain table included, because the chains are those of run 16.
The views step failed, since it requires a passing sign-off run.

Cause and fix
=============

The LINK_LOCK pad drives the D pin of ``u_link_rx.capture_lock`` straight.
The flop's LCLK arrives 2.11 ns after the pin at the slow corner and the input's minimum delay is 1.0 ns, so the path needs about 1.8 ns of data delay and had 0.6 ns:

.. code-block:: text

   1.00    1.00 ^ input external delay
   0.22    1.22 ^ LINK_LOCK (in)
   0.28    1.50 ^ u_pad_link_lock/p2c (sg13g2_IOPadIn)
   0.09    1.60 ^ u_core.u_link_rx.capture_lock$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
   2.11    ^ u_core.u_link_rx.capture_lock$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           -0.17   slack (VIOLATED)

In run 16 the same net carried a delay cell (``hold8187``, 0.86 ns) from the hold repair after the clock tree, whose placement estimate in run 17 did not ask for one.
The second round on the routed database listed the endpoint at -0.175 ns, inserted one hold buffer and reported no hold violation left, but the buffer went to a macro data input: the resizer's hold repair does not buffer a net that a pad drives.
Commit 457ee0f makes the last stage on the routed database (``flow/eco_cap.tcl``) give a ``sg13g2_dlygate4sd3_1`` beside every register that an input pad drives and that extraction puts short of the 0.05 ns hold margin.
Tried on run 17's second-round database and extraction, it buffered ``link_lock`` alone, routed four nets again and needed one antenna pass.
Run 18 is the clean ``make signoff`` with that stage.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup slack, slow corner, func and mbist / shift
     - +0.104 / +21.98 ns
     - +1.127 / +21.74 ns
   * - Hold slack, slow / typical / fast
     - +0.222 / +0.152 / +0.097 ns
     - -0.175 / +0.101 / +0.065 ns
   * - Cells at synthesis / final
     - 21,647 / 29,297
     - 21,994 / 29,595
   * - Standard-cell area
     - 587,040 um2
     - 600,182 um2
   * - Power, update workload (clock) / all BIST engines
     - 21.77 (7.39) / 132.97 mW
     - 21.93 (7.54) / 132.83 mW
   * - Worst static drop, workload / BIST
     - 0.19% / 0.62%
     - 0.17% / 0.62%

The worst setup path is the one of run 16, from ``u_core.u_link_rx.update_start`` to the clock gate of an update FIFO row, now ``g_row[0]`` at +1.127 ns.
The Gray pointer paths meet the 8.0 ns bound with several nanoseconds to spare (run 18 record).
Synthesis gives 347 more cells than in run 16; where they come from was not traced, since synthesis names most of its cells by number.
Mutants: 93.3% and 100% caught; the survivors are 19 (row 9 of the update FIFO clocked by an inverted LCLK) and 23 (the write pointer synchronizer's second stage without reset), the two equivalent survivors of earlier runs, and the ring's data shift register without reset, a survivor before, was proved equivalent this time.
