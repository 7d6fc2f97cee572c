=================================
Lemongrass-TCON integration notes
=================================

Lemongrass-TCON is delivered as a complete IHP SG13G2 die of 3980 x 3980 um (run 19) with 73 pads, seal ring and metal fill.
On the board it sits between an eDP receiver PHY on the west side and the connector of a 320x240 RGB565 panel on the east side.
The behaviour at the pins and registers is specified in Lemongrass-TCON interface, and the pads are numbered in bond order in Pad list.

The layout described here is run 19, a clean ``make signoff`` from a fresh clone at commit 52c535b with an empty build folder, whose clock trees, scan order and tie cells are described in Lemongrass-TCON plan, Clock tree and Scan, and whose reset scheme is described in Lemongrass-TCON plan, Resets.
Its whole sign-off run gives SIGNOFF PASS, with 29 checks passed and the frozen, rebuilt, levels, faults and record checks not applicable, and so does the mbist configuration, which runs every check again with all ten BIST engines in the power and drop workload.
Setup is met in all three modes with a worst slack of +1.127 ns, and hold with +0.065 ns.
The run finds no capacitance, slew or fanout miss, no antenna violation and no DRC marker outside the kit's own pad cells, and LVS matches.
The project's check of the kit's recommended rule TM2.bR, which the sign-off DRC does not report for two wide lines side by side, finds no marker on its final GDS; run 18's layout and release 1.0, whose TopMetal2 core rings were 2 um apart along the south and north sides, break that rule on both sides.
The project's own checks also pass on this layout.
Release 1.0 is the layout of run 11 (flow 6c73d98), and the figures of this document that changed from it are given beside run 11's where the change matters to the board.
Every figure below names the run that measured it, and a figure that no run has measured yet names the target or sign-off item that gives it.

Hand-off views
==============

``make views`` writes the views of the final layout into ``build/flow/views`` (``FLOW_BUILD`` names another build folder).
It reads the sealed and filled GDS, the final database and the sign-off run in ``build/signoff/full``, which ``VIEWS_GDS``, ``VIEWS_ODB`` and ``VIEWS_SIGNOFF`` can name instead.
It stops when an input is missing, and when the GDS, the database or a mode's constraints are not the files that the sign-off run read, as judged by the SHA-256 sums in the run's report.
``make views-bad`` shows both stops on a sign-off folder without a report and on a changed func constraint.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - Target
     - Made from
   * - Layout with seal ring and fill
     - ``lemongrass_tcon.gds``
     - ``views-gds``
     - the GDS of ``make gds``, as sign-off read it
   * - Abstract
     - ``lemongrass_tcon.lef``
     - ``views-lef``
     - ``write_abstract_lef`` of the final database, with every layer that the chip uses blocked
   * - Timing models
     - ``lemongrass_tcon_slow_1p08V_125C.lib``, ``lemongrass_tcon_typ_1p20V_25C.lib``, ``lemongrass_tcon_fast_1p32V_m40C.lib``
     - ``views-liberty``
     - ``write_timing_model``, one session a corner
   * - Netlist
     - ``lemongrass_tcon.v``
     - ``views-netlist``
     - the netlist that sign-off wrote and simulated
   * - Netlist with supply pins
     - ``lemongrass_tcon.pg.v``
     - ``views-netlist``
     - ``write_verilog -include_pwr_gnd`` of the final database, without core fillers
   * - Parasitics
     - ``lemongrass_tcon_slow_1p08V_125C.spef``, ``lemongrass_tcon_typ_1p20V_25C.spef``, ``lemongrass_tcon_fast_1p32V_m40C.spef``
     - ``views-spef``
     - sign-off's extraction of the routed layout
   * - Constraints
     - ``lemongrass_tcon_func.sdc``, ``lemongrass_tcon_mbist.sdc``, ``lemongrass_tcon_shift.sdc``
     - ``views-sdc``
     - the constraints that the sign-off configuration names for each mode
   * - Pad list in bond order
     - ``pad_list.rst``
     - ``views-pads``
     - ``scripts/pad_list.tcl`` on the final database
   * - Scan chains
     - ``scan_chains.txt``
     - ``views-scan``
     - ``make scan-trace`` on the final database

