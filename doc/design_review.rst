=============================
Lemongrass-TCON design review
=============================

The plan was reviewed before any design work by reading it against the requirements and working concrete cases through it.
The cases covered ordinary operation, limits and mode changes, and the budgets across clock boundaries and corners.
Only faults that could be shown with a failing case were kept, and the plan was corrected for each of them.
The corrected plan is Lemongrass-TCON plan, and the behaviour at the pins is in Lemongrass-TCON interface.
The runs named in the last column are runs of the testbench, listed in Lemongrass-TCON plan, Verification.

Findings before design
======================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The CRCs settle a few LCLK cycles after the last symbol, and LCLK may stop 32 cycles (356 ns) later. A ring read needs several 100 ns RCLK periods before its address is in, so a request into the link domain finds LCLK stopped and the shared ring hangs until the next burst.
     - serious
     - The CRCs and link error counts travel to CLK in the END or STATUS entry of the update FIFO. The ring reads only CLK or RCLK copies, and the link domain samples its settings while LCLK runs.
     - link-sleep run
   * - DR2
     - An 8-entry FIFO holds both pointers at 13 in a burst when the core alone is reset. The read pointer restarts at 0, so the reader sees 13 entries in 8 slots and replays stale words and markers while the writer overwrites slots being read.
     - serious
     - No pointer jumps while the other side samples it. A link reset clears the write pointers in the link domain's reset and the read pointers one CLK edge after the read side has stopped loading. A core reset empties the FIFO by advancing the read pointer one entry per cycle. The write side stays closed until the read side's open level has crossed back, and the update in flight is dropped and counted.
     - core-reset and link-reset runs, each in mid-burst with an update in the first cycle after release, and the assertions on the FIFO's outputs at both sides
   * - DR3
     - A ring soft-reset bit that its own domain's reset clears lasts about 1 ns, less than the reset tree's insertion delay. A bit kept out of that reset stays set, the ring stays in bypass, and no ring write can reach it.
     - serious
     - The ring soft reset is a pulse of 16 RCLK cycles from a counter that only ``RST_N`` clears.
     - ring-reset run, with a ring access in the first frame after the pulse
   * - DR4
     - The link soft-reset bit and the reset synchronizer stages sit on the scan chains. A shift pattern that loads the asserting value resets every LCLK flop, which clears the west part of all six chains in the middle of a shift.
     - serious
     - Under TEST_MODE each domain's reset is ``RST_N`` through a bypass mux in ``reset_sync``, and the soft resets reset nothing.
     - scan shift simulation on the final netlist, with ones and zeros through every flop
   * - DR5
     - The macro forbids any access in the cycle before and after an ``A_BIST_EN`` change. During a burst into band 0 the macro is written every 2.52 cycles and read by scanout every 32, so an access falls into that window and a good macro can be reported failing.
     - serious
     - The start stops scanout reads and the FIFO's writes to the macros at their registers. ``A_BIST_EN`` changes only after ``A_MEN`` has been low for a cycle, and functional access resumes two cycles after it falls. The frame is marked lost afterwards.
     - mbist run, started during scanout and a burst, with an assertion in each macro wrapper
   * - DR6
     - Without line framing a two-pixel column at x = 3 carries two one-pixel words in four symbols, 1.5 words per LCLK or 135 million a second. One macro takes 85 million, so an 8-entry FIFO fills at 50 million words a second and overflows after about ten lines (160 ns).
     - serious
     - Every line is framed by six to sixteen symbols, which bounds the fastest case at one word per 1.57 core cycles. The FIFO depth (16) is derived from that case with scanout contention, and overflow is counted and flagged.
     - narrow-column run, one- and two-pixel columns over a full band with minimum framing
   * - DR7
     - The seven registers listed for scanout make only six transfers. Because the pad register loads on one divider phase in eight, the delivered latency could be anything from 6 to 13 cycles.
     - serious
     - A per-macro address and arbitration register was added beside the macros, and the read address is issued seven CLK edges before the pad register loads on phase 2.
     - ``scanout_latency_cycles`` in the workload run, held at 7
   * - DR8
     - A 3.33 mm core in a 3.9 mm die leaves 285 um per side, but seal ring, bond pad, pad cell and core ring need 337 um. At 3.9 mm the core would shrink to 3.23 mm and utilization rise to 55%.
     - minor
     - The die is about 4.0 mm, computed by the floorplan script from the queried sizes.
     - floorplan check of utilization on the placed design, in CI
   * - DR9
     - A core soft reset asserted 5 ns after a PCLK rise ends the high phase after 5 ns instead of 47 ns, and the pixel outputs change inside the panel's 10 ns hold window.
     - minor
     - The core reset is applied and released at a falling edge of PCLK, and PCLK is held at 0 while it lasts.
     - core-reset run, with the east output phase checked at the pins
   * - DR10
     - A rectangle at x = 318 with width 4 places pixels 320 and 321 in word ``(y mod 24) * 80 + 80``, which is the first word of line y + 1.
     - minor
     - Rectangles are clipped to 320x240 and counted in ``CLIPPED``.
     - clipping run, rectangles across the right and bottom edges
   * - DR11
     - Eight symbols at three per 11.111 ns LCLK take 29.63 ns, 2.52 core cycles, so a goal of 2.5 would fail on the stimulus alone.
     - minor
     - The plan derives the link-limited rate of 2.52 cycles per word, at most 2.58 with line framing, and the goal on ``burst_cycles_per_word`` is 2.6.
     - ``burst_cycles_per_word`` in the workload run

