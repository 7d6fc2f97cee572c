====================================
Lemongrass-TCON scan and memory BIST
====================================

Lemongrass-TCON is tested with full scan for its standard cells and with March C- memory BIST for its ten frame memory macros.
Every flop of the three clock domains is a scan flop on one of six chains, which run from the west symbol pins to the east pixel pins.
Ten BIST engines, one for each macro, run on the macros' BIST ports at the core clock and are started and read over the register ring.
The pins, registers and the tester's timing are specified in Lemongrass-TCON interface, and the decisions behind both schemes in Lemongrass-TCON plan (Scan, Memory BIST, Modes and constraints).

Scan
====

The flops are replaced by scan flops (``sg13g2_sdf*``) before the power grid is built, and the chains are stitched after global placement.
Each chain starts in the west strip on the LCLK root, crosses the core on the CLK root and ends in the east strip on the RCLK root.
Wherever a chain passes from one clock root to the next, a lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<n>``) is placed beside the launching flop.
The latch is clocked by the launching flop's clock and is transparent while that clock is low, so the flop after it on the next root has half a shift cycle of hold margin against the skew between the two roots.
The first stage of each synchronizer is followed on its chain by its own second stage, so no chain ends on a first stage.

Test pins
---------

.. list-table:: Pin settings in scan test
   :header-rows: 1

   * - Pin
     - Setting
     - Effect
   * - ``TEST_MODE``
     - 1, static
     - The clock muxes of the LCLK and RCLK trees select CLK, so every flop is clocked by CLK. Each ``reset_sync`` passes ``RST_N`` directly, and the soft resets of ``CTRL`` reset nothing. A write of ``CTRL.RING_RESET`` still runs the ring's 16-cycle pulse, during which frames pass unchanged. All clock gates are held open through their test enable. ``PIX[5:0]`` carry the chain ends through the scan-out muxes (``scan_out_mux_<k>``).
   * - ``SCAN_EN``
     - 1
     - Shift. Every scan flop loads its scan input (``SCD``).
   * - ``SCAN_EN``
     - 0
     - Capture. Every flop loads its functional input (``D``).
   * - ``CLK``
     - 50 ns (20 MHz)
     - Shift and capture clock for all chains.
   * - ``LCLK``, ``RCLK``
     - 0
     - Unused, because the clock muxes select CLK.
   * - ``RST_N``
     - 1 while shifting
     - Reaches every flop's reset without synchronization under ``TEST_MODE``, so a low level clears all chains.

In normal operation ``TEST_MODE`` and ``SCAN_EN`` are held low, and ``PIX[5:0]`` carry the pixel bits.

Shift timing
------------

The tester runs ``CLK`` at 50 ns.
It changes every input that it drives (``SCAN_EN``, ``RST_N``, ``LINK_SYM[26:0]``, ``LINK_LOCK`` and ``RING_IN``) from 5 to 10 ns after a rising edge of ``CLK`` at the pin, and strobes every output 10 ns before the next rising edge.
Chain ``k`` takes its bit from ``LINK_SYM[k]`` at each rising edge of ``CLK`` while ``SCAN_EN`` is high, and its last flop drives ``PIX[k]``.
A full load takes as many shift cycles as the longest chain in the table below has flops, and the previous pattern is unloaded during the same cycles.