Each timing model is written in a session that loads only the standard-cell, I/O and SRAM Liberty of its corner, the final database, the parasitics of that corner and the func constraints, with propagated clocks.
The fast corner takes the SRAM's view at -55 C, as sign-off does, because the macro has no fast view at -40 C.
The models therefore describe the functional mode (``TEST_MODE`` and ``SCAN_EN`` at 0) and include the constraints' 5% on-chip derates.
The board's driving cell (``sg13g2_buf_4``) is kept on the data inputs and left off the clock pins, because the model writer would otherwise add its delay to every arc.
The east outputs are modelled against CLK.
PCLK is a clock generated on its own pin, and the writer gives that pin arcs against PCLK itself, so the window of the east outputs around PCLK is taken from sign-off's timing (`PCLK and the east outputs`_) and not from the models.

The netlist that sign-off wrote leaves out every cell without a signal pin, which includes the supply pads, the corners and the pad fillers.
The netlist with supply pins is written again from the same database and keeps every pad cell, so that a package or LVS flow finds all 73 pads.
The func and mbist constraints begin by sourcing the sign-off command's SDC helper and call none of its procedures, so that line can be removed where the command is not installed.

Supplies and bonding
====================

Each side carries one core supply pair and one I/O supply pair.
Every supply pad must be bonded, because the drop and current analyses feed the core ring from all four VDD and VSS pads.

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage
   * - ``VDD``, ``VSS``
     - four each, one pair per side (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``)
     - 1.2 V, 1.08 to 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - four each, one pair per side (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``)
     - 3.3 V, 3.0 to 3.6 V

Each VDD pad is joined to the core's VDD ring by a TopMetal2 strap, and the south and north VSS pads to the VSS ring by a TopMetal1 strap (Lemongrass-TCON plan, Power grid).

Supply current
--------------

``make supply-current`` holds the current that sign-off's drop analysis finds in every grid segment, via and core supply pad to the kit's DC limits.
Its figures rest on the power figures below and are estimates for the same reasons.

.. list-table:: Supply current against the DC limits
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Grid segments, vias and core supply pads, update workload and all BIST engines running
     - every one within its limit
     - run 19
   * - Current in each VDD pad, all BIST engines running
     - 24.9 to 30.4 mA, limit 1,040 mA
     - run 19
   * - Current in each VSS pad, all BIST engines running
     - 26.6 to 33.7 mA, limit 1,200 mA
     - run 19
   * - Current in each VDD pad, update workload
     - 2.3 to 4.6 mA, limit 1,040 mA
     - run 19
   * - Current in each VSS pad, update workload
     - 2.4 to 4.8 mA, limit 1,200 mA
     - run 19
   * - Current in the IOVDD and IOVSS pads
     - not analysed
     -

Board loads
===========

Every output pad (``sg13g2_IOPadOut30mA``) is timed with a board load of 10 pF, and every input pad (``sg13g2_IOPadIn``) as driven by ``sg13g2_buf_4``.
This covers ``PCLK``, ``PIX[15:0]``, ``DE``, ``HSYNC`` and ``VSYNC`` on the east side, and ``RING_OUT`` and ``IRQ`` on the south side.
The output pad's Liberty gives a max_capacitance of about 2.6 pF, while its delay tables reach 10 to 30 pF, so sign-off holds these pins to the range of the tables.
A load above 10 pF has not been timed.

Clocks
======

The three input clocks are asynchronous to each other, and PCLK leaves the chip as CLK divided by eight.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Board requirement
     - Insertion delay, slow corner
     - Run
   * - ``CLK``
     - south-west
     - 85 MHz (11.765 ns)
     - oscillator, running whenever the chip is out of reset
     - 3.160 ns (registers 2.873 to 3.316 ns)
     - run 19
   * - ``LCLK``
     - west
     - 90 MHz (11.111 ns)
     - forwarded by the PHY, may stop no sooner than 32 cycles after the last symbol
     - 1.980 ns (registers 1.824 to 2.147 ns)
     - run 19
   * - ``RCLK``
     - south-east
     - 10 MHz (100 ns)
     - shared with the PHY
     - 1.718 ns (registers 1.701 to 1.742 ns)
     - run 19
   * - ``PCLK``
     - east, output
     - 10.625 MHz (94.12 ns)
     - high for four CLK cycles and low for four
     -
     -