Later findings
==============

The following cases were found by a second reading of the plan against the requirements, after the first corrections.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - In test mode the three domains share CLK, yet func and mbist treat the crossings as asynchronous and a shift constraint with SCAN_EN at 1 times only shift paths. A capture edge from the LCLK root into a CLK-side synchronizer therefore had no setup or hold check in any mode, although the two roots are skewed by the clock mux.
     - serious
     - The shift constraints fix TEST_MODE at 1 and leave SCAN_EN free, so capture paths, including those between the former domains, get setup and hold checks.
     - shift-mode timing at sign-off
   * - DR13
     - An update completes while line 100 of a frame is shown, and the plan said neither whether a frame starts at once, cutting the current frame short, nor whether the completion is dropped until the longest interval. An early-transport update that the current frame already trails would also set a second request at completion and show the same content twice.
     - serious
     - The completion is held pending until the minimum blank ends. An early-transport update that the current frame trails sets no second request.
     - refresh and early-transport runs
   * - DR14
     - A header fails its ECC after the last END entry of a burst, and the source then sleeps the link. No END entry follows, so the error count stays in the link domain when LCLK stops 32 cycles later, and ``HEADER_ERRORS`` does not change while the link sleeps. An aborted update and words lost to overflow fail the same way.
     - serious
     - A STATUS entry is written within 32 LCLK cycles of a header error, an aborted update or an overflow, and FIFO space is reserved for END and STATUS entries.
     - link-sleep and link-error runs
   * - DR15
     - A whole-frame update is still in the FIFO when MBIST starts. March C- leaves every word at zero, then the read side drains the rest of the update, and its END entry with no lost words marks the erased frame valid.
     - serious
     - FIFO entries are read and discarded during MBIST, and only an update whose START entry was read after MBIST can set the frame valid.
     - mbist run

Review of the ten-engine change
===============================