The sign-off mode ``shift`` times these paths with the tester's window as port budgets and with ``SCAN_EN`` free, so shift and capture paths are both checked.
The 5 ns before the inputs change must cover the insertion delay of the shift clock.
In run 11 CLK reached the registers 3.55 ns after the pin on average at the slow corner, and no register lay more than 0.54 ns from that mean; that figure has not been measured on run 18's layout, whose functional CLK tree reaches its registers at 3.16 ns on average (Lemongrass-TCON plan, Clock tree).
The smallest hold slack of an input in shift mode is +2.252 ns in run 18 (``LINK_SYM[17]`` at the slow corner, ``scripts/port_timing.tcl`` with the shift constraints and sign-off's parasitics), against +3.47 ns in run 11, and the scan outputs keep at least +2.852 ns of hold (``PIX[10]`` at the fast corner).

Capture
-------

For capture, ``SCAN_EN`` is brought low within the same input window and one or more ``CLK`` pulses at the shift period follow, after which ``SCAN_EN`` returns high for the unload.
Because every domain runs on CLK in test mode, a capture cycle also exercises the paths between flops that belong to different domains in operation, and the shift mode's timing covers them.
The macros are not on the chains.
During shift the per-macro input registers and the BIST pins take chain values while the band clock gates are open, so the macros can be written.
Their contents are undefined after scan test, and the values that the DOUT capture registers load from ``A_DOUT`` must be treated as unknown.
After scan test the chip is reset with ``TEST_MODE`` low, and the frame is invalid until a whole-frame update completes.

Chains
------

The table is generated by ``scripts/scan_table.py`` from the chains that ``scripts/scan_trace.tcl`` traces on a database (``make scan-table`` with ``SCAN_TABLE_RUN`` naming the run and commit), and its first line names the database and the run.
``make scan-table-check`` traces the chains again and fails when they no longer match the committed table.

.. include:: scan_chains.inc.rst

The chains keep the flops of one clock gate together (Lemongrass-TCON plan, Scan).
Run 18 is a clean ``make signoff`` from a fresh clone at commit 457ee0f with an empty build folder.
Its chains are those of run 16, and the table above was generated from run 18's final database, against which the check passes.

.. list-table:: Scan checks on the final layout
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Chain trace and check (``make scan-check``)
     - run 18
     - 5,000 of 5,000 flops on six chains, 12 lockup latches, lengths within the specification's 5%
   * - Shift simulation through every chain (``make scan-sim``)
     - run 18
     - all six chains pass with ones and zeros shifted through every flop (3,340 bits each, none wrong)
   * - Shift mode timing at sign-off
     - run 18
     - worst setup slack +21.74 ns (slow corner), worst hold slack +0.065 ns (fast corner)
   * - Chain table against the database (``make scan-table-check``)
     - run 18
     - matches the table generated from run 18's database

No capture pattern set has been generated or simulated, so the capture paths are checked by the shift mode's timing alone.

Memory BIST
===========

``BIST_ENGINES`` is 10, so engine ``e`` tests band ``e`` alone, and all ten macros are tested at the same time.
An engine drives only the macro's ``A_BIST_*`` pins and takes the read data from the band's DOUT capture registers, which the functional path also uses, so no BIST cell stands between a macro's functional pins and their registers.
The data written is one bit replicated to all 64 bits, and ``A_BIST_BM`` is tied to all ones.
Because the expected word is all zeros or all ones, each engine compares with two reduction trees (all bits one, any bit one) one cycle after the capture register loads, and a mismatch sets the macro's fail bit until the next start or a reset of the core.

.. list-table:: Engines and macros
   :header-rows: 1

   * - Engine (``u_core/u_mbist/``)
     - Macro (``u_core/u_frame_memory/``)
     - Frame lines held
   * - ``g_engine[0].u_engine``
     - ``g_band[0].u_macro/u_sram``
     - 0 to 23
   * - ``g_engine[1].u_engine``
     - ``g_band[1].u_macro/u_sram``
     - 24 to 47
   * - ``g_engine[2].u_engine``
     - ``g_band[2].u_macro/u_sram``
     - 48 to 71
   * - ``g_engine[3].u_engine``
     - ``g_band[3].u_macro/u_sram``
     - 72 to 95
   * - ``g_engine[4].u_engine``
     - ``g_band[4].u_macro/u_sram``
     - 96 to 119
   * - ``g_engine[5].u_engine``
     - ``g_band[5].u_macro/u_sram``
     - 120 to 143
   * - ``g_engine[6].u_engine``
     - ``g_band[6].u_macro/u_sram``
     - 144 to 167
   * - ``g_engine[7].u_engine``
     - ``g_band[7].u_macro/u_sram``
     - 168 to 191
   * - ``g_engine[8].u_engine``
     - ``g_band[8].u_macro/u_sram``
     - 192 to 215
   * - ``g_engine[9].u_engine``
     - ``g_band[9].u_macro/u_sram``
     - 216 to 239

March C-
--------

Each engine runs the six elements below over all 2048 words, one operation per CLK cycle.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Address order
     - Operations per word
     - Cycles per macro
   * - M0
     - ascending
     - w0
     - 2,048
   * - M1
     - ascending
     - r0, w1
     - 4,096
   * - M2
     - ascending
     - r1, w0
     - 4,096
   * - M3
     - descending
     - r0, w1
     - 4,096
   * - M4
     - descending
     - r1, w0
     - 4,096
   * - M5
     - ascending
     - r0
     - 2,048
   * - Total
     -
     - 10
     - 20,480

``A_BIST_EN`` rises on all ten macros together once the functional accesses have stopped, and falls on all of them together after the last compare (Lemongrass-TCON plan, Memory BIST).
A core reset during the test clears the engines' operation registers at the next edge and ``A_BIST_EN`` at the first edge after that with no access, so no macro is accessed in the cycle before or after the change.
The results are then cleared, and the test can be started again after the release.
The testbench's figure ``mbist_cycles`` counts from the idle cycle before the rise to the second cycle after the fall.
With one macro per engine, the test of one macro and the test of all ten take the same time.

.. list-table:: MBIST cycles
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist
   * - March C- operations per macro
     - 20,480 on each of the ten macros
     - 20,480 on each of the ten macros
   * - ``mbist_cycles``, all ten macros
     - 20,486
     - 20,486 in each of four runs
   * - Time at 85 MHz
     - 241.0 us
     - 241.0 us
   * - Run
     - run 18 sign-off, bench item (commit 457ee0f)
     - run 18 sign-off, gatesim item

The specification's limit is 42,000 cycles.
The two ring crossings add to the time seen at the pins, as derived in Lemongrass-TCON plan, MBIST time.

Starting a test and reading the result
--------------------------------------

The test is started and read with ring frames to this chip (device 1) as specified in Lemongrass-TCON interface, Register ring and Memory test.

.. list-table:: Registers used
   :header-rows: 1

   * - Address
     - Register
     - Bits
   * - 0x20
     - ``BIST_CTRL``
     - 0 START, write 1 to start all engines
   * - 0x21
     - ``BIST_STATUS``
     - 0 DONE, 1 BUSY, 2 FAIL (any macro)
   * - 0x22
     - ``BIST_FAIL``
     - 9:0, bit B set when the macro of band B failed
   * - 0x10
     - ``STATUS``
     - 1 BIST_BUSY
   * - 0x02, 0x03
     - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 3 BIST_DONE

A test runs as follows:

1. Write 0x0008 to ``IRQ_ENABLE`` if the end is to raise ``IRQ``.
2. Write 0x0001 to ``BIST_CTRL``. This clears DONE, FAIL and ``BIST_FAIL`` and sets BUSY. A start is ignored while a test runs or while ``CTRL.CORE_RESET`` is 1.
3. Wait for ``IRQ``, or read ``BIST_STATUS`` until DONE is 1.
4. Read ``BIST_FAIL`` for the result of each macro, and write 0x0008 to ``IRQ_STATUS`` to clear BIST_DONE.

.. list-table:: Ring frames, first bit to last
   :header-rows: 1

   * - Frame
     - START, WRITE
     - DEVICE
     - ADDRESS
     - DATA
     - ACK sent
   * - Start the test
     - 1, 1
     - 01
     - 0010 0000
     - 0000 0000 0000 0001
     - 0
   * - Read ``BIST_STATUS``
     - 1, 0
     - 01
     - 0010 0001
     - any (returned with the value)
     - 0
   * - Read ``BIST_FAIL``
     - 1, 0
     - 01
     - 0010 0010
     - any (returned with the value)
     - 0

While the test runs, scanout keeps the panel timing with ``PIX`` at 0, and link words are discarded and counted in ``LOST_WORDS``.
March C- leaves every word at zero, so ``STATUS.FRAME_VALID`` is clear after the test and the panel shows black until a whole-frame update completes.

A failing macro
---------------

The engines report pass or fail per macro, not the failing address or bit.
The testbench's mbist run plants a fault in its macro model during a second test, with bit 37 of word 1234 of band 6 stuck at 1.
Every r0 read of that word then mismatches, and the test still runs its full length.

.. list-table:: Result with the planted fault
   :header-rows: 1

   * - Register
     - Value
     - Meaning
   * - ``BIST_STATUS``
     - 0x0005
     - DONE and FAIL
   * - ``BIST_FAIL``
     - 0x0040
     - band 6 failed (frame lines 144 to 167), the other nine passed

The testbench reads these values in the RTL run and in the four final-netlist runs of run 18, and reads ``BIST_STATUS`` 0x0001 and ``BIST_FAIL`` 0x0000 after every other test of the mbist run.

Final netlist
-------------

The sign-off run's gatesim item runs the testbench's mbist run on the final netlist with CLK at 11.765 ns (85 MHz), from three random starts and from all ones.
In run 18 (commit 457ee0f) all four runs pass with ``mbist_cycles`` 20,486 and the planted fault found on band 6 alone, as in run 11.
That simulation gives the cells no delay, so the timing at 85 MHz comes from the mbist mode at sign-off.
In run 18 that mode meets setup at every endpoint (worst slack +1.127 ns at the slow corner) and hold at all three corners (worst slack +0.065 ns at the fast corner), so every BIST path meets setup and hold at 85 MHz.
With all ten engines running, the mbist sign-off configuration of run 18 gives 132.8 mW and a static drop of 0.62% on the worst core rail, against the specification's 3% (138.9 mW and 0.65% in run 11).
Both figures are estimates, because the SRAM's share comes from its typical Liberty view alone.