The insertion delays are the mean over each clock's registers, as ``make clock-report`` finds them on the final database with sign-off's extracted parasitics.
The clock tree step puts delay cells in front of the early branches of the CLK and LCLK trees to balance their registers (Lemongrass-TCON plan, Clock tree).
Against release 1.0 (run 11: CLK 3.384 ns, LCLK 3.022 ns, RCLK 1.723 ns) the mean insertion of CLK is 0.22 ns and that of LCLK 1.04 ns shorter, mostly because LCLK's root net no longer runs to the middle of the core.
The spread among ordinary registers at the slow corner is 0.443 ns on CLK, 0.323 ns on LCLK and 0.042 ns on RCLK, so ``make clock-report`` flags none against its 0.5 ns target (release 1.0 had 0.722 and 0.729 ns on CLK and LCLK).
The clock pins of the ten macros are reached at 2.852 ns on average, 0.294 ns ahead of the registers that capture their read data (0.286 to 0.302 ns by band).

``LINK_SYM`` and ``LINK_LOCK`` must change 1.0 to 4.4 ns after the rising edge of LCLK at the pin.
``RING_IN`` may change up to 45 ns after a rising edge of RCLK, and ``RING_OUT`` and ``IRQ`` are valid from 45 ns before the next rising edge.
In run 19 every hold, recovery and removal check is met in func, mbist and shift at all three corners, these inputs included.
At the slow corner the registers that capture ``LINK_SYM`` and ``LINK_LOCK`` lie within 0.010 ns of the mean insertion of LCLK (0.034 ns in run 11).
``make port-timing`` gives the worst slack at these pins from the final database and sign-off's parasitics, one session a corner, with the func constraints:

.. list-table:: Worst slack at the data pins, func constraints (run 19)
   :header-rows: 1

   * - Pins
     - Setup, slow / typical / fast
     - Hold, slow / typical / fast
   * - ``LINK_SYM[26:0]``, ``LINK_LOCK``
     - +5.173 / +5.700 / +5.972 ns (``LINK_SYM[24]``, ``LINK_SYM[14]`` at the fast corner)
     - +0.193 / +0.440 / +0.604 ns (``LINK_SYM[17]``)
   * - ``RING_IN``
     - +47.024 / +50.228 / +51.933 ns
     - +1.227 / +0.663 / +0.358 ns
   * - ``PIX[15:0]``, ``DE``, ``HSYNC``, ``VSYNC``
     - +29.772 / +29.913 / +29.967 ns (``PIX[0]``)
     - +12.122 / +12.451 / +12.692 ns (``PIX[7]``)
   * - ``RING_OUT``, ``IRQ``
     - +47.105 / +49.996 / +51.448 ns (``IRQ``)
     - +6.308 / +3.664 / +2.406 ns (``RING_OUT``)

The link inputs' hold slack at the slow corner is +0.193 ns, against +0.283 ns in run 11, close to what the flow's hold repair leaves at its margin of 0.15 ns.
``LINK_LOCK`` drives its register straight from the pad, and its delay cell comes from the final stage on the routed layout, because the resizer's hold repair does not buffer a net that a pad drives (Lemongrass-TCON plan, Implementation flow).

PCLK and the east outputs
-------------------------

The east outputs change at the second rising CLK edge after the edge that raises PCLK, nominally 23.5 ns after PCLK rises at the pin.
The panel samples them on the rising edge of PCLK and needs them stable from 40 ns before to 10 ns after it.
The nominal margins follow from the CLK period (Lemongrass-TCON plan, PCLK and the east outputs), and the margins measured at the pins include the pad delays and the clock arrivals of the layout.

