=========================
Lemongrass-TCON interface
=========================

Lemongrass-TCON sits between an eDP receiver PHY on the west side and a 320x240 RGB565 panel on the east side.
The PHY hands over three decoded link symbols per LCLK cycle.
The chip writes the update rectangles it receives into its frame memory and refreshes the panel from that memory on its own, so the source can put the link to sleep between updates.
A serial register ring on RCLK, shared with the PHY, configures the chip and reads its status.

This document defines everything that is seen at the pins and registers.
Internal structure, budgets and the floorplan are in the plan.

Ports
=====

All signal pads are 3.3 V I/O cells of the IHP SG13G2 I/O library.
Every side also has one core supply pair (VDD, VSS) and one I/O supply pair (IOVDD, IOVSS), which gives 73 pads.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Side
     - Direction
     - Clock
     - Function
   * - ``LCLK``
     - west
     - in
     - (clock)
     - link clock from the PHY, 90 MHz, stops while the link sleeps
   * - ``LINK_SYM[26:0]``
     - west
     - in
     - LCLK
     - three link symbols per cycle, 1.0 to 4.4 ns after LCLK at the pin
   * - ``LINK_LOCK``
     - west
     - in
     - LCLK
     - PHY symbol lock; symbols are accepted only while it is high
   * - ``PCLK``
     - east
     - out
     - (clock)
     - pixel clock, CLK divided by eight (10.625 MHz)
   * - ``PIX[15:0]``
     - east
     - out
     - PCLK
     - RGB565 pixel (R in 15:11, G in 10:5, B in 4:0)
   * - ``DE``
     - east
     - out
     - PCLK
     - data enable, high for active pixels
   * - ``HSYNC``
     - east
     - out
     - PCLK
     - horizontal sync, active high
   * - ``VSYNC``
     - east
     - out
     - PCLK
     - vertical sync, active high
   * - ``CLK``
     - south
     - in
     - (clock)
     - core clock, 85 MHz; also the scan shift clock (20 MHz)
   * - ``RST_N``
     - south
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``TEST_MODE``
     - south
     - in
     - static
     - scan test mode; low in normal operation
   * - ``SCAN_EN``
     - south
     - in
     - CLK
     - scan shift enable; low in normal operation
   * - ``RCLK``
     - south
     - in
     - (clock)
     - register ring clock, 10 MHz
   * - ``RING_IN``
     - south
     - in
     - RCLK
     - register ring input
   * - ``RING_OUT``
     - south
     - out
     - RCLK
     - register ring output
   * - ``IRQ``
     - south
     - out
     - RCLK
     - interrupt request, active high

East outputs drive 10 pF each.
The panel samples ``PIX``, ``DE``, ``HSYNC`` and ``VSYNC`` on the rising edge of ``PCLK`` and needs them stable from 40 ns before to 10 ns after that edge, measured at the pins.
The chip changes these outputs on the second rising CLK edge after the rising CLK edge that raises ``PCLK``, nominally 23.5 ns after the rising edge of ``PCLK``.
``PCLK`` is high for four CLK cycles and low for four.

``RING_IN`` may change up to 45 ns after a rising edge of ``RCLK`` and is sampled at the next rising edge.
``RING_OUT`` and ``IRQ`` change after a rising edge of ``RCLK`` and are valid from 45 ns before the next rising edge until that edge.

In scan test (``TEST_MODE`` high) the six scan chains run from ``LINK_SYM[k]`` to ``PIX[k]`` for k = 0 to 5, shifted on ``CLK`` while ``SCAN_EN`` is high.
The tester runs ``CLK`` at 50 ns and holds ``LCLK`` and ``RCLK`` low.
It changes every input that it drives (``SCAN_EN``, ``RST_N``, ``LINK_SYM[26:0]``, ``LINK_LOCK`` and ``RING_IN``) from 5 to 10 ns after a rising edge of ``CLK`` at the pin, and strobes every output 10 ns before the next rising edge.
``SCAN_EN`` is held low outside scan test and is not timed in normal operation.
The scan and BIST description is in Lemongrass-TCON scan and memory BIST.

