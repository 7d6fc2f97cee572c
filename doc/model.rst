============================
Frame memory protocol models
============================

The frame memory is written by the link through the update FIFO and read by scanout at a fixed rate, and early transport lets scanout show an update while it is still being written.
Two Murphi models check this protocol before its RTL is written.
``model/frame_order.m`` follows the entries of an update from the link to the macros, together with refresh timing, scanout and MBIST, at the granularity of one scanout word period.
``model/arbiter.m`` follows the write pipeline, the scanout read address and the MBIST hand-over at one macro group, cycle by cycle.
Both are checked at the smallest size at which a write, a scanout read and an MBIST start can meet on one word or one macro.

Running the models
==================

``make model`` (``make -C model``) runs both models outside CI.
It translates each model with Rumur (Debian package ``rumur``, version 2025.02.02 as run), compiles the verifier with ``cc -std=c11 -O2 -mcx16`` and runs it on two threads with a limit of 300 s.
A property failure, an unhit cover, a deadlock or the time limit fails the target, and so does a missing tool.
Generated C, verifiers and logs go to ``build/model/`` and are not kept in the repository.

``make -C model model-mutant`` builds the broken variants listed under `Broken variants`_ by editing one rule of a model with ``sed``, runs them on one thread so that the counterexample is the shortest, prints it, and fails unless every variant fails with its expected property.

Update order and refresh timing
===============================

``frame_order.m`` contains the link, the update FIFO, the core's handling of update entries, the frame valid state, refresh timing, scanout and the core side of MBIST.
The link sends an update as an ``UPDATE_START`` entry (top line, height, early-transport flag), then one ``UPDATE_WORD`` entry per word in raster order, then ``UPDATE_END``.
The FIFO is a queue of three entries.
The core reads entries at nondeterministic times, writes each word at once, and keeps the state of the open update.
Scanout reads one word per step in raster order, and refresh timing starts a frame on a held start request once the minimum blank has passed, or at the longest interval.

One step of the model is one scanout word period (32 core cycles).
The link puts one to three entries into the FIFO in each period while it sends an update, and an entry waits in the FIFO across at most one scanout read.
At the full link rate the writes run about twelve times faster than scanout, so the lower bound of one entry per period is the cautious case, and the upper bound only limits the interleavings.
A second configuration, ``frame_order_stalling``, drops the lower bound, so the source may pause anywhere inside an update.
There is no horizontal blank, which is the worst case for scanout catching up with the writes.

.. list-table:: Size of frame_order
   :header-rows: 1

   * - Item
     - Model
     - Chip
   * - Frame
     - 4 lines (2 bands of 2) of 2 words
     - 240 lines (10 bands of 24) of 80 words
   * - Rectangles
     - any top line and height, full width, with or without early transport
     - any rectangle
   * - Update FIFO
     - 3 entries
     - sized in the plan
   * - Link rate during an update
     - 1 to 3 entries per word period (0 to 3 when stalling)
     - up to about 12 words per word period
   * - Minimum blank, longest interval
     - 1 and 3 word periods of blank
     - ``V_BLANK_MIN`` and ``LONGEST_INTERVAL`` lines
   * - ``ET_MARGIN``
     - 1 or 2 lines, written at any time
     - 1 to 240 lines

The checker keeps its own record of what each frame has shown and checks the following.

