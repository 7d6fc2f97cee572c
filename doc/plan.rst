====================
Lemongrass-TCON plan
====================

Lemongrass-TCON is a Panel Replay timing controller for 320x240 RGB565 eDP panels, built as a complete IHP SG13G2 chip with pad ring, seal ring and fill.
An eDP receiver PHY on the west side delivers three decoded link symbols per LCLK cycle.
The chip writes the update rectangles it receives into a frame memory of ten 2048x64 single-port SRAMs and refreshes the panel on the east side by itself, with the vertical blank stretched for refresh rates from 30 to 100 Hz.
A 10 MHz register ring on RCLK, shared with the PHY, configures the chip and reads its status.
The core runs at 85 MHz and holds about 31,000 standard cells besides the macros.
The behaviour at the pins and registers is specified in Lemongrass-TCON interface.

Level and names
===============

The chip is implemented flat as one level.
Signals are limited to Metal1 to Metal5 and the macros block Metal1 to Metal4, so a hardened partition over the SRAM field would leave no routing across it.
A flat level also lets one clock tree balance the SRAM clock pins against their capture flops.
Because there is no hierarchy, the whole static IR-drop budget of 3% belongs to this level, and flat timing is the timing of this level.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module
     - ``lemongrass_tcon`` (pad ring and one instance ``u_core``)
   * - Sign-off configuration
     - ``signoff/lemongrass_tcon.toml``
   * - Core module (no pads)
     - ``tcon_core``
   * - Clocks
     - ``CLK`` (core, 85 MHz), ``LCLK`` (link, 90 MHz), ``RCLK`` (ring, 10 MHz), ``PCLK`` (generated, CLK/8, on the PCLK output port)
   * - Modes
     - ``func``, ``mbist``, ``shift``
   * - Bench figures
     - ``update_latency_cycles``, ``scanout_latency_cycles``, ``mbist_cycles``, ``burst_cycles_per_word``
   * - Macro instances
     - ``u_core/u_frame_memory/g_band[B].u_macro/u_sram`` for band B = 0 to 9
   * - Parameter
     - ``BIST_ENGINES`` of ``tcon_core`` (10, chosen at the first synthesis; 5 to 10 accepted)

Pads and die size
=================

The chip has 73 pads.
Each side carries one core supply pair (``VDD``, ``VSS``) and one I/O supply pair (``IOVDD``, ``IOVSS``), which makes 16 supply pads.
The south signal pads sit at the two ends of the south side, below the west and east strips, because the south macro row covers the middle of the core's south edge.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - Pad cells
     - Pads
   * - West
     - ``LCLK``, ``LINK_SYM[26:0]``, ``LINK_LOCK``
     - ``sg13g2_IOPadIn``
     - 29 + 4 = 33
   * - East
     - ``PCLK``, ``PIX[15:0]``, ``DE``, ``HSYNC``, ``VSYNC``
     - ``sg13g2_IOPadOut30mA`` (10 pF each)
     - 20 + 4 = 24
   * - South
     - ``CLK``, ``RST_N``, ``TEST_MODE``, ``SCAN_EN`` at the west end, ``RCLK``, ``RING_IN``, ``RING_OUT``, ``IRQ`` at the east end
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA`` for ``RING_OUT`` and ``IRQ``
     - 8 + 4 = 12
   * - North
     - none
     -
     - 4

The die size follows from the larger of two bounds, 52% utilization and the length of the west pad row.
The floorplan script computes both from the sizes of the pads, corners, bond pads and rings that it finds by query, not from typed constants.
The sizes it finds are listed below.

.. list-table:: Sizes used for the die
   :header-rows: 1

   * - Object
     - Size
   * - Pad cell (signal and supply)
     - 80 x 180 um
   * - Corner cell ``sg13g2_Corner``
     - 180 x 180 um
   * - Bond pad
     - 70 x 70 um
   * - Seal ring offset
     - 70 um
   * - Core rings on each side (offset from the core, two rings of 10 um, the space between them, 2 um to the pad cells): west and east on TopMetal1, 4.5 + 20 + 2 + 2; south and north on TopMetal2, 1.5 + 20 + 5 + 2
     - 28.5 um
   * - Macro ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 784.48 x 626.7 um

The ten macros take 10 x 784.48 x 626.7 um = 4.92 mm2.
The standard cells are estimated at 0.85 mm2 after scan insertion, clock tree and repair, from about 31,000 cells of which a sixth (about 5,200) are scan flops of 64 to 69 um2, so cells and macros take 5.77 mm2.
At 52% utilization the core is 5.77 / 0.52 = 11.09 mm2, which is a square of 3.33 mm.
Each side of the die adds the seal ring offset, the bond pad, the pad cell and the core rings, 70 + 70 + 180 + 28.5 = 348.5 um, so the die is 3.33 + 2 x 0.349 = 4.03 mm square.

The west pad row needs 33 x 80 um = 2640 um of pads, two corners of 180 um and the seal ring offset and bond pad of 140 um at each end, which is 2640 + 360 + 280 = 3280 um.
A die of 3.28 mm would hold a core of only 2.61 mm, at 85% utilization, so utilization sets the size.
The west row then has 4030 - 3280 = 750 um of pad filler, room for nine more pads.
Utilization is counted as standard cells and macros over the core area, without fill or filler cells.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``CLK``
     - south-west pad, 85 MHz oscillator
     - 11.765 ns
     - frame memory, MBIST, refresh timing, scanout, core status, the CLK side of the crossings
   * - ``LCLK``
     - west pad, forwarded by the PHY
     - 11.111 ns
     - ``link_rx``, ``update_packer``, write side of ``update_fifo``
   * - ``RCLK``
     - south-east pad, shared with the PHY
     - 100 ns
     - ``reg_ring``
   * - ``PCLK``
     - generated from CLK by the divider in the core reset sequencer
     - 94.12 ns
     - leaves through the PCLK pad, clocks the panel

The three input clocks are asynchronous to each other.
LCLK stops while the link sleeps, never sooner than 32 cycles (356 ns) after the last symbol, so the link pipeline must deliver all it holds within 32 LCLK cycles.
Everything that the ring reads is therefore held in the CLK or RCLK domain.

PCLK and the east outputs
-------------------------

The PCLK divider counts CLK phases 0 to 7, and PCLK is high during phases 0 to 3.
The east output registers (``PIX``, ``DE``, ``HSYNC``, ``VSYNC``) are CLK flops that load only at the edge that starts phase 2, which is 2 x 11.765 = 23.53 ns after the edge that raises PCLK.
The PCLK pad and the east output pads are the same cell with the same 10 pF load, so their delays cancel to first order.