Link input
==========

Symbols
-------

``LINK_SYM`` carries three 9-bit symbols per LCLK cycle.
Symbol 0 is the earliest and lies in bits 8:0, symbol 1 in bits 17:9 and symbol 2 in bits 26:18.
Bit 8 of each symbol is the control flag (K) and bits 7:0 are the data byte.
While ``LINK_LOCK`` is low the symbols of that cycle are discarded, the descrambler does not advance, and an update that is open is aborted (see `Update rectangles`_).
The source therefore sends SR after lock returns.
A packet header cut short by lock loss is dropped without a count.

.. list-table:: Control symbols (K = 1)
   :header-rows: 1

   * - Name
     - Code
     - Meaning
   * - SR
     - 0x1C
     - scrambler reset
   * - FILL
     - 0xF7
     - fill, removed after descrambling
   * - SS
     - 0x5C
     - packet start, followed by the 9-byte packet header
   * - LS
     - 0xFB
     - line start, followed by two data symbols
   * - LE
     - 0xFD
     - line end, followed by two data symbols
   * - EU
     - 0xFE
     - end of update

A control symbol with any other code is counted as a framing error and otherwise ignored, also inside a packet header, between a lead and its rectangle, and in the discarded rest of an aborted update or an uncorrectable packet.
Inside a line it aborts the update instead, and counts once.
A packet header cut short by SS, LS, LE or EU counts in ``HEADER_ERRORS``, and that symbol is then processed as usual.

Scrambling
----------

Data symbols are scrambled by the source with the 16-bit LFSR of polynomial x^16 + x^5 + x^4 + x^3 + 1.
The LFSR state ``s[15:0]`` advances eight steps for every symbol, data or control, FILL included.
One step outputs ``s[15]`` and then sets ``s`` to ``(s << 1) ^ (s[15] ? 0x0039 : 0)``.
The eight outputs of a symbol's steps, first to last, are XORed into data bits 0 to 7.
Control symbols are not scrambled.
After an SR symbol the state is 0xFFFF for the next symbol.
Descrambling is switched by ``LINK_CTRL.DESCRAMBLE`` and is on after reset.
The state after reset is 0xFFFF, so the source starts its stream with SR.

Packets
-------

A packet is SS followed by eight header bytes H0 to H7 and an ECC byte E, all data symbols.
The 64-bit header word is ``{H7, H6, ..., H0}``.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - TYPE
     - 1 = update rectangle, 2 = early-transport lead, others ignored
   * - 7:4
     - FLAGS
     - reserved, sent as 0
   * - 19:8
     - X
     - left column of the rectangle
   * - 31:20
     - Y
     - top line of the rectangle
   * - 43:32
     - W
     - width in pixels
   * - 55:44
     - H
     - height in lines
   * - 63:56
     - SEQ
     - sequence number, not interpreted

The early-transport lead carries TYPE 2 and no other meaning.
It arms early transport for the next update rectangle, and an update rectangle packet that does not directly follow a lead packet (FILL and SR aside) is a normal update.
Any other packet between them, an uncorrectable one included, or a cycle with ``LINK_LOCK`` low disarms the lead.

Header ECC
----------

E is a SEC-DED Hamming code over the 64 header bits.
Number the codeword positions 1 to 71, with the check bits at the power-of-two positions 1, 2, 4, 8, 16, 32 and 64, and header bits 0 to 63 in order at the other positions (header bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on).
``E[j]`` for j = 0 to 6 is the XOR of the header bits whose position has bit j set.
``E[7]`` is the XOR of all 64 header bits and ``E[6:0]``.

The receiver recomputes the seven check bits, XORs them with ``E[6:0]`` to form the syndrome, and computes the overall parity of the 72 received bits.