The change of ``BIST_ENGINES`` from 5 to 10 was reviewed by reading the requirements and the changed plan and working concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR16
     - In the first March C- element all ten macros write in every cycle for 2048 cycles (24 us), and the macro's typical Liberty view gives 155.4 pJ per write, so the macros draw 10 x 155.4 pJ x 85 MHz / 1.2 V = 110 mA, not the 98 mA of the 139 pJ mean. A grid sized to 36 mV at 98 mA then drops 36 x 110 / 98 = 40 mV on each rail for the whole element.
     - serious
     - The grid is sized for 110 mA of macro current plus the standard cells, because an element of 24 us is static for the grid. The MBIST workload also includes an update burst on the link, which the plan allows during MBIST.
     - IR-drop script of the project on the routed design, with the activity of the first March element of the mbist run and a concurrent burst
   * - DR17
     - The first synthesis gave 18,991 logic cells (buffers and ties excluded) with five engines, and five more engines at about 110 cells each make 19,541, which is 11,459 cells (37%) short of the specification's 31,000. The whole accepted range of 5 to 10 engines moves the size by only 550 cells (1.8%), while the standard-cell area of 0.85 mm2, the 4.00 mm die, the channel heights, the 5,200 scan flops, the chains of 870 and the five clock tree levels all rest on 31,000 cells.
     - serious
     - The plan gives the cell count per unit after scan insertion, clock tree and repair, and traces the gap to the function (for example logic that synthesis removed because its outputs reach no pin). A gap that the function does not explain is recorded as a missed target with its cause, because no logic may be added to reach a size. The sizes are derived again from the measured count. With the same mean cell area, 19,541 cells take about 0.54 mm2, so the core is 3.24 mm, the die 3.91 mm and each channel about 366 um between macro edges, and about 3,260 flops need only four clock tree levels.
     - cell count and utilization in the floorplan check of the placed design, in CI, and the table of runs
   * - DR18
     - The names table still plans ``BIST_ENGINES`` at 5, and the bench figures still plan ``mbist_cycles`` at about 40,970 (41,250 at the pins), while ten engines take 20,480 + about 10 = 20,490 cycles (20,490 + 2 x 136 = 20,762 at the pins). A netlist built with five engines takes 40,970 cycles and still meets the limit of 42,000, so the mbist run cannot tell which was built.
     - minor
     - The names table gives 10, the bench figures plan about 20,490 cycles (about 20,762 at the pins), and the mbist run fails when ``mbist_cycles`` exceeds 20,480 plus the guard cycles that the plan counts, besides the specification's limit.
     - mbist run on RTL and on the final netlist
   * - DR19
     - The plan holds the current in the supply pads to the kit's DC limits, but the I/O library's datasheets give only area and leakage for ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and the technology LEF gives only densities per layer. The pad-current script therefore has no limit to compare against, so it cannot run and must fail.
     - minor
     - The plan states the limits it uses. The pad's ``vdd`` pin on TopMetal2 toward the core is 65 um wide, which at the LEF's 16 mA/um carries about 1 A, against about 28 mA per VDD pad in the first March element if the four pads share 110 mA. The plan also states how it reads the density of 0.4 given for Via1 to Via4. Taken per square micron of cut, as LEF defines it, that is 0.014 mA per Via4 cut, and 11 mA per macro rail would need about 760 cuts.
     - pad and strap current script of the project on the routed design

Review of the implementation changes
====================================