.. list-table:: Properties of frame_order
   :header-rows: 1

   * - Property
     - Check
   * - Data freshness
     - Scanout never reads a word of a trailed update before the word is written (continuous source only).
   * - No lost, repeated or reordered write
     - Every word written is the next word of the open update, and an update ends with all its words written.
   * - Completion shown
     - The frame that trails a completed update, or the next frame to start after its completion, reads every word of the update after it was written.
   * - Completion never forgotten
     - Once the minimum blank has passed with a completed update not yet shown, a frame starts in that step.
   * - Erased data never shown
     - A frame that is not blanked reads only words written since the last MBIST or reset, and the frame valid state is set only when every word has been written since then.
   * - No deadlock
     - Every reachable state has a successor other than itself (Rumur's default check).

Covers confirm that the model reaches a trailed completion, a completion and an early request held during a frame, a frame at the longest interval, an update dropped by MBIST, a stale word discarded after MBIST and a restored frame.

Per-macro arbitration
=====================

``arbiter.m`` is a cycle model of two macros that share one write bus.
Each cycle the FIFO read register (W1) can load one word from the FIFO, the write-bus register at the channel (W2) takes W1, and each macro's input register (W3) takes either a write from W2 or a read from the scanout read address register (R0).
W3 drives the macro pins in the following cycle.
When R0 and W2 address the same macro, the read is loaded and a single stall holds W2 and W1 and stops the FIFO read for that cycle.
Scanout issues a read at most once every 4 cycles in the model (every 32 at full size), and a word arrives in the FIFO at most once a cycle (once every 1.57 cycles at full size).

The MBIST hand-over follows the plan's sequence (Lemongrass-TCON plan, Memory BIST).
The command stops R0 and W1 from loading.
Words already in W1 and W2 go on to the macros, and once W1 and W2 are empty the FIFO read side discards one entry per cycle.
``A_BIST_EN`` rises on both macros together, the engine tests the macros in turn (two access cycles each in the model), and after one idle cycle ``A_BIST_EN`` falls on both.
R0 and W1 may load again from the first cycle in which ``A_BIST_EN`` is low.

.. list-table:: Properties of arbiter
   :header-rows: 1

   * - Property
     - Check
   * - Guard cycles
     - No access, functional or BIST, in the cycle before or the cycle after any change of a macro's ``A_BIST_EN``.
   * - No functional access under test
     - W3 is idle whenever ``A_BIST_EN`` is high.
   * - No lost, repeated or reordered write
     - Words reach the macros, or are discarded under MBIST, in FIFO order, each exactly once.
   * - Fixed read latency
     - A read in R0 drives its macro in the next cycle, every time.
   * - No starvation
     - A write is never stalled two cycles in a row, the FIFO read side takes an entry within three cycles, and ``A_BIST_EN`` rises no later than the sixth cycle after the command.
   * - No deadlock
     - From every state the pipeline can return to functional mode with W1, W2 and the FIFO empty (Rumur liveness).

Results
=======

.. list-table:: Runs of make model (two threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``frame_order``
     - 4,379,436
     - 17,717,088
     - 27 s
     - no error, all covers hit
   * - ``frame_order_stalling``
     - 4,709,960
     - 19,196,640
     - 29 s
     - no error, all covers hit
   * - ``arbiter``
     - 33,960
     - 147,288
     - 1 s
     - no error, all covers hit

The whole target takes about one minute, compilation included.

Findings
========

Four counterexamples came from the first versions of the models.
Each is a protocol problem, is fixed in the models as described, and is a directed case in ``tests/cases/model_cases.md``.

FO-1, a held early request trails the wrong update
  The first model marked a frame as trailing when it was started by a held early-transport request.
  Update A reached its margin, so its request was set, and A completed before the frame that the request asked for had started.
  Update B, a normal update, was still being written when that frame started on the held request.
  That frame counted as trailing, so scanout read B's words before their writes and B's completion set no request, and B would have waited for the longest interval.
  Trailing is now a property of the open update (decision 3).
  Case MC1.

FO-2, an early-transport update that restores a lost frame is never shown
  After reset the frame is lost and scanout is black.
  A whole-frame update with early transport reached its margin, so its frame started and was blanked, and its completion then set the frame valid but no start request, because the frame had trailed it.
  The restored image would first appear at the longest interval.
  An update whose start is read while the frame is lost is now treated as a normal update (decision 6).
  Case MC2.

FO-3, a pausing source loses the completion of a trailed update
  With the source allowed to pause inside an update, scanout overtook the writes of a trailed update and showed old data for the rest of the rectangle.
  Because the frame had trailed the update, its completion set no request, and the torn frame stayed on the panel until the longest interval.
  Scanout now takes the trailing mark away when it reads a word of the rectangle that is not yet written (decision 4).
  Case MC3.

AR-1, an access lands in the first guard cycle
  The MBIST command arrived in the cycle in which scanout loaded R0.
  In the next cycle every per-macro input register was idle, so ``A_BIST_EN`` rose, but the read reached its macro in that same cycle.
  A write still in W1 or W2 fails the same way.
  ``A_BIST_EN`` now rises only when R0, W1 and W2 are empty as well (decision 10).
  The plan's condition that the functional ``A_MEN`` inputs have been low for a cycle is not enough on its own.
  Case MC4.

Decisions for the specification
===============================

The models had to fix the following rules, and the specification must state them.
Decision 10 goes beyond the present text of Lemongrass-TCON plan, Memory BIST, step 2.

1. The early-transport start request of an update is set by the first write of a word on line ``Y + ET_MARGIN`` or below.
   An update of ``ET_MARGIN`` lines or fewer sets none, and its completion starts its frame.
2. ``ET_MARGIN`` is sampled when the update's start entry is read, so a ring write takes effect with the next update.
   It must be at least 1, and a written 0 acts as 1.
   With a source at the scanout rate and a FIFO latency of one word period, a margin of 0 lets scanout read the second word of line ``Y`` before it is written (variant ``fo-margin-zero``).
3. An open update is trailed when a frame starts while the update has early transport and its start request has been set, whatever started that frame.
   The mark belongs to that update alone and ends with it.
   The completion of a trailed update sets no start request, also when the trailed frame ended before the update's end entry was read, because that frame has already shown every word.
4. When scanout reaches the line that the open trailed update is writing, or a later line, before the update completes, the update loses its trailed mark and its completion sets a start request as usual.
   The RTL compares the scanout line with the line of the last word written, where the model compares word positions.
5. Completions and early requests that arrive during an active frame or during the minimum blank are held and start one frame when the minimum blank ends, and a frame start clears them.
   A completion in the cycle of a frame start may be ordered either way, because the model checks both orders.
6. While the frame is not valid, an update is handled as a normal update even after an early-transport lead, so it neither sets an early request nor is trailed.
   The completion that sets ``FRAME_VALID`` always sets a start request.
   Scanout applies ``FRAME_VALID`` to each active pixel as it leaves, so a frame during which ``FRAME_VALID`` is set is black up to that point and shows the frame memory after it.
7. ``FRAME_VALID`` is set only at the end of a whole-frame update whose start entry was read after the last reset or MBIST ended.
   Word and end entries read while no update is open are discarded.
8. At an MBIST start the core drops the open update and keeps held start requests, and the frame in progress turns black.
   The frame that such a request starts is black.
   A reset of the core leaves the frame not valid, as the end of MBIST does, and also clears held start requests.
9. A write that meets a read on the same macro waits exactly one cycle.
   It is never held twice in a row because reads are at least two cycles apart, and with back-to-back reads on one macro the writes would starve (variant ``ar-back-to-back-reads``).
   The FIFO read side then takes no entry for at most one cycle in functional mode.
10. At the MBIST command R0 and W1 stop loading, and words already in W1 and W2 are written to their macros, where the test then clears them.
    The FIFO read side discards entries from the cycle in which W1 and W2 are empty.
    ``A_BIST_EN`` rises only after a cycle in which R0, W1 and W2 are empty and every per-macro input register is idle.
    It rises no later than the sixth cycle after the command, and the FIFO read side takes no entry for at most three cycles in a row, which the FIFO depth must cover.
11. R0 and W1 may load again from the first cycle in which ``A_BIST_EN`` is low, so the first read reaches a macro two cycles and the first write three cycles after ``A_BIST_EN`` falls.
    This leaves one cycle in hand, since loading from the last cycle with ``A_BIST_EN`` high still passes, while loading a cycle before that puts a read into the guard cycle (variant ``ar-resume-early``).

What the models leave out
=========================

``frame_order`` leaves out partial-width rectangles and pixel masks, clipping, CRCs, header errors and aborted updates, so every update in the model ends with its end entry unless MBIST drops it.
It has no horizontal blank, starts frames on a word period instead of a line boundary, and fixes the minimum blank and the longest interval.
FIFO overflow is left out by letting the link wait when the FIFO is full.
The arbitration stall and the pipeline from the FIFO to the macro pins are folded into the FIFO delay, and the band a word belongs to plays no part.
The only reset is the initial state.
Two rules of ``frame_order`` differ from the chip.
It clears held start requests at an MBIST start, where the chip keeps them (decision 8), and it samples the frame valid state at each frame start and blanks the whole frame, where the chip blanks pixel by pixel (decision 6).

``arbiter`` has one channel with two macros and one BIST engine, and the other channel and the remaining engines repeat it.
It carries only word entries, because the handling of start and end entries is in ``frame_order``.
March C- is reduced to two access cycles per macro, addresses and data are reduced to sequence tags, and the read pipeline after the per-macro input register, the clock gates, resets and scan are not modeled.
Neither model counts words in ``LOST_WORDS``, so whether the words drained from W1 and W2 at an MBIST start are counted is left to the specification.

Broken variants
===============

Each variant changes one rule and fails with the property named.

.. list-table:: make -C model model-mutant
   :header-rows: 1

   * - Variant
     - Change
     - Failing property
   * - ``fo-no-pending``
     - a completion sets no start request
     - completion never forgotten
   * - ``fo-trail-held-request``
     - a frame started by a held early request trails the open update (FO-1)
     - data freshness
   * - ``fo-early-while-lost``
     - early transport kept while the frame is lost (FO-2)
     - completion never forgotten
   * - ``fo-margin-zero``
     - ``ET_MARGIN`` may be 0
     - data freshness
   * - ``fo-stale-tail``
     - MBIST holds the FIFO and keeps the open update
     - erased data never shown
   * - ``fo-overtake-ignored``
     - pausing source, no loss of the trailed mark on overtaking (FO-3)
     - completion never forgotten
   * - ``ar-drain-ignored``
     - ``A_BIST_EN`` rises once the per-macro input registers are idle (AR-1)
     - guard cycles
   * - ``ar-write-in-guard``
     - the drain ignores W1 and W2
     - guard cycles
   * - ``ar-resume-early``
     - R0 and W1 load again from the last test cycle
     - guard cycles
   * - ``ar-write-wins``
     - a write beats a read to the same macro
     - fixed read latency
   * - ``ar-write-stage-not-held``
     - a stall holds W1 but lets W2 take it
     - no lost, repeated or reordered write
   * - ``ar-back-to-back-reads``
     - reads may come every cycle
     - no starvation

All twelve failed with their expected property in the last run, which took 94 s on two threads.