.. list-table:: East output window
   :header-rows: 1

   * - Check
     - Panel needs
     - Available
     - Margin
   * - Setup to the next PCLK rise
     - 40 ns
     - 94.12 - 23.53 = 70.59 ns
     - 30.6 ns
   * - Hold after the PCLK rise
     - 10 ns
     - 23.53 ns
     - 13.5 ns

The margins are reduced only by the difference between the PCLK path and the data path (register clock arrival, clock-to-output and pad delay).
PCLK is a generated clock on the PCLK output port, and the outputs carry output delays of 40 ns (maximum) and -10 ns (minimum) against it at the pin.
Because the registers load only on phase 2, the paths from CLK to PCLK carry a multicycle of 6 for setup and 7 for hold, both counted on the launch clock.
Setup is then checked from a phase 2 launch to the next PCLK rise, and hold from the following phase 2 launch back to that rise.
The testbench checks at the pins that the east outputs change only at that edge.

Modes and constraints
=====================

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Pins
     - Clocks
     - Use
   * - ``func``
     - TEST_MODE 0, SCAN_EN 0
     - CLK 11.765 ns, LCLK 11.111 ns, RCLK 100 ns, PCLK 94.12 ns
     - normal operation
   * - ``mbist``
     - TEST_MODE 0, SCAN_EN 0, BIST started over the ring
     - as func
     - macros on their BIST ports at 85 MHz
   * - ``shift``
     - TEST_MODE 1, SCAN_EN free
     - CLK 50 ns only
     - scan shift and capture at 20 MHz

The constraints are written per mode and arranged by clock and interface.

In ``func`` the case analysis holds TEST_MODE and SCAN_EN at 0, so the clock muxes select LCLK and RCLK and the reset synchronizers are in use.
The ports are constrained as the interface states (Lemongrass-TCON interface, Ports).
``LINK_SYM`` and ``LINK_LOCK`` arrive 1.0 to 4.4 ns after LCLK at the pin.
``RING_IN``, ``RING_OUT`` and ``IRQ`` are constrained at 45 ns against RCLK.
The east outputs are constrained against PCLK as described above.
Every port is driven and loaded as the specification's limits state (``sg13g2_buf_4``, 10 pF).

The clock domains meet only at synchronizers and handshakes.
Every crossing carries ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and no clock groups are declared between the domains.
The bound is 11.1 ns, one LCLK period, the shorter of the two periods at the update FIFO, so a synchronized level or toggle is taken within one cycle of the receiving clock.
It covers the data path only and leaves out the clock arrival at both ends.
The Gray pointer paths into the two ``gray_sync`` therefore get 8.0 ns.
Two bits of a pointer change at least one LCLK period apart, less the 0.35 ns clock uncertainty, and reach their synchronizer at most the bound plus the spreads of the launching and the capturing registers apart.
The spreads are held to 0.5 ns in each clock (`Clock tree`_), and the derating of plus and minus 5% on insertion delays of up to 3.5 ns widens each by 0.35 ns, so the bits arrive within 9.7 ns of each other.
With 0.2 ns for the first stage's setup and hold window, 10.25 ns of the 11.111 ns period is used.
``RST_N`` is an asynchronous input with the same kind of bound to the reset synchronizers.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - Update FIFO entries
     - LCLK, CLK
     - Gray pointers through two-flop synchronizers (``gray_sync``), storage read only after the pointer has crossed
   * - FIFO release (``write_open``)
     - CLK, LCLK
     - ``bit_sync``
   * - Configuration (``timing_config_t``, count clear, BIST start)
     - RCLK, CLK
     - two-phase toggle handshake
   * - Status (status bits, CRCs, counters, BIST results, interrupt events)
     - CLK, RCLK
     - two-phase toggle handshake
   * - Link settings (``LINK_CTRL.DESCRAMBLE``)
     - RCLK, LCLK
     - ``bit_sync``
   * - Core reset request (``CTRL.CORE_RESET``)
     - RCLK, CLK
     - ``bit_sync`` in the core reset sequencer
   * - Link reset request (``CTRL.LINK_RESET``)
     - RCLK, CLK
     - ``bit_sync``, whose output resets the link domain (below)
   * - Link reset
     - CLK, LCLK
     - asynchronous assertion, release through ``reset_sync``

The ``mbist`` mode uses the functional clocks, port budgets and exceptions.
It is a separate mode because its activity (all engines running) differs from the update burst, not because its paths differ.
The BIST paths from the engines to the ``A_BIST_*`` pins and from the capture registers to the comparators are single-cycle CLK paths in both modes.

In ``shift`` the case analysis holds TEST_MODE at 1, which fixes the clock muxes on CLK and bypasses the reset synchronizers, and holds the LCLK and RCLK pins at 0, because their mux inputs are then unused.
Only CLK is defined, at 50 ns, and ``RST_N`` is timed against it like the other tester inputs.
SCAN_EN is left free, so both the shift paths and the capture paths are timed, including the capture paths between flops that belong to different domains in functional operation.
Every input that the tester drives changes 5 to 10 ns after the rising edge of CLK at the pin, and every output that it strobes must be valid 10 ns before the next one, the scan inputs ``LINK_SYM[5:0]`` and scan outputs ``PIX[5:0]`` among them.
The 5 ns hold window covers the 3 to 4.5 ns of clock insertion that the slow corner gives the shift clock.
The reason for leaving SCAN_EN free is given in Lemongrass-TCON design review, DR12.

Resets
======

Each domain has a reset of its own, asserted asynchronously by ``RST_N`` low or by the domain's soft reset and released through a ``reset_sync`` of two flops on the domain's clock.
A soft reset never changes a value that a register of another domain uses while that register is out of reset.
The link reset request is therefore taken into CLK first (``u_link_reset_sync``, which only ``RST_N`` resets), and its CLK copy resets the link domain, so that the FIFO read side is already flushing when the write side's pointers clear.
Under TEST_MODE the output of each ``reset_sync`` is ``RST_N`` itself, taken through a mux in the wrapper, and the soft resets reset nothing, so that shifting cannot reset the chains.
A write of ``CTRL.RING_RESET`` still runs the ring's 16-cycle pulse, during which frames pass unchanged.
No port accepts a transfer while the logic behind it is in reset.
The link input drops symbols, the FIFO write side drops and counts words, and the ring forwards frames unchanged.

The core soft reset is applied and released by the core reset sequencer at the edge that starts phase 4 (a falling edge of PCLK), and PCLK is held at 0 at the pad while the core is in reset, so the panel sees no short PCLK pulse.
The sequencer is reset only by ``RST_N``.
After a chip reset it keeps the core in reset until the next phase 4, so PCLK starts with a full high phase four CLK cycles after the release.