The changes to the scan tester's timing, the signal ports, the power grid, the clock tree and the implementation flow were reviewed by reading the requirements and the changed plan and interface and working concrete cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR20
     - TEST_MODE's case is lifted while the resizer repairs timing. Each ``clock_mux`` then passes CLK as well as LCLK or RCLK, and no clock groups are declared, so in the functional constraints the LCLK and RCLK roots also carry CLK. ``LINK_SYM`` arrives up to 4.4 ns after an LCLK edge and is checked against a CLK edge that follows it by 0.654 ns or less, a setup slack of about -4.5 ns on all 28 west inputs. ``RING_IN`` at 45 ns after RCLK meets a CLK edge 5.88 ns after an RCLK edge, about -39 ns. No repair can close these paths, and hold repair adds no delay where setup slack would get worse, so the real hold check of ``LINK_SYM`` (1.0 ns after LCLK) stays open at every repair, the routed round included.
     - serious
     - The flow already lifts TEST_MODE's case only around ``repair_design`` and reads the constraints again before every timing repair, in the flow and in the routed rounds. The plan now says so under Implementation flow.
     - A report after each repair with the cases set, showing no CLK path into a register of the LCLK or RCLK root and the hold slack at ``LINK_SYM`` and ``RING_IN``, and functional hold at both corners at sign-off
   * - DR21
     - SCAN_EN is held at 0 by case analysis in func and mbist, and only TEST_MODE's case is lifted, so by the plan's own statement the resizer never buffers the SCAN_EN net. The routed round works in the shift constraints for hold only. SCAN_EN drives the scan enable of every scan flop (about 3,260 by DR17, 5,200 in the original plan) across the 3.33 mm core, which is roughly 130 mm of wire and 35 pF (estimate) on one input pad's core-side output. In shift, where SCAN_EN is free, this net fails the slew, capacitance and fanout limits at sign-off.
     - serious
     - The flow's constraints leave SCAN_EN free (only sign-off's func and mbist modes hold it), so its net gets a buffer tree like any other. The plan now says so under Implementation flow.
     - Slew, capacitance and fanout in the shift mode at sign-off
   * - DR22
     - The plan times every input that the tester drives from 5 ns after CLK, but the interface gives that window only for ``SCAN_EN``, ``RST_N`` and the scan inputs. The capture patterns also drive the other 23 inputs (``LINK_SYM[26:6]``, ``LINK_LOCK``, ``RING_IN``). A tester program written from the interface can change ``LINK_SYM[6]`` at 0 ns, and at the slow corner the capture edge reaches its west-strip register 3 to 4.5 ns later, so the register takes the new value and a good die fails the pattern.
     - minor
     - The interface gives the 5 to 10 ns window for every input that the patterns drive, by name, and states that ``LCLK`` and ``RCLK`` are held low in scan test, as the shift constraints assume.
     - Shift-mode timing at sign-off with input delays on all 31 such inputs, checked against the interface's list
   * - DR23
     - The die derivation allows about 17 um per side for the core ring, but two rings of 10 um with the 2 um clearance that the plan uses between nets need at least 22 um before any offset from the core rows. The plan also places the VDD ring over the VSS pads' ``vss`` rail, so the ring reaches into the pad row, and no clearance is stated for the ring against the pad cells' own shapes of other nets, as there is for the straps.
     - minor
     - The table of sizes gives the ring band that the script builds (offset 4.5 um, two rings of 10 um, 2 um apart, 28.5 um), and the die is derived again (348.5 um per side, about 4.03 mm). The plan states that both rings lie between the pad cells' core edge and the core, and on which layer on each side.
     - DRC and LVS at sign-off, and the floorplan check of the placed design against the derived die and core sizes
   * - DR24
     - The new text puts the bond pad above the pad cell's ``pad`` terminal, while the die derivation adds 70 um per side for a bond pad outside the pad cell. If the bond pad lies over the pad cell, the die should be 3.33 + 2 x 0.267 = 3.86 mm, and the 4.00 mm die has 7% more area than the utilization bound needs. If it lies outside, the sentence that joins it to the terminal as part of the pad is wrong.
     - minor
     - The plan states that the bond pad lies outside the pad cell, between it and the seal ring, overlapping the ``pad`` terminal along the cell's outer edge, which the die derivation already assumes.
     - Floorplan check of the die size against the derivation, and LVS at sign-off with the port labels on Metal5
   * - DR25
     - CI runs the flow through global placement and holds the placed design to the scan targets, the six chains and their lengths (within 5%, about 41 flops) among them. The chains are now stitched after global placement, so the database that CI checks has no chains. The chain check then fails on every landing, because a check that cannot run fails, or checks nothing.
     - minor
     - CI's placement stage already includes the stitching hook after global placement. CI now also runs the chain check on the placed database and its failing case.
     - CI floorplan and scan check on the stitched database, seen to fail once on an unstitched one
   * - DR26
     - The routed database already has filler cells in every free site, so a hold buffer that the routed round adds beside a per-macro input register in channel A has no site to go to unless the fillers are removed first. The plan names no antenna repair for the nets that the round routes again, and as the last stage the round would follow the metal fill and seal ring.
     - minor
     - Each round already removes the fillers, repairs antennas on the rerouted nets and inserts the fillers again, and the seal ring and metal fill follow the last round. The plan now states this order.
     - DRC and antenna checks at sign-off on the final layout, and the run record of the routed round with the count of added cells

