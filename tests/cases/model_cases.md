# Frame memory protocol cases

Directed cases from the counterexamples of the frame memory protocol models (Frame memory protocol models, Findings and Decisions). One line per case.

| Case | Stimulus | Expected outcome |
|---|---|---|
| MC1 | Frame valid, `ET_MARGIN` = 1. During an active frame send a lead and an early-transport update A of lines 0 to 1 that is written and completes before that frame ends. Right after the frame ends send a normal update B of line 0 timed so that the next frame starts while B's words are still arriving. | The frame after the minimum blank shows A. B's completion sets `STATUS.PENDING` and the frame that starts after the next minimum blank shows B whole, long before `LONGEST_INTERVAL`. |
| MC2 | After a core reset (frame not valid), `ET_MARGIN` = 1. Send a lead and an early-transport whole-frame update (X = 0, Y = 0, W = 320, H = 240) at the full link rate. | No start request when line 1 is written, and frames before the completion run at `LONGEST_INTERVAL` with `PIX` at 0. The completion sets `FRAME_VALID` and `STATUS.PENDING`, and the frame that starts after the minimum blank shows the whole update. |
| MC3 | Frame valid with a known image, `ET_MARGIN` = 1. Send a lead and an early-transport update of lines 0 to 239 with a new image, then inside line 3 send FILL symbols for several line times, so that scanout passes line 3 before its words are written, then finish the update. | The frame that trails the update may show the old image from the first unwritten word on. The completion sets `STATUS.PENDING`, and the frame that starts after the minimum blank shows the new image whole. |
| MC4 | Update burst into band 0 while scanout runs. Write `BIST_CTRL.START` so that the core takes the command in the cycle in which scanout loads its read address for band 0, and repeat for each of the 32 cycle offsets and for a command that meets a write held by a read. | No functional or BIST access on any macro in the cycle before or after an `A_BIST_EN` change. The read issued with the command reaches its macro as usual. `A_BIST_EN` rises no later than the sixth cycle after the command, and all ten macros pass. |
| MC5 | Write `ET_MARGIN` = 0. Send a lead and an early-transport update at Y = 0, paced with FILL symbols to about one word per 32 core cycles. | `ET_MARGIN` acts as 1. No start request before the first word of line 1 is written, and every word that the trailed frame shows in the update is new. |
| MC6 | Send a whole-frame update and start MBIST after its last pixel but before its EU symbol, then send EU after MBIST ends. Repeat with MBIST started in the middle of the update and the rest of the update sent after MBIST. | `FRAME_VALID` stays clear and `PIX` stays 0. The tail words are discarded and counted in `LOST_WORDS`. The next whole-frame update sent after MBIST sets `FRAME_VALID`. |
| MC7 | Update burst and scanout running across the end of MBIST. | No access in the first cycle after `A_BIST_EN` falls. The first read reaches a macro two cycles and the first write three cycles after the fall, and the first update sent after MBIST is written whole. |