The update FIFO's pointers change only at their own side's clock edge, and each side ignores the other's pointer while it jumps.
The write side takes the link reset, which resets the receiver and the packer in the same way.
The read side takes only ``RST_N`` asynchronously, and the two soft resets as levels on CLK:

- A link reset flushes it for as long as the CLK copy of the request is high, at least one ring frame, and the flush overrides a discard. The read side stops loading, and so ignores the write pointer's synchronizer, in the cycle in which the level rises, and clears its pointers two CLK edges later (23.5 ns). The write side's reset has arrived by then, within the 11.1 ns bound and the LCLK reset tree's insertion delay. The frame memory therefore takes either a whole entry or none.
- A core reset makes it discard entries, one per CLK cycle, so that its Gray pointer still changes by one bit at a time, and drops its open level. The write side keeps running and closes at an LCLK edge once the open level has crossed, so the packer's view of ``write_open`` and ``write_space`` changes only at LCLK edges. What reaches the FIFO in the up to four LCLK cycles before it closes (one CLK cycle, the 11.1 ns bound and two LCLK cycles) is emptied with it, so those words and the link counts of an END or STATUS entry written then are not counted.

Under TEST_MODE neither request reaches the read side: the sequencer ignores the core reset request, and the CLK copy of the link reset request is gated at the read side.
The write side stays closed until the read side's open level has been synchronized back.
An update whose START entry was dropped, by a core reset or a full FIFO, still closes with an END entry, which is marked unstarted.
The core counts an END entry, sets a start request and can set ``FRAME_VALID`` only when the entry is not so marked and the core read the update's START entry after the end of its last reset or MBIST; any other END entry gives only its CRCs and its clipping flag.

The soft reset of the ring is a pulse of 16 RCLK cycles from a counter that only ``RST_N`` clears.
A ring register that resets the ring would otherwise clear itself within the reset tree's insertion delay, or stay set with no way to clear it.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Domain reset
     - CLK domain
     - LCLK domain
     - RCLK domain
   * - Chip (``RST_N`` low)
     - every domain
     - reset
     - reset
     - reset, ``RING_OUT`` at 0, ring soft-reset counter cleared
   * - Core (``CTRL.CORE_RESET``)
     - CLK
     - scanout timing, counters, status, ``FRAME_VALID`` and BIST results cleared, PCLK and east outputs at 0, FIFO read side discarding and closed, timing restarts at the first line of a vertical blank
     - receiver, packer and FIFO write side keep running, the write side closed until the core's release has crossed back, words meanwhile dropped and counted in the next END or STATUS entry, the update in flight is not counted because its START entry is lost
     - ring registers kept, status copies follow the cleared values within 16 RCLK cycles, the configuration handshake reloads the core's copy after the release
   * - Link (``CTRL.LINK_RESET``)
     - LCLK
     - frame memory, scanout and ``FRAME_VALID`` kept, FIFO read side flushed, the update left open is counted once in ``FRAMING_ERRORS`` when the next START entry is read
     - receiver, packer and FIFO write side reset, symbols ignored until the release, link counts not yet sent are lost
     - ring registers kept, ``LINK_CTRL`` sampled again once LCLK runs
   * - Ring (``CTRL.RING_RESET``)
     - RCLK, 16-cycle pulse
     - nothing reset, timing defaults reach the core within 16 RCLK cycles and apply at the next frame start, a held core reset is released at the next phase 4
     - nothing reset, a held link reset is released, ``DESCRAMBLE`` returns to 1
     - all ring registers at their reset values, ``IRQ`` low, frames pass unchanged during the pulse

The handshakes use a request toggle and an acknowledge toggle and take only the chip reset, because a ring reset between their transfers could change a copy while the other side takes it.
A BIST start or a count clear rides in one transfer only, so the copies that follow, also after a core reset, do not repeat it.
The sender sends again continuously, so the copies follow within 16 RCLK cycles.
The ring reset holds back the status take while it lasts, so the first copy after the pulse can be older and the current one follows within about five RCLK cycles, and events that had not reached ``IRQ_STATUS`` before the reset set it after the pulse.
The interface (Resets) states the edge after each release from which the link and the ring serve again.
The FIFO read side opens one CLK cycle before the core's release, so the write side reopens within 3 LCLK cycles of the release, about 33 ns.
An update whose packet start arrives in the first LCLK cycle after the release is written in full, because its START entry cannot reach the FIFO sooner than eight LCLK cycles (89 ns) later, three for the header and five for the link pipeline.

Units
=====

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``link_rx``
     - LCLK
     - three symbols per clock, descrambling, fill removal, Panel Replay packets (update rectangle, early-transport lead) with header ECC, clipping to 320x240
   * - ``update_packer``
     - LCLK
     - four pixels per 64-bit word with a 4-bit pixel mask, band and word address, CRC-16 per colour, START, WORD, END and STATUS entries
   * - ``update_fifo``
     - LCLK to CLK
     - asynchronous FIFO of 16 entries with Gray pointers and a read register
   * - ``frame_memory``
     - CLK
     - ten macro wrappers, write bus, read-priority arbitration per macro, DOUT capture registers, channel mux, frame-valid state
   * - ``refresh_timing``
     - CLK
     - line and frame counters, ``DE``, ``HSYNC``, ``VSYNC``, stretched vertical blank, frame start requests, early transport
   * - ``scanout``
     - CLK
     - read address generation, pixel select, east output registers
   * - core reset sequencer
     - CLK
     - PCLK divider, core soft reset on the PCLK phase boundary
   * - ``mbist``
     - CLK
     - ``BIST_ENGINES`` March C- engines on the macros' BIST ports
   * - ``reg_ring``
     - RCLK
     - ring frame path, registers, ``IRQ``, crossings to CLK and LCLK
   * - ``core_status``
     - CLK
     - status counters

Frame memory
============

The frame is held in ten bands of 24 lines, one macro each.
Line ``y`` lives in band ``y / 24`` at word ``(y mod 24) * 80 + x / 4``, so words 0 to 1919 hold pixels and words 1920 to 2047 are unused but tested.
The bands hold 10 x 1920 x 64 = 1,228,800 of the 1,310,720 bits.
A word holds four pixels, pixel ``x mod 4`` in bits ``16 * (x mod 4) + 15`` down to ``16 * (x mod 4)``.
Partial words at the edges of a rectangle are written with the macro's bit mask, which the 4-bit pixel mask of the word expands to 16 mask bits per pixel.