Review of the release 1.1 clock tree and scan order
===================================================

The changed Clock tree, Scan and Implementation flow sections were reviewed by reading the requirements and the changed plan and working cases through them at the slow and fast corners in func, mbist and shift.
Hold between consecutive chain flops (on one gate, on different gates of one root, across the lockup latches and across the clock muxes), the moved synchronizer under its 11.1 ns bound, the balancing at the fast corner, the shared tie cells (fanout, distance, and the constant pins of flops, latches and macros in test mode) and the removal of the first routed round were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR27
     - The flow times the scan-enable pins of all 5,006 scan flops in the functional clocks with SCAN_EN free. Without an input delay they are unconstrained, and with the tester's 10 ns against CLK the pins of the LCLK and RCLK flops would either fall under the 11.1 ns crossing bound with about 1.1 ns left for the pad and the enable tree, or be timed between the nearest edges of 85 and 90 MHz, 0.65 ns.
     - serious
     - The flow's constraints already give SCAN_EN an input delay of 3.5 ns against CLK, and the crossing bounds cover its paths into the LCLK and RCLK registers, which leaves 7.6 ns for the pad and the tree. The plan now says so under Implementation flow.
     - Setup at each repair stage of run 13, and shift-mode timing at sign-off
   * - DR28
     - The Clock tree section said that only CLK runs in mbist. The mbist run starts the engines with a ring write on RCLK, reads the results over the ring, keeps the panel timing on PCLK and sends an update burst on LCLK, so a mode built from that text would leave these paths untimed.
     - minor
     - The section now states that mbist runs the functional clocks with the band gates held open, as the Modes table gives.
     - The mbist configuration at sign-off, which times all four clocks
   * - DR29
     - CI runs the flow through global placement and holds the placed design to the chain targets. If the chains were stitched only after that step, the placed database would have none and the chain check would fail on every landing.
     - minor
     - The chains are stitched inside the global placement step, right after the placer, so the placed database holds them. The plan now says so.
     - CI's chain check on the placed database, and its failing case with one chain cut short
   * - DR30
     - Before the routed rounds the flow repairs hold in the functional constraints only, so hold paths that exist only in shift, such as a CLK register captured by an RCLK-root register through the clock mux, are first seen in the routed rounds. Their unshared clock insertion of 2 to 3.5 ns at the slow corner takes 0.2 to 0.35 ns of hold slack under the 5% OCV, more than the rounds' margins, and a comparison of parasitics alone would not show it.
     - serious
     - Hold is now also repaired in the shift constraints at the clock tree step. The margins are derived from one routed netlist timed with sign-off's constraints of each mode, OCV included, once with the stage's estimate and once with sign-off's extraction.
     - Run 13's correlation of flow and sign-off hold slack in func and shift, and hold in every mode and corner at sign-off


Review of the reset change
==========================