.. list-table:: ECC outcomes
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Outcome
   * - 0
     - even
     - header accepted
   * - any
     - odd
     - single error: corrected if the syndrome names a position from 1 to 71 (or is 0), counted in ``ECC_CORRECTED``, header accepted; otherwise uncorrectable
   * - not 0
     - even
     - double error, uncorrectable

An uncorrectable header is counted in ``HEADER_ERRORS`` and the packet and everything up to the next SS are discarded.

Update rectangles
-----------------

An update is a rectangle packet, H lines and an EU symbol.
Each line is LS, two data symbols with the line's index within the rectangle (low byte first), the line's 2W pixel bytes, LE and the same index again.
A pixel is sent low byte first as RGB565.
The source sends no data symbol outside a packet header or a line, and no LS, LE or EU outside an update.
SR and FILL may stand anywhere and are removed, but between the last pixel byte of one line and the first pixel byte of the next the source sends at least six and at most sixteen symbols, LE and LS sequences included.
These bounds set the fastest word rate that the frame memory must absorb and the longest gap that early transport must allow for.

Line y of the frame is stored in band ``y / 24`` at word ``(y mod 24) * 80 + x / 4``.
A word holds four pixels, pixel ``x mod 4`` in bits ``16 * (x mod 4) + 15`` to ``16 * (x mod 4)``.
Pixels of a word that the rectangle does not cover keep their old value.

Clipping
  A rectangle is clipped to the frame.
  Pixels at x of 320 or more and lines at y of 240 or more are received, counted in the CRCs and discarded.
  A rectangle with X of 320 or more, Y of 240 or more, W of 0 or H of 0 writes nothing but is otherwise received as usual.
  Every update that loses pixels to clipping counts once in ``CLIPPED`` when it ends with EU, also when the core discarded its words, but not when it ends while the core is in reset.
  An update aborted on the link does not count.