Every macro has a wrapper ``frame_sram`` with ``A_DLY`` tied high and ``A_BIST_BM`` tied to all ones.
The flops that drive the macro's functional pins (the per-macro input register) and the flops that capture ``A_DOUT`` stand at the macro's pin edge with no logic between them and the pins.
The same capture registers feed the BIST comparators one cycle later, so no BIST cell stands between a macro's functional pins and the flops that drive and capture them.
The engines drive only the ``A_BIST_*`` pins.

A write that meets a scanout read on the same macro in the same cycle waits one cycle, and the FIFO read register stalls for that cycle, because the scanout latency is fixed.
Writes to other macros proceed.

Pipelines and budgets
=====================

Update write
------------

The specification's limit is 14 core cycles from the capture of the last symbol to the word in memory, FIFO included, without contention.

.. list-table:: Update write budget
   :header-rows: 1

   * - Stage
     - Clock
     - Core cycles
   * - Capture, descramble, fill removal and parse, pack, FIFO write (five stages)
     - LCLK
     - 5 x 11.111 ns = 55.6 ns = 4.7
   * - Write pointer synchronizer (two flops and up to one cycle of phase)
     - CLK
     - up to 3
   * - FIFO read register
     - CLK
     - 1
   * - Per-macro input register
     - CLK
     - 1
   * - Macro write edge
     - CLK
     - 1
   * - Total
     -
     - 10.7, about 11, 3 in hand

Scanout
-------

Scanout takes exactly 7 core cycles, counted as CLK edges from the load of the read address register to the load of the east output register.

.. list-table:: Scanout edges
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - read address register
     - east strip
   * - 1
     - per-macro input register (address and arbitration)
     - beside the macro
   * - 2
     - macro read edge
     - macro
   * - 3
     - DOUT capture register
     - at the macro's pin edge
   * - 4
     - channel mux register
     - east end of the channel
   * - 5
     - channel select register
     - east strip
   * - 6
     - pixel select register
     - east strip
   * - 7
     - east output register
     - beside the east pads

The east output register loads on phase 2, so the read address register loads on phase 3 of the preceding PCLK period.
The pixel select register then loads the word's four pixels at edges 6, 14, 22 and 30, and the next read address follows 32 cycles after the last, one word per four pixels.

SRAM read timing
----------------