The changed Resets section, the Crossings table and the table of what each reset does were reviewed by reading the requirements and the changed plan and working cases through them cycle by cycle across CLK, LCLK and RCLK.
A link reset alone in a full-rate burst, a link reset while LCLK is stopped and released before it runs again, both soft resets together in either order, the reopening figures after a core reset, a chip reset in the middle of each soft reset and transfer, a ring reset during a configuration transfer, and scan shift were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR31
     - A core reset reaches the FIFO write side through the read side's open level, one CLK cycle, the 11.1 ns bound and two LCLK stages, up to 44.4 ns. Words and END or STATUS entries that the link writes in those four LCLK cycles are emptied with the FIFO and never counted, and the plan said three cycles.
     - serious
     - Not changed in the design. A reset that crosses into another clock has no exact boundary, and counting every entry that the read side discards, as proposed, would also count the words that were in the FIFO when the reset began, which the interface empties without a count. The interface and the plan now state the window of up to four LCLK cycles and that its words and link counts are not counted.
     - core_reset run (LOST_WORDS after a reset in mid-burst); the window itself is not measured
   * - DR32
     - A core reset held across the end of an update and a link sleep would lose the END and STATUS entries, with their lost-word counts, CRCs and clipping flag, if they were written into a FIFO whose read side discards.
     - minor
     - Holds outside the window of DR31. While the write side is closed the packer writes no entry. It keeps its counts until the FIFO reopens after the release and LCLK runs, and it drops the close of an update that ends meanwhile, so the CRCs keep the 0x0000 of the reset, as the interface states.
     - core_reset run
   * - DR33
     - After a core reset in the middle of an update whose START entry was read, the END entry arrives unmarked at a core whose update state was cleared, and the plan did not say whether the core counts it.
     - minor
     - Holds in the design: the frame memory counts an END entry only for an update that it opened after its last reset or MBIST. The plan now states the rule for marked and unmarked END entries.
     - core_reset run (update count and frame start after a reset in mid-update)
   * - DR34
     - A BIST start that the configuration handshake takes while the core is in reset would be consumed by an MBIST control in reset, and software waiting for BIST_DONE would hang.
     - minor
     - No change. The ring ignores ``BIST_CTRL.START`` while ``CTRL.CORE_RESET`` is 1, as the interface states, and a start written after the write that clears it reaches the core at least one ring frame later, after the release.
     - mbist run
   * - DR35
     - A core reset during March C- clears the MBIST control a few nanoseconds after a CLK edge at which an engine made an access, so ``A_BIST_EN`` falls in the cycle after an access, which the macro forbids.
     - serious
     - Fixed in a later change. ``A_BIST_EN`` comes from a flop that only ``RST_N`` resets, and the core reset clears it at the first edge after the engines' operation registers have cleared, so that edge and the next see no access (plan, Memory BIST).
     - core_reset run, core resets during March C- with the macro model's guard check on
   * - DR36
     - Under TEST_MODE the FIFO read side would still take the soft reset requests, which the reset synchronizers' bypass does not reach, and could flush or discard while the write side keeps its pointers.
     - serious
     - Holds in the design: the core reset sequencer ignores its request under TEST_MODE, and the CLK copy of the link reset request is gated with TEST_MODE at the read side. The plan now says so.
     - not covered by a run; the gating is in the core's reset logic
   * - DR37
     - With ``-ignore_clock_latency`` the 11.1 ns bound leaves out the clock spreads at both ends (0.375 and 0.445 ns at the slow corner in run 13), so two bits of a Gray pointer could arrive more than one LCLK period apart if one path took the whole bound.
     - serious
     - Fixed in a later change. The Gray pointer paths into the two ``gray_sync`` get 9.0 ns, derived in the plan (Modes and constraints) from the LCLK period, the clock spreads and the derating.
     - sign-off timing at every corner (the bound), ``make clock-report`` (the spreads)
   * - DR38
     - The Crossings table no longer listed the core reset request, RCLK to CLK.
     - minor
     - The row is back: ``bit_sync`` in the core reset sequencer.
     - sign-off crossings, which list it with the ring register levels
   * - DR39
     - The plan did not say which reset clears ``u_link_reset_sync``. Cleared by a core reset, it would release a link reset that ``CTRL.LINK_RESET`` still holds.
     - minor
     - Holds in the design: only ``RST_N`` resets it. The plan now says so.
     - link_reset run
   * - DR40
     - The plan did not say how long the flush ignores the write pointer's synchronizer or whether it overrides the discard. A flush that cleared the read pointers once, during a discard, would let the discard step past a write pointer that has just returned to zero and replay up to 15 stale entries.
     - minor
     - Holds in the design: the flush holds the read pointers at zero and stops loading for as long as the request is high, at least one ring frame, and overrides the discard. The plan now states both.
     - link_reset run, and the assertion on the FIFO's outputs into the frame memory
   * - DR41
     - The new rules that a soft reset never changes a register that another domain samples and that a jumping pointer is never sampled were false as written, since the read side's synchronizer keeps sampling the write pointer while it clears, and nothing bounded the write side's reset within the one CLK period before the read pointers cleared.
     - minor
     - The rules now say that the value is not used while it jumps. The read pointers clear two CLK edges (23.5 ns) after the flush begins, which covers the 11.1 ns bound and the LCLK reset tree.
     - link_reset run
   * - DR42
     - After a ring reset the status take resumes with the copy loaded before the pulse, so the current status follows only about five RCLK cycles after it, and an event from before the reset sets ``IRQ_STATUS`` after it. The plan stated neither.
     - minor
     - The plan and the interface now state both.
     - ring_reset run