CRCs
  Three CRC-16 values are computed over each update, one per colour, over every pixel received (clipped ones included) in arrival order.
  The polynomial is x^16 + x^12 + x^5 + 1 (0x1021), the initial value 0xFFFF, bits MSB first, with no reflection and no final XOR.
  For each pixel eight bits enter each CRC: ``{R, 3'b000}``, ``{G, 2'b00}`` and ``{B, 3'b000}``.
  The values of the last update that ended with EU are read as ``CRC_R``, ``CRC_G`` and ``CRC_B``, also when the core discarded its words.
  A reset of the core sets them to 0x0000, and an update that ends with EU while the core is in reset leaves them so.

Completion
  An update completes at its EU symbol if every line arrived well framed.
  Its CRCs, its counts and a completion event then reach the core.
  The core counts the completion in ``UPDATE_COUNT`` and sets a start request only when it read the update's packet after the end of the last reset of the core or MBIST and MBIST did not cut it, because only then did it write the update's words.

Errors
  The following abort an open update: a line start whose index is not the next one, a line start after H lines, a line end whose index differs from its line start, a line with more or fewer than 2W pixel bytes, a control symbol other than SR or FILL inside a line, an SS before EU, EU before H lines, and ``LINK_LOCK`` falling.
  Each counts once in ``FRAMING_ERRORS``.
  Words already written stay written, and the pixels of a line that is cut short are written as well, its last partial word included.
  An aborted update does not complete and cannot make the frame valid.
  The link writes its error counts into the update FIFO within 32 LCLK cycles of the error, before LCLK may stop, so that they can be read over the ring while the link sleeps.
  While the FIFO cannot take them (the core in reset or the FIFO full), the link keeps the counts and writes them once it can, which needs LCLK to run.
  It keeps up to 15 corrected headers, 15 header errors and 15 framing errors meanwhile, and further ones of each kind are not counted.

Word rate and overflow
----------------------

A full line of 320 pixels delivers one word per eight symbols, one word per 2.52 core cycles at the nominal clocks.
The update FIFO between the link clock and the core clock is deep enough for the worst case that the framing rules allow, with scanout reads contending, so words are not lost on a conforming link.
Words that arrive while the FIFO is full are discarded and counted in ``LOST_WORDS``, and their update cannot make the frame valid.
Words that arrive while the core is in reset or in MBIST are treated the same way.
Words that a reset empties from the update FIFO are not counted in ``LOST_WORDS``.

Frame memory and the frame valid state
======================================

The frame memory holds one 320x240 frame.
Its contents are undefined after power-up and all zero after MBIST.
The chip keeps one state bit, ``STATUS.FRAME_VALID``.
It is clear after a reset of the core and after MBIST, and while it is clear scanout sends black (``PIX`` = 0), pixel by pixel, on active pixels with the usual timing.
It is set when an update that covers the whole frame (X = 0, Y = 0, W = 320, H = 240) completes with no lost words, and when that update's packet was read by the core after the end of the last reset of the core or MBIST.
Every such update raises ``IRQ_STATUS.FRAME_VALID``, also when ``FRAME_VALID`` is already set.

Panel timing
============

Scanout sends one pixel per ``PCLK`` cycle.
A line is ``H_ACTIVE`` pixels with ``DE`` high followed by ``H_BLANK`` pixels with ``DE`` low.
``HSYNC`` is high for ``H_SYNC_WIDTH`` pixels from pixel ``H_ACTIVE + H_SYNC_START`` of the line, counting the first active pixel as 0.
A frame is ``V_ACTIVE`` active lines followed by a vertical blank of whole lines.
``VSYNC`` is high for ``V_SYNC_WIDTH`` lines from line ``V_ACTIVE + V_SYNC_START`` of the frame, counting the first active line as 0, and changes at the first pixel of a line.
``HSYNC`` ends at the end of the line and ``VSYNC`` at the next frame start at the latest.
During blank lines ``DE`` is low.
``PIX`` is 0 whenever ``DE`` is low.
Active line ``y`` shows frame lines 0 to ``V_ACTIVE`` - 1 and pixels 0 to ``H_ACTIVE`` - 1 from the frame memory.

Frame start
-----------

The vertical blank lasts at least ``V_BLANK_MIN`` lines.
After that, a new frame starts at the next line boundary when a start request is pending, and otherwise when the frame reaches ``LONGEST_INTERVAL`` lines (active and blank together).
A ``LONGEST_INTERVAL`` below ``V_ACTIVE + V_BLANK_MIN`` acts as ``V_ACTIVE + V_BLANK_MIN``.
With the defaults the frame rate therefore lies between 100 Hz (265 lines of 37.65 us) and 30 Hz (885 lines).

A start request is set by the completion of an update, at most 16 core cycles after the capture of its EU, and by early transport as described below.
A request set while a frame is active, or during the minimum blank, stays pending until the minimum blank ends and then starts a frame.
A frame start clears the request.
When a completion and the longest interval fall on the same line boundary, one frame starts.

Timing registers are sampled at each frame start, so a ring write to them takes effect with the next frame.
After a reset of the core the timing starts at the first line of a vertical blank, which runs with the reset values of the timing registers.
The values written over the ring take effect at the first frame start.

Early transport
---------------

An update that follows an early-transport lead is written while it is shown.
Its start request is set once the frame memory has written the first word of line ``Y + ET_MARGIN`` or of a later line, or when the update completes, whichever comes first.
``ET_MARGIN`` is sampled when the update starts, and a value of 0 acts as 1.
At the default timing a full line arrives over the link in about 2.4 us and is shown in 37.65 us, so scanout stays at least ``ET_MARGIN`` lines behind the writes.

A frame that starts while such an update is still being written, with its request set, trails the update.
The update is then marked as trailed, and its completion sets no request, because the trailing frame already shows all of it.
The mark belongs to that update alone and ends with it, so a normal update that follows is handled as usual.
If scanout reaches the line that the update is writing, or a later line, before the update completes (the source paused inside the update), the mark is removed and the completion sets a request as usual, so the torn frame is followed by a whole one.

While ``FRAME_VALID`` is clear there is no early transport.
An update that follows a lead is then handled as a normal update, so the update that makes the frame valid is always followed by a frame that shows it.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a scanout read on one macro in one cycle
     - The read goes first and the write one cycle later. Scanout latency does not change.
   * - Overlapping rectangles
     - Updates are written in arrival order; the later one wins where they overlap.
   * - A ring write to ``IRQ_STATUS`` and a new event of the same bit in one cycle
     - The bit stays set.
   * - ``CTRL.COUNT_CLEAR`` and an increment of a counter in one cycle
     - The counter reads 1.
   * - A ring write to a timing register during a frame
     - Takes effect at the next frame start.
   * - ``BIST_CTRL.START`` during traffic
     - Scanout reads and FIFO reads stop; MBIST runs; the words of any update in flight are discarded and counted in ``LOST_WORDS``; a held start request is kept; afterwards the frame is not valid until a whole-frame update that started after MBIST completes.
   * - ``BIST_CTRL.START`` while MBIST runs
     - Ignored.
   * - Completion of an update and the longest interval on one line boundary
     - One frame starts, and the request is cleared.
   * - Completion during an active frame
     - Held pending until the minimum blank ends, then a frame starts (see `Early transport`_ for the exception).

Register ring
=============

Frame
-----

The ring is idle at 0.
A frame is 29 bits, sent first to last on ``RING_IN``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 0
     - START
     - always 1
   * - 1
     - WRITE
     - 1 for a write, 0 for a read
   * - 2 to 3
     - DEVICE
     - device address, first bit is the MSB; this chip answers to 1 (``01``)
   * - 4 to 11
     - ADDRESS
     - register address, MSB first
   * - 12 to 27
     - DATA
     - register data, MSB first
   * - 28
     - ACK
     - set to 1 by the device that performed the access

A new frame may start in the cycle after the ACK bit.
``RING_OUT`` repeats ``RING_IN`` with a delay of exactly three RCLK cycles: a bit sampled at one rising edge is driven from the third rising edge after it.
For a read addressed to this chip, the DATA field leaves with the register's value, taken at the edge that samples the last address bit, and ACK leaves as 1.
For a write, the register is written at the edge that samples the last data bit, and ACK leaves as 1.
An address that this chip does not implement, or a frame for another device, passes unchanged.
While ``RST_N`` is low ``RING_OUT`` is 0.
During the ring's own soft reset every frame passes unchanged.

Registers
---------

All registers are 16 bits.
Unused bits read 0 and ignore writes.
A write to a read-only register is acknowledged and has no effect.
A configuration register stores only its field's width and reads back what it stores, and a value outside the stated range gives undefined panel timing.
``IRQ_STATUS`` and ``IRQ_ENABLE`` are held in the ring's domain, so a reset of the core does not clear them.
``BIST_CTRL.START`` and ``CTRL.COUNT_CLEAR`` written while ``CTRL.CORE_RESET`` is 1 have no effect.
Counters are 16 bits, saturate at 0xFFFF and are cleared by ``CTRL.COUNT_CLEAR`` and by a reset of the core.
Status values are read from copies in the ring's clock domain, which follow the core within 16 RCLK cycles.
Configuration written over the ring reaches the core within 16 RCLK cycles, also after a reset of the core, and reaches the link domain while LCLK runs.
``LINK_CTRL`` applies to the symbols captured from the second or third LCLK edge after the edge that samples the write's last data bit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x7C01
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - 0 CORE_RESET, 1 LINK_RESET, 2 RING_RESET (write 1, reads 0), 3 COUNT_CLEAR (write 1, reads 0)
   * - 0x02
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000
     - 0 UPDATE_DONE, 1 FRAME_START, 2 LINK_ERROR, 3 BIST_DONE, 4 FRAME_VALID
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - same bits as ``IRQ_STATUS``
   * - 0x04
     - ``H_ACTIVE``
     - RW
     - 320
     - active pixels per line, 1 to 320 (9 bits)
   * - 0x05
     - ``H_BLANK``
     - RW
     - 80
     - blank pixels per line, 16 to 1023 (10 bits)
   * - 0x06
     - ``H_SYNC_START``
     - RW
     - 8
     - HSYNC position after the active pixels (10 bits)
   * - 0x07
     - ``H_SYNC_WIDTH``
     - RW
     - 32
     - HSYNC width in pixels (10 bits)
   * - 0x08
     - ``V_ACTIVE``
     - RW
     - 240
     - active lines, 1 to 240 (8 bits)
   * - 0x09
     - ``V_BLANK_MIN``
     - RW
     - 25
     - minimum vertical blank in lines, at least 1 (10 bits)
   * - 0x0A
     - ``V_SYNC_START``
     - RW
     - 2
     - VSYNC position after the active lines (10 bits)
   * - 0x0B
     - ``V_SYNC_WIDTH``
     - RW
     - 4
     - VSYNC width in lines (10 bits)
   * - 0x0C
     - ``LONGEST_INTERVAL``
     - RW
     - 885
     - longest frame in lines, active and blank together (10 bits)
   * - 0x0D
     - ``ET_MARGIN``
     - RW
     - 8
     - early-transport margin in lines, 1 to 240 (8 bits)
   * - 0x0E
     - ``LINK_CTRL``
     - RW
     - 0x0001
     - 0 DESCRAMBLE
   * - 0x10
     - ``STATUS``
     - RO
     - 0x0000
     - 0 FRAME_VALID, 1 BIST_BUSY, 2 ACTIVE (scanout in active lines), 3 PENDING (frame start request)
   * - 0x11
     - ``CRC_R``
     - RO
     - 0x0000
     - red CRC of the last completed update
   * - 0x12
     - ``CRC_G``
     - RO
     - 0x0000
     - green CRC of the last completed update
   * - 0x13
     - ``CRC_B``
     - RO
     - 0x0000
     - blue CRC of the last completed update
   * - 0x14
     - ``UPDATE_COUNT``
     - RO
     - 0
     - completed updates
   * - 0x15
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started
   * - 0x16
     - ``ECC_CORRECTED``
     - RO
     - 0
     - headers with a corrected single error
   * - 0x17
     - ``HEADER_ERRORS``
     - RO
     - 0
     - uncorrectable headers
   * - 0x18
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - aborted updates and unknown control symbols
   * - 0x19
     - ``LOST_WORDS``
     - RO
     - 0
     - words discarded (FIFO full, reset, MBIST)
   * - 0x1A
     - ``CLIPPED``
     - RO
     - 0
     - updates that lost pixels to clipping
   * - 0x20
     - ``BIST_CTRL``
     - RW
     - 0x0000
     - 0 START (write 1, reads 0)
   * - 0x21
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - 0 DONE, 1 BUSY, 2 FAIL (any macro)
   * - 0x22
     - ``BIST_FAIL``
     - RO
     - 0x0000
     - 9:0 one bit per macro (band), 1 = failed

``IRQ`` is high while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE`` bit is set.
``IRQ_STATUS.LINK_ERROR`` is set by every header error, framing error and lost word, also when its counter stays at 0xFFFF.

Memory test
===========

Writing ``BIST_CTRL.START`` runs March C- on all ten macros at the core clock: w0 up or down, then r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, and r0, ten operations per word over all 2048 words of each macro, 20,480 cycles a macro.
The engines run at once, each testing its macros in turn, so the whole test takes 20,480 cycles times the number of macros per engine, plus at most 32 guard cycles, within 42,000 cycles.
While MBIST runs ``STATUS.BIST_BUSY`` is set, ``STATUS.FRAME_VALID`` keeps its value, scanout timing continues with ``PIX`` at 0, and link words are discarded and counted.
At the end ``BIST_STATUS.DONE`` and ``IRQ_STATUS.BIST_DONE`` are set, ``BIST_FAIL`` holds one bit for each macro that returned a wrong word, and ``FRAME_VALID`` is clear.
A new start clears ``DONE``, ``FAIL`` and ``BIST_FAIL``.
A core reset stops a running test without setting ``DONE`` or ``IRQ_STATUS.BIST_DONE``, and the frame memory's contents are then undefined until they are written again.

Resets
======

Each clock domain has its own reset, asserted asynchronously and released synchronously to its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Effect
   * - Chip
     - ``RST_N`` low
     - every domain; ``RING_OUT`` 0, ``PCLK`` and the east outputs 0
   * - Core (CLK)
     - ``CTRL.CORE_RESET`` = 1
     - applied and released at a falling edge of ``PCLK``, so ``PCLK`` never has a short pulse; while it lasts ``PCLK`` and the east outputs are 0; scanout timing, counters, status, ``FRAME_VALID`` and MBIST results are cleared; the update FIFO is emptied, with what the link writes into it in the up to four LCLK cycles that the reset takes to reach the link side (those words and the link errors sent with them are not counted), and the link side then drops and counts words until the core has left reset; an update in flight is aborted; link errors made meanwhile, like the words dropped, are counted after the release
   * - Link (LCLK)
     - ``CTRL.LINK_RESET`` = 1
     - link receiver, packer and the FIFO's write side; the FIFO is emptied; error counts not yet written into the FIFO are lost; an update in flight is aborted, and the core counts it once in ``FRAMING_ERRORS`` when it reads the next packet start; symbols are ignored until the release; the frame memory, scanout and the frame valid state are not touched
   * - Ring (RCLK)
     - ``CTRL.RING_RESET`` written 1
     - every ring register returns to its reset value and ``IRQ`` falls; frames pass unchanged during the 16-cycle pulse that follows

``CORE_RESET`` and ``LINK_RESET`` hold their domain in reset for as long as they are 1.
When the core reset is applied, ``PCLK`` and the east outputs go to 0 at that falling edge of ``PCLK``, 47 ns after its rising edge, which is outside the panel's sampling window.
Words of an update that reach the core after its reset ends, without that update's packet start, are discarded and counted in ``LOST_WORDS``, and the update does not count in ``FRAMING_ERRORS``.
The write that sets ``CTRL.RING_RESET`` is acknowledged.
The ring registers return to their reset values, and ``IRQ`` falls, right after the edge that samples the write's last data bit.
A frame whose START bit is sampled at one of the next 16 edges of ``RCLK`` passes unchanged, and one sampled at the 17th edge or later is served.
Core events that had not reached ``IRQ_STATUS`` when the ring reset was written set it after the pulse.
A ring write that clears ``CORE_RESET`` releases the core at the next falling edge of ``PCLK``, so ``PCLK`` first rises four CLK cycles after the release.
After ``RST_N`` rises, the ring serves a frame whose START bit is sampled at the fourth rising edge of ``RCLK`` or later.
The link accepts an update whose first symbol is captured at the sixth rising edge of ``LCLK`` or later, with CLK running, because the FIFO's write side opens only after the core side's release has been synchronized back.
After ``CTRL.LINK_RESET`` is cleared the same count of ``LCLK`` edges applies from the edge at which the link's reset synchronizer sees the release.
Under ``TEST_MODE`` every domain's reset comes from ``RST_N`` alone and the soft resets reset nothing.
A write of ``CTRL.RING_RESET`` still runs the 16-cycle pulse, during which frames pass unchanged.