.. list-table:: East outputs against PCLK at the pins
   :header-rows: 1

   * - Check
     - Panel needs
     - Nominal margin
     - Measured
     - Run
   * - Setup before the PCLK rise
     - 40 ns
     - 30.6 ns
     - 29.77 ns (``PIX[0]``, func at the slow corner)
     - run 19
   * - Hold after the PCLK rise
     - 10 ns
     - 13.5 ns
     - 12.12 ns (``PIX[7]``, func at the slow corner), 12.69 ns at the fast corner
     - run 19

Reset
=====

``RST_N`` is active low and is asserted asynchronously, with no clock needed.
While it is low, ``RING_OUT``, ``PCLK`` and the east outputs are 0.
After it rises each domain leaves reset on its own clock.
The ring serves a frame whose START bit is sampled at the fourth rising edge of RCLK or later.
The link accepts an update whose first symbol is captured at the sixth rising edge of LCLK or later, with CLK running, so the link domain leaves reset only once LCLK runs.
PCLK starts with a full high phase four CLK cycles after the core's release.

The frame memory is undefined after power-up, and ``STATUS.FRAME_VALID`` is clear after every reset of the core, so the panel shows black until a whole-frame update (X = 0, Y = 0, W = 320, H = 240) completes.
The soft resets of the three domains and their effects are specified in Lemongrass-TCON interface, Resets.

Register ring
=============

The register ring runs on RCLK at 10 MHz and is shared with the PHY.
This chip answers to device 1 and returns ``CHIP_ID`` 0x7C01 at address 0x00.
``RING_OUT`` repeats ``RING_IN`` exactly three RCLK cycles later, with the DATA and ACK fields of a frame addressed to this chip filled in.
``IRQ`` is active high while any enabled bit of ``IRQ_STATUS`` is set.
The frame format and the registers are specified in Lemongrass-TCON interface, Register ring.

Scan and memory BIST
====================

``TEST_MODE`` and ``SCAN_EN`` must be held low on the board in operation.
In scan test ``TEST_MODE`` is high, the tester shifts the six chains from ``LINK_SYM[5:0]`` to ``PIX[5:0]`` on CLK at 20 MHz (50 ns) with ``SCAN_EN`` high, and it holds LCLK and RCLK low.
Run 19 has 833 to 835 flops on each chain and 12 lockup latches (Lemongrass-TCON scan and memory BIST, Chains).
The macro contents are undefined after scan test, so a chip reset with ``TEST_MODE`` low and a whole-frame update must follow.
The pin settings, the tester window and the chain table are given in Lemongrass-TCON scan and memory BIST, Scan.

Memory BIST is started by a ring write of 1 to ``BIST_CTRL.START`` and tests all ten macros at once at 85 MHz.
Its end sets ``BIST_STATUS.DONE`` and ``IRQ_STATUS.BIST_DONE``, and ``BIST_FAIL`` holds one bit for each macro that failed.
The test takes 20,486 CLK cycles (the testbench mbist run on the RTL and on the final netlist, in the bench and gatesim items of run 19), and the frame is invalid afterwards.
The procedure and the ring frames are given in Lemongrass-TCON scan and memory BIST, Memory BIST.

Power and static drop
=====================

Sign-off computes power on the final netlist with its extracted parasitics and the activity of the testbench's workload and mbist runs, at the typical corner only.
The SRAM's share comes from the access energies of its typical Liberty view, an abstract view of the macro, so the power figures and the drop and current figures that rest on them are estimates.
The drop is static and is fed at the bond pads of the four VDD and four VSS pads.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Workload
     - Power (estimate)
     - Static drop, worst core rail (estimate)
     - Run
   * - Update workload (testbench workload run)
     - 21.9 mW (25.9 mW in run 11)
     - 0.17% of 1.2 V
     - run 19
   * - All ten BIST engines running (mbist run, while every macro is on its BIST port)
     - 132.8 mW (138.9 mW in run 11)
     - 0.62% of 1.2 V
     - run 19

The specification's limit is a drop of 3% on each core rail in both workloads.

Checks not run
==============

The following have not been run:

- the kit's extra DRC rules, which the sign-off configuration leaves out
- current and drop in the IOVDD and IOVSS supplies
- power and drop at the slow and fast corners, and dynamic drop
- capture patterns and their fault coverage, since only the shift simulation runs through the chains
- a comparison of the timing models with sign-off's own timing