Review of the MBIST stop and the pointer bound
==============================================

The new paragraph on a core reset during MBIST, the Gray pointer bound in Modes and constraints, and the Resets and Clock tree sections were reviewed by reading the requirements and the changed plan and working cases through them by CLK and LCLK edge.
A core reset in mid-element, at a band change with five engines, at the edge at which ``A_BIST_EN`` rises and the one after, one or two cycles before the normal end, and while MBIST waits for functional idle, a quick release, MBIST started again, the read pointer's margin, the minimum data delay, the FIFO storage paths and the link reset flush were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR43
     - With the 9.0 ns bound, two bits of the write pointer that change at successive LCLK edges, 11.111 ns less the 0.35 ns uncertainty apart, could reach the first stage 10.7 ns apart, which leaves 0.06 ns, less than the flop's setup and hold window. A CLK edge in both windows could read a pointer two entries back.
     - serious
     - The bound is 8.0 ns. The derivation in the plan now counts the uncertainty and a 0.2 ns window, and uses 10.25 ns of the period.
     - sign-off timing at every corner (the bound), ``make clock-report`` (the spreads)
   * - DR44
     - If the BIST start rode in the configuration copy as a level, the copy reloaded after a core reset would start MBIST again unasked.
     - serious
     - Holds in the design. A BIST start or count clear rides in one transfer only, and the handshake takes only the chip reset. The plan now says so.
     - core_reset run, ``BIST_BUSY`` clear after each release from a reset during MBIST; a reset after a finished MBIST with no new start is not run
   * - DR45
     - The operation registers cleared through ``core_rst_n``, whose clear-to-output arcs the timer does not time, so nothing held the clear ahead of the next macro edge.
     - minor
     - The operation registers take only ``RST_N``, and the core reset clears them synchronously. ``A_BIST_EN`` falls at the first edge at which they are idle.
     - core_reset run; sign-off timing for the paths
   * - DR46
     - A chip reset during MBIST clears ``A_BIST_EN`` and the engines in the cycle of an access.
     - minor
     - No change. The words being accessed can be corrupted, and no frame uses them after a chip reset. The plan states it.
     - not covered: no run applies ``RST_N`` during MBIST
   * - DR47
     - A core reset in the second March element leaves part of each macro at all ones, and a partial update after it would show white if it could set the frame valid.
     - minor
     - Holds in the design. Only a whole-frame update sets ``FRAME_VALID`` (interface, Frame memory), and the interface now says that the contents are undefined after a stopped test.
     - core_reset run, frame-valid state after each trial's update
   * - DR48
     - The crossings table allowed ``bit_sync`` for the FIFO pointers, whose paths the 8.0 ns bound would not name.
     - minor
     - The table names ``gray_sync`` alone. The bound names the first-stage D pins of both ``gray_sync``. No check counts the pins that it matches.
     - sign-off sdc check (the names match)
   * - DR49
     - The window before the write side closes after a core reset, one CLK cycle, the bound and two LCLK stages, was read as 45.1 ns or five LCLK edges.
     - minor
     - Holds as stated. The first synchronizer stage captures at the first LCLK edge after one CLK cycle plus the path, which is less than three LCLK periods even with CLK's later insertion, and the second stage adds one edge, so at most four LCLK edges accept words.
     - core_reset run (``LOST_WORDS`` after a reset in mid-burst)