The macro's clock-to-DOUT at the slow corner is 9.05 ns (datasheet, rising output), which is 9.50 ns with the 5% derate.
With 0.35 ns of setup uncertainty, 11.765 - 0.35 - 9.50 = 1.91 ns remain, and about 1.8 ns after the capture flop's setup of about 0.1 ns.
That remainder (an estimate from the macro's datasheet and Liberty views) must cover clock skew and the wire from ``A_DOUT`` to the capture flop.
DOUT is therefore registered at the pin edge, and the macro's clock is planned to arrive a few hundred picoseconds before its capture flops' clock.
The early macro clock is taken from the path into the macro, whose largest setup requirement at the slow corner is below 1 ns.

Burst rate
----------

A word is four pixels of two bytes, eight symbols, which at three symbols per LCLK take 8 / 3 x 11.111 = 29.63 ns or 2.52 core cycles.
Each line of a rectangle adds six to sixteen framing symbols, so a full line of 640 data symbols gives (640 + 16) / 80 = 8.2 symbols per word, 2.58 core cycles at most, and 2.54 with the minimum framing of six.
The goal on ``burst_cycles_per_word`` is 2.6.
Packet headers and the EU symbol add 11 symbols to an update of 19,200 words, which changes the figure by less than 0.001.
With the longest framing the margin to the goal is below 1%, so the workload run must drive LCLK and CLK at their nominal periods.

FIFO depth
----------

The write port of the frame memory takes one word per core cycle, less one cycle in 32 when scanout reads the same macro, so it drains at least 31 words in 32 cycles (0.97 per cycle).
The fastest arrival that the line framing allows is a two-pixel column at x = 3, whose pixels fall into two words.
Each line is then two one-pixel words in 4 data and 6 framing symbols, 10 symbols or 3.33 LCLK cycles, which is one word per 18.5 ns or 1.57 core cycles (0.64 per cycle).
The FIFO therefore does not fill in steady state, and its depth is set by the entries that the writer counts as occupied while a pointer makes its round trip.

.. list-table:: Pointer round trip
   :header-rows: 1

   * - Step
     - Time
   * - Write pointer to the CLK side (up to 3 CLK)
     - 35.3 ns
   * - FIFO read register loads, read pointer advances (1 CLK)
     - 11.8 ns
   * - Stall for a scanout read on the same macro (1 CLK)
     - 11.8 ns
   * - Read pointer to the LCLK side (up to 3 LCLK)
     - 33.3 ns
   * - Writer's free count registered (1 LCLK)
     - 11.1 ns
   * - Round trip
     - 103.3 ns, 9.3 LCLK cycles

The round trip is shorter than ten LCLK cycles, in which the narrow column delivers three lines, six words.
Two entries are reserved for END and STATUS entries, which are not dropped, so eight entries are needed with no margin at all.
Gray pointers need a power of two, and the FIFO has 16 entries, which leaves seven spare.
Words that find fewer than three free entries, or a closed write side, are dropped and counted in ``LOST_WORDS``.
A source that breaks the framing rules can overflow the FIFO, and the lost words are counted and flagged.

MBIST time
----------

March C- makes ten operations per word, 10 x 2048 = 20,480 cycles per macro at one operation per cycle.
Engine ``e`` of ``E`` tests bands ``floor(e * 10 / E)`` to ``floor((e + 1) * 10 / E) - 1`` in turn.
Any value of ``BIST_ENGINES`` from 5 to 9 leaves some engine with two macros and takes 40,960 cycles plus about ten guard cycles (see `Memory BIST`_), within the limit of 42,000.
Ten engines test every macro at once in 20,480 cycles plus the guard cycles.
``BIST_ENGINES`` is 10, chosen at the first synthesis because it brings the cell count nearest the planned size (see `Size`_), and it halves the test time.
Measured at the pins, from the ring write of ``BIST_CTRL.START`` to ``IRQ``, the two ring crossings add up to 16 RCLK cycles each (2 x 136 core cycles).

Size
----

The planned size is about 31,000 cells after scan, clock tree and repair.
The first synthesis gave 18,991 logic cells (buffers and ties excluded) with five engines, and each further engine adds about 110 cells, so ten engines come nearest to the planned size.
With ten engines and the link side re-pipelined, synthesis gives 20,270 logic cells (run 3, and 21,887 cells with its ties and buffers).
Scan, the clock trees, hold and design repair and the stages on the routed layout bring the final layout to 29,597 standard cells besides fill, decap and tap cells (run 18), and the standard-cell area grows 1.53 times from synthesis to 0.600 mm2.
Release 1.0 had 34,293 cells and 0.660 mm2 (run 11), and the difference is mostly in tie cells, clock tree buffers and hold buffers.
Both are smaller than the plan's estimate of 0.85 mm2, and the die stays sized by utilization.

.. list-table:: Growth from synthesis to the final layout (``make area-growth``)
   :header-rows: 1

   * - Class
     - Run 11 cells
     - Run 11 area (um2)
     - Run 18 cells
     - Run 18 area (um2)
   * - synthesis
     - 21,887
     - 392,702
     - 21,937
     - 392,927
   * - buffers and a tie cell removed after synthesis
     - -1,617
     - -13,327
     - -1,711
     - -14,276
   * - scan flops replacing plain flops (5,006 changed in run 11, 5,000 in run 18)
     - 0
     - 72,948
     - 0
     - 72,888
   * - lockup latches, their ties and the chain-end muxes
     - 30
     - 544
     - 26
     - 526
   * - tie cells
     - 2,663
     - 19,327
     - 601
     - 4,362
   * - clock tree buffers
     - 1,741
     - 65,248
     - 1,690
     - 51,959
   * - delay cells that balance the clock trees
     - 304
     - 3,108
     - 91
     - 1,011
   * - clock mux, macro pin and far-register buffers
     - 85
     - 3,856
     - 48
     - 2,177
   * - hold buffers of the flow
     - 2,827
     - 46,164
     - 563
     - 9,194
   * - hold buffers of the rounds on the routed layout (functional and shift) and of the final stage
     - 328
     - 5,356
     - 105
     - 1,715
   * - design repair buffers (slew, capacitance, fanout, long wires)
     - 5,607
     - 61,365
     - 5,641
     - 72,064
   * - setup repair buffers and resized cells
     - 18
     - 851
     - 122
     - 3,023
   * - antenna diodes
     - 420
     - 2,286
     - 484
     - 2,635
   * - final layout
     - 34,293
     - 660,427
     - 29,597
     - 600,204

Refresh timing
==============

A line is ``H_ACTIVE`` + ``H_BLANK`` = 320 + 80 = 400 PCLK cycles, 400 x 94.12 ns = 37.65 us with the default registers.

.. list-table:: Frame lengths with the default registers
   :header-rows: 1

   * - Frame
     - Lines
     - Time
     - Rate
   * - Shortest (240 active + 25 minimum blank)
     - 265
     - 9.98 ms
     - 100.2 Hz
   * - Longest (``LONGEST_INTERVAL``)
     - 885
     - 33.32 ms
     - 30.0 Hz

The frame start rules, the pending request and early transport are specified in Lemongrass-TCON interface, Panel timing.
``refresh_timing`` samples the timing registers at each frame start.
Under early transport it raises the start request once the frame memory reports a written line at or beyond the rectangle's top line plus ``ET_MARGIN``, or when the update completes, whichever comes first.

Floorplan
=========

The macros are 784.48 um wide and 626.7 um tall with all pins on one long edge, so each pin edge faces a west-east channel.
Three macro columns take 3 x 784.48 = 2353 um of the 3330 um core width, leaving about 480 um for the west strip and about 500 um for the east strip.
Four macro rows take 4 x 626.7 = 2507 um of the core height, leaving 823 um for channels A and B, about 410 um each between macro edges and about 370 um inside the 20 um halos.

.. list-table:: Floorplan, north to south
   :header-rows: 1

   * - Region
     - West column
     - Middle column
     - East column
     - Content
   * - Row 1 (north edge)
     - band 0
     - band 4
     - band 2
     - pins facing south into channel A
   * - Channel A
     - BIST engines 0 and 1
     - BIST engine 4
     - BIST engines 2 and 3
     - write-bus branch, per-macro input and DOUT capture registers of bands 0 to 4, channel mux register at the east end
   * - Row 2
     - band 1
     - central area
     - band 3
     - pins facing north into channel A
   * - Row 3
     - band 6
     - central area
     - band 8
     - pins facing south into channel B
   * - Channel B
     - BIST engines 6 and 7
     - BIST engine 5
     - BIST engines 8 and 9
     - as channel A for bands 5 to 9
   * - Row 4 (south edge)
     - band 7
     - band 5
     - band 9
     - pins facing north into channel B

Rows 2 and 3 are placed back to back.
The central area is the middle column at the height of rows 2 and 3 (784 x 1253 um). It holds the BIST control, which starts the ten engines and collects their results.
Each engine sits in the channel in front of its macro, next to that macro's capture registers.
The west strip holds ``link_rx``, ``update_packer`` and ``update_fifo`` next to the west pads.
The east strip holds ``refresh_timing``, ``scanout``, the core reset sequencer with the PCLK divider, ``reg_ring`` and ``core_status`` next to the east pads.

Data flows from west to east.
The write bus leaves the FIFO read register in the west strip and enters both channels at their west ends.
Read data leaves both channels at their east ends through the channel mux registers into the channel select register in the east strip.
The scanout read address runs from the east strip into both channels.

Macros and pins are placed by a script that finds them by name and computes their positions from the macro size, with halos that keep the channel mouths routable.
The first placement trials decide the final channel heights.

The bond pad of each pad lies outside the pad cell, between it and the seal ring, and overlaps the ``pad`` terminal that runs along the cell's outer edge on Metal2 to TopMetal2.
Each signal port is declared on the Metal5 shape of that terminal, so no signal net has a pin or wire above Metal5, and the bond pad's TopMetal2 belongs to the pad.

Power grid
==========

The core ring runs on TopMetal1 and TopMetal2 between the pads and the core and is fed by the four VDD and four VSS pads.
Each ring is 10 um wide, VDD outside and VSS inside, and both lie between the pad cells' core edge and the core, on TopMetal2 along the south and north sides and on TopMetal1 along the west and east sides.
On TopMetal1 the two rings are 2 um apart and the inner one lies 4.5 um from the core.
On TopMetal2 they are 5 um apart, as the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the inner one lies 1.5 um from the core, so the band of every side is 28.5 um.
The core box is rounded to the site and row grid from the low corner, so the outer ring lies 5.0 um (south), 2.5 um (west), 1.8 um (east) and 0.9 um (north) from the pad cells' core edge.
The pad cells' own TopMetal2 stops 23.5 um or more inside that edge and their TopMetal1 2 um inside it, so the TopMetal1 rings keep 3.8 um (east) and 4.5 um (west) from the pads' TopMetal1.
The project's check of that rule (``make topmetal2-space-check``) runs on the final GDS with seal ring and fill, because the kit's deck reports a narrow line beside a wide one but not two wide lines side by side.
The core grid uses Metal5, TopMetal1 and TopMetal2 above the Metal1 rails of the standard cells, with straps of 3.2 um on TopMetal1 and 2.2 um on TopMetal2 at a pitch of 75.6 um.
Metal5 straps cross each macro to reach its ``VDD``, ``VDDARRAY`` and ``VSS`` pins on Metal4.

The grid generator joins the rings to the pad ring's supply rails beside the pads but not at the VDD pads, whose TopMetal2 obstruction covers the place for its vias, and its VSS stubs on the south and north sides stop short of the inner ring.
So each VDD pad gets a TopMetal2 strap from its core-side ``vdd`` pin to the VDD ring, and the south and north VSS pads get a TopMetal1 strap from their ``vss`` rail under the VDD ring to the VSS ring.
Each strap keeps 2 um from every shape of the other net on its layer, and each of its TopVia2 arrays keeps 1.5 um from the grid generator's own, so that no cuts merge or crowd.

The strap pitch is sized for a static drop of 3% of 1.2 V, 36 mV, on each rail in two workloads.
The update burst loads the west strip and the write bus, and the MBIST run loads the macros.
With ten engines, all ten macros are accessed in each cycle during MBIST, at a mean of about 139 pJ per access (the macro's typical Liberty view, March C- with equal reads and writes), which is about 118 mW or 98 mA at 1.2 V (estimate).
In the update burst one macro is written every 2.54 cycles and read every 32, about 5.5 mW (estimate).
The analysis feeds the grid only at the pads.
Sign-off checks the drop in the workload run, and a second sign-off configuration (``signoff/lemongrass_tcon_mbist.toml``) runs power and drop again on the mbist run, in the window in which all ten engines run.
A script of the project holds the current in the supply pads, straps and vias of both runs to the kit's DC limits.

Clock tree
==========

CLK enters at the south-west pad and is carried to the middle of the core, where its tree starts, so that the four quadrants are reached over equal distances.
LCLK's tree stays in the west strip and RCLK's in the east strip.
Each starts at a ``clock_mux`` that selects CLK under TEST_MODE, so that all scan flops shift on CLK.
The two flops of the ring's descrambler-setting synchronizer (``u_reg_ring.u_descramble_sync``) are clocked by LCLK and are placed in the west strip with the rest of the link domain, so that no LCLK net leaves the west strip.
The ring's register crosses to them under the 11.1 ns bound of the RCLK to LCLK crossing.
In release 1.0 they sat in the east strip behind a copy of the LCLK mux, and LCLK's root net ran from the west pad to the middle of the core to reach both muxes, so the west mux's input came at 1.79 ns at the slow corner, 1.2 ns after the pad's buffer (run 12's placement).
LCLK's mean insertion at the slow corner is 1.98 ns in run 18, against 3.02 ns in run 11.

Each band has a clock gate (``clock_gate``) that feeds the macro's ``A_CLK`` and ``A_BIST_CLK``, the band's per-macro input register and its DOUT capture register.
It is open from the cycle in which a request for the band reaches the per-macro input register until the capture edge after the access, and throughout MBIST on the band.
The FIFO's sixteen rows and its read side have gates of their own, and TEST_MODE drives the test enable of all gates.
The macro clock pins are clocked early against their capture flops, by a few hundred picoseconds, as described under `SRAM read timing`_.

The tree keeps the cells' fanout limit of 8, with clusters of at most eight registers and a buffer every 350 um along the trunks.
At 100 um the register trees took 16 to 20 buffer levels from the pads and about 3.8 ns of insertion at the slow corner, which the input hold budgets could not absorb.
The trunks are ``sg13g2_buf_16`` and the leaf buffers ``sg13g2_buf_8``, which cut the tree's area by about 11,000 um2 against ``sg13g2_buf_16`` leaves on run 13's placement.
Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter to a half of the lower layers', and the tree is built and balanced with that estimate.
By default the builder moves branch points off the macros. On run 12's placement that put the east strip's branch on the west edge of the east macro column and left its leaf buffers on nets of about 0.9 mm, 0.16 to 0.40 ns later than the rest, so the branch points are left where the tree puts them and legalization moves them (at most 24 um on that placement).

The builder balances each clock net alone. CLK gets one tree for its ungated registers and one for its clock gates, joined at one buffer, and each gate adds a gated tree of its own below it.
In release 1.0 three kinds of clock buffer were added only on the routed layout, after the tree had been balanced: a ``buf_16`` beside each clock mux, whose ``mux2_2`` drove the long net to its tree's root in 1.1 ns at the slow corner, a buffer for each macro's two clock pins after the band's gate, whose output otherwise slewed past the macro's limit, and a buffer among the registers of a tree net that lie more than 400 um from its driver.
These are now added in the tree step, right after the builder, so that the tree that is balanced is the tree that is routed.

Balancing then trims what the builder leaves (``flow/clock_balance.tcl``).
Each tree of CLK and LCLK is walked from its pad with a budget equal to the 98th percentile of its registers' arrivals.
A buffer or clock gate is judged by the 98th percentile of the registers below it (by the latest one when fewer than 50 are below), so that a few late registers do not keep a delay off a whole subtree.
A node early by at least 0.15 ns gets delay cells in front of its clock input, a register still early by 0.30 ns on its leaf net gets cells of its own, and three passes, each timed again, take up what the cells' real delays left.
RCLK's tree is left alone, and the macros, which hang on their band gates' outputs, move with their band, so their planned offset stays.
The trim is held to at most 150 delay cells and a spread of at most 0.5 ns among the ordinary registers of each clock at every corner on the final layout, with sign-off's parasitics (``make clock-report``).
That report also gives each clock's mean insertion and the number of cells from its pad.

.. list-table:: Clock trees on the final layout, sign-off's parasitics (run 18)
   :header-rows: 1

   * - Clock
     - Spread, slow / typical / fast
     - Mean insertion, slow
     - Cells from the pad (least, mean, most)
   * - CLK
     - 0.443 / 0.290 / 0.219 ns
     - 3.16 ns
     - 13, 15, 18
   * - LCLK
     - 0.323 / 0.216 / 0.160 ns
     - 1.98 ns
     - 7, 9, 11
   * - RCLK
     - 0.042 / 0.028 / 0.022 ns
     - 1.72 ns
     - 8, 8, 8

The trim took 91 delay cells (1,011 um2) in run 18, and the tree 1,690 buffers (51,959 um2).
RCLK's tree is not trimmed; its spread was 0.146 ns in run 13 and is 0.042 ns in run 18, against 0.03 ns in release 1.0.

The tree is built and balanced in the functional constraints, with TEST_MODE at 0.
In shift mode every register is clocked from the CLK pad, the LCLK and RCLK trees through their muxes, so their registers come later than CLK's own by the mux and the part of CLK's tree ahead of it. Each chain crosses between roots only through a lockup latch (`Scan`_).
The mbist mode runs the functional clocks with the band gates held open for the test, so the functional trees are the ones timed there too.

Implementation flow
===================

The flow is OpenROAD-flow-scripts with the project's scripts at each stage.
Synthesis uses ABC's area script, the floorplan and pad ring are derived from the cell area and the pad list, and the macros are placed by query.
Scan flops replace the plain ones before the power grid, and the chains are stitched after global placement.

The floorplan step gives every constant pin a tie cell of its own, most of them on the reset pins of the flops that have no reset (2,663 cells, 19,327 um2, in release 1.0).
After global placement the pins of one kind in each 50 um square of the core share tie cells, at most eight pins a cell (the library's default fanout limit), and each kept cell is placed at the centre of its pins, so that no pin is more than about 70 um from its tie.

Timing is repaired after resizing, after the clock tree and again at global route, with margins for the routed parasitics (slew and capacitance 20%, setup 0.2 ns, hold 0.15 ns).
The hold margins come from run 13, the first routed build with this tree and scan order (``make hold-correlation``, ``scripts/hold_correlation.tcl``).
The flow's own routed layout is timed twice with sign-off's constraints of the mode, OCV included, once with a stage's parasitic estimate and once with sign-off's extraction, and the optimism of the estimate (its slack less the extracted slack) is read at the endpoints whose extracted slack is under 0.3 ns.

.. list-table:: Optimism of the flow's hold estimates at the fast corner (run 13, func and shift)
   :header-rows: 1

   * - Estimate
     - Register inputs, median / 99th percentile / largest
     - Macro inputs, median / 99th percentile / largest
   * - Placement (tree step)
     - +0.005 / +0.083 / +0.320 ns (+0.556 ns in shift)
     - +0.242 / +0.580 / +0.704 ns
   * - Global route (global route step)
     - +0.013 / +0.084 / +0.267 ns
     - +0.169 / +0.464 / +0.551 ns

The register inputs (about 6,400 near the limit) need 0.09 ns at the tree and global route steps.
The 764 macro data and mask inputs need up to 0.7 ns, because the estimate puts their long data nets on the lower layers, so they are left to the rounds on the routed layout, which read the extraction.
The first round repairs every endpoint to 0.15 ns by extraction, and its own routing then took at most 0.002 ns from a register input and 0.118 ns from a macro input (run 13, eco2 against the extraction of its layout), so the macro inputs set that round's margin.
A margin under 0.15 ns at the earlier steps would only move register repairs into that round, where each costs a route, so the tree and global route steps keep 0.15 ns, and the last round keeps 0.05 ns.
The resizer leaves nets under case analysis alone, so TEST_MODE's case is lifted for the electrical repair (slew, capacitance and fanout) only, and the constraints are read again before any timing repair.
The flow's constraints leave SCAN_EN free, so its net is buffered like any other, and only sign-off's func and mbist modes hold it at 0.
They give SCAN_EN an input delay of 3.5 ns against CLK, and the crossing bounds of 11.1 ns (`Modes and constraints`_) cover its paths into the LCLK and RCLK registers, so no scan-enable path is timed between the nearest edges of two functional clocks.
After the tree, hold is repaired in the functional constraints and then in the shift constraints, in which all domains run on CLK, so that the hold paths between roots through the clock muxes are repaired with the rest and not first in the routed rounds.

The last stage is two rounds on the routed database (``make eco``), each reading the parasitics that sign-off extracts from the layout before it.
The first (flow variant ``eco2``) repairs slew, capacitance, setup and hold in the functional constraints, and hold again in the shift mode's constraints, in which all domains run on CLK, with a 30% capacitance margin and a 0.15 ns hold margin.
The second (``eco``) repeats the repair with the first round's parasitics and a 0.05 ns hold margin, so that it touches only what the first round's routing moved.
Release 1.0 had a third round ahead of these (``eco1``) that added the clock buffers named under `Clock tree`_; they are now added in the tree step.

The resizer judges every net it examines by its own placement estimate, which can be less than half of the extracted capacitance where a net runs past a macro column, and a resized load drops a net's extracted parasitics.
Each repair round therefore reads the extracted parasitics back for every net whose pins it left unchanged, gives each driver that extraction still puts over its capacitance limit a buffer beside it, and repairs again.
Each round removes the fillers, places only the cells it adds, resizes or moves, routes only their nets again, repeats antenna repair and routing until no net breaks the rule (at most three passes), and inserts the fillers again.
A final stage on the routed database (``eco_cap``, ``flow/eco_cap.tcl``) reads the second round's extraction and touches only what it still finds.
A driver over its capacitance limit gets a buffer beside it, and a register that an input pad drives and that is short of the 0.05 ns hold margin gets a delay cell beside it, because the resizer's hold repair leaves the nets that a pad drives alone.
The seal ring and metal fill are added to the GDS after that stage.
The resizer does not repair clock-gating checks, so the enables of the band clock gates are closed by the electrical repair of their drivers.

The buffers that design repair adds are counted by cause (slew, capacitance, fanout, long wire) in each run's record, with the nets that make the largest class, and are changed at their cause only where a report shows one.

Scan
====

The design is fully scanned with six chains, from ``LINK_SYM[k]`` to ``PIX[k]`` for k = 0 to 5.
Under TEST_MODE the six pixel outputs are switched to the chain ends.
The chains hold all flops of the three domains, about 830 each, and their lengths may differ by at most 5%, about 41 flops.

The chains are stitched in the global placement step, right after the placer, ahead of legalization and the clock tree, so the placed database that CI checks holds them.
The flops of each root (the CLK, LCLK and RCLK pads) are cut by height into six slices, one for each chain, and each chain takes its slices from west to east, so it crosses the core once.
Each slice is cut into squares as tall as the slice, which are taken from west to east. In each square the flops of one clock gate follow one another, each group along a Hilbert curve, so that consecutive flops share a gate and mostly a leaf buffer of the tree.
A chain then leaves a gated tree at most once in a square, and its shift paths run between registers that the tree balances against each other.
In run 13 the tree step put in 526 hold buffers, against 1,659 with the order of release 1.0 on the same floorplan, and 97 hold buffers of the final layout sit in front of a scan data input, against 1,873 in run 11.
The chains are longer for it, 234 mm between cells in all against 136 mm in run 11.
In run 18, 96 of the final layout's 668 hold buffers sit in front of a scan data input.
The second stage of each synchronizer follows its first, so that no chain ends on a first stage.

A lockup latch (``sg13g2_dllrq_1``) joins two parts of a chain whose clocks come from different roots, which happens where a chain leaves the LCLK root in the west strip and where it enters or leaves the RCLK root in the east strip.
The latches are placed beside the launching flop when the chain is stitched, before the tree is built, and are the only cells between roots.

In shift mode TEST_MODE = 1 fixes the clock muxes and the reset bypass, and the soft resets reset nothing (see `Resets`_).
Capture paths between the former domains are timed with SCAN_EN left free, as described under `Modes and constraints`_.
The macro contents are undefined after scan test, because the per-macro input registers and the BIST pins take chain values during shift.

Memory BIST
===========

With ``BIST_ENGINES`` = 10, engine ``e`` tests band ``e``, and with 5 it would test bands ``2e`` and ``2e + 1``.
Each engine sits in the channel that its macro faces.
All engines start together from one ring command (``BIST_CTRL.START``) and run March C- on their macros in turn, one operation per cycle.
The data pin of each band is one bit replicated to 64, and the comparators read the DOUT capture registers one cycle after they load.

The macro forbids any access in the cycle before and after ``A_BIST_EN`` changes, so the start follows a fixed sequence:

1. Scanout stops issuing reads, and the FIFO read side stops writing the macros.
   FIFO entries are still read and discarded, and their words are counted in ``LOST_WORDS``.
2. ``A_BIST_EN`` rises on all ten macros together once the functional ``A_MEN`` inputs of all macros have been low for a cycle.
3. After one idle cycle the engines run.
4. After the last compare and one idle cycle, ``A_BIST_EN`` falls on all macros together.
5. Functional access resumes two cycles later.

A core reset during MBIST ends the test in the same order.
The engines' operation registers and ``A_BIST_EN`` are reset only by ``RST_N``, and the core reset clears them synchronously, so every path into the macros stays a timed CLK path.
The operation registers clear at the first edge after the reset is applied, so the macros see their last access at that edge, and ``A_BIST_EN`` falls at the first edge at which no macro is accessed.
Functional access resumes no sooner than eight cycles later.
A chip reset during MBIST clears ``A_BIST_EN`` and the engines together and can corrupt the words being accessed, which no frame uses after a chip reset.

Because ``A_BIST_EN`` changes only twice, the guard cycles are paid once, about ten cycles in all.
March C- leaves every word at zero, so ``FRAME_VALID`` is cleared and scanout sends black until a whole-frame update completes.
Only an update whose START entry was read after MBIST can set the frame valid, so the tail of an update held in the FIFO never marks an erased frame valid.
During MBIST the panel timing continues with ``PIX`` at 0.
Pass or fail per macro and the done and busy bits are read over the ring (Lemongrass-TCON interface, Memory test), and done raises ``IRQ_STATUS.BIST_DONE``.
The test procedure, the chain table of the final layout and the measured test figures are in Lemongrass-TCON scan and memory BIST.

Protocol models
===============

The write and scanout ordering of the frame memory, with early transport and the per-macro arbitration, is model-checked in Murphi before its RTL is written.
The models, what they leave out, what they found and the decisions they forced are described in Frame memory protocol models.
``make model`` runs them outside CI, and each counterexample becomes a case of the testbench.

Verification
============

The self-checking testbench ``tb/tcon_tb.sv`` is written from this document and the interface by an author other than the RTL's, against a reference model.
It drives the chip only at its pins, has at most twelve runs selected by plusargs, and takes less than 40 s for all of them.
Its workload run sends a sustained whole-frame update at the full link rate and gives the activity for power.
The runs print the figures below, which the specification's goals hold.

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Goal
     - Planned
   * - ``update_latency_cycles``
     - at most 14
     - about 11
   * - ``scanout_latency_cycles``
     - 7
     - 7
   * - ``mbist_cycles``
     - at most 42,000
     - about 20,490 with ten engines, about 20,760 at the pins
   * - ``burst_cycles_per_word``
     - at most 2.6
     - 2.54 with minimum framing

Between them the runs must cover the following.

.. list-table:: Coverage of the runs
   :header-rows: 1

   * - Behaviour
     - Checked
   * - Sustained whole-frame update, figures, frame contents, east output phase at the pins
     - workload run
   * - One- and two-pixel columns over a full band at the full link rate with minimum framing
     - narrow_columns run, frame contents and ``LOST_WORDS``
   * - FIFO overflow, made by stopping CLK for 4 us during a whole-frame burst, since a conforming link cannot overflow the FIFO
     - core_reset run, ``LOST_WORDS`` and the frame-valid state
   * - Rectangles that cross the right and bottom edges
     - clipping run, ``CLIPPED`` and frame contents, with overlapping rectangles
   * - Corrected and uncorrectable headers, every framing error, STATUS entries before the link sleeps
     - link_errors run
   * - LCLK stopped 32 cycles after an update, then all status registers read over the ring
     - link_sleep run
   * - Frame start on completion, at the longest interval, on the same line boundary, and a completion during an active frame
     - refresh run
   * - Early transport and its completion rule
     - early_transport run, with the model cases MC1, MC2, MC3 and MC5
   * - Each reset alone in mid-traffic, with an access in the first cycle after it ends
     - core_reset, link_reset and ring_reset runs
   * - ``RST_N`` in mid-traffic, register reset values, the service edges after release, and TEST_MODE with the soft resets
     - chip_reset run
   * - ``RST_N`` falling between CLK edges during a full-rate burst, at 15 points of the burst, each followed by register reset values and an update
     - chip_reset run, with the assertions on the update FIFO's outputs
   * - A core reset at four points of March C-, then MBIST again and an update
     - core_reset run, with the macro model's ``A_BIST_EN`` guard check
   * - MBIST during scanout and an update burst, a planted macro fault, the frame after MBIST
     - mbist run, with an assertion in the bench's macro model that no access meets an ``A_BIST_EN`` change, and MBIST started at eight offsets against the scanout reads (model case MC4)

Every run also checks the east outputs at every PCLK edge against the reference model, the ring echo on every RCLK cycle, and that the east outputs change only on the second CLK edge after the edge that raises PCLK, which is the assertion behind the output multicycle.

Sign-off runs the testbench on RTL and on the netlists, with coverage and mutants.
Scripts of the project add a scan shift simulation through all six chains on the final netlist with patterns that load ones and zeros into every flop, a four-state simulation in which no control output is unknown after reset, the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers), the rule that no BIST cell stands at a macro's functional pins, the current in the supply pads and straps, and the IR drop in the MBIST workload.
Measured results are kept in the run records and the README.

Integration notes
=================

Supplies and bonding, board loads, clocks, reset, test entry, the hand-off views and the figures measured on the layout are given for the chip integrator in Lemongrass-TCON integration notes.
