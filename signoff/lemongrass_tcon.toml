include = "signoff/lemongrass_tcon.limits.toml"
design = "design.json"
patience = 4

# the layout after the rounds and the capacitance stage on the routed database (make eco); base is the flow's own
[vars]
flow = "build/flow"
variant = "eco_cap"

[files]
synth = "$flow/results/ihp-sg13g2/lemongrass_tcon/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/lemongrass_tcon/$variant/6_final.odb"
# the GDS with the seal ring and fill added by make gds
gds = "$flow/results/ihp-sg13g2/lemongrass_tcon/$variant/lemongrass_tcon.gds"

# pad cells take their timing from the I/O library of the same corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the extra rules take over an hour on this die with one core, and a release run of a design this size leaves them out
[decks]
extra_rules = false

# the project's own macro model carries the bench's planted fault and access log
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/tb_pkg.sv", "tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the locked limits leave to the implementation
# the tester changes every input from 5 to 10 ns after the 50 ns shift clock's rise, and strobes every output 10 ns before it
[[timing.port]]
name = ["RST_N", "SCAN_EN", "LINK_SYM*", "LINK_LOCK", "RING_IN"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["PCLK", "PIX*", "DE", "HSYNC", "VSYNC", "RING_OUT", "IRQ"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan is stitched after global placement by flow/scan_stitch.tcl
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
ports = ["SCAN_EN"]
stage = "layout"
reason = "scan chains, lockup latches and the scan-out muxes on PIX[5:0] are added after global placement; with SCAN_EN and TEST_MODE at 0 every flop takes its functional input and PIX[5:0] pass the pixel bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain passes from one clock root to another; transparent only while their launching clock is low, and used only in shift"

# crossings between CLK, LCLK and RCLK
# in shift RST_N is a tester input timed against CLK (recovery and removal), and naming it would make it asynchronous there
[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func", "mbist"]
reason = "the chip reset pin is asserted asynchronously and released by the two flops of each domain's reset_sync on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_link_reset_sync.q"]
reason = "the link soft reset, once in CLK, clears the link reset_sync on LCLK, which resets the link receiver, the packer and the update FIFO's write side together; no LCLK register that they feed stays out of that reset, and the FIFO read side stops loading in the same CLK cycle and clears its pointers only at the next edge, so the write side's pointers jump while nothing samples them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_update_fifo.write_gray", "u_core.u_update_fifo.write_pointer[4]", "u_core.u_update_fifo.read_gray", "u_core.u_update_fifo.read_pointer[4]"]
reason = "update FIFO Gray pointers through gray_sync, LCLK to CLK and CLK to LCLK; synthesis keeps the Gray pointer's top bit in the binary pointer's top bit, which is the same value. The pointers jump only in a link reset, while the write side is in reset and the read side is flushing; a core reset empties the FIFO by advancing the read pointer one entry per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_update_fifo.read_open"]
reason = "the FIFO read side's open level, through bit_sync into LCLK, closes the write side at an LCLK edge through a core reset and keeps it closed after any reset until the reader is open"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.u_config_sync.request_toggle", "u_core.u_reg_ring.u_config_sync.acknowledge_toggle", "u_core.u_reg_ring.u_status_sync.request_toggle", "u_core.u_reg_ring.u_status_sync.acknowledge_toggle"]
reason = "request and acknowledge toggles of the configuration handshake (RCLK to CLK) and the status handshake (CLK to RCLK), each through bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.link_descramble", "u_core.u_reg_ring.core_reset_request", "u_core.u_reg_ring.link_reset_request"]
reason = "ring register levels: LINK_CTRL.DESCRAMBLE into LCLK through bit_sync, CTRL.CORE_RESET into CLK through the core reset sequencer's bit_sync, and CTRL.LINK_RESET into CLK through u_link_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_update_fifo.g_row[*].row_entry"]
to = ["u_core.u_update_fifo.read_entry"]
reason = "FIFO rows are read by the read register, whose clock gate opens only when the synchronized write pointer has passed the read pointer; a row is written at the LCLK edge that advances its pointer and is not rewritten before the read pointer has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.u_config_sync.held_config", "u_core.u_reg_ring.u_config_sync.held_count_clear", "u_core.u_reg_ring.u_config_sync.held_bist_start"]
to = ["u_core.u_reg_ring.u_config_sync.timing_config", "u_core.u_reg_ring.u_config_sync.count_clear", "u_core.u_reg_ring.u_config_sync.bist_start"]
reason = "the held configuration changes only with a new request toggle and stays until its acknowledge has crossed back, and the CLK side takes it only in the cycle when the synchronized request differs from the acknowledge; the handshake takes only the chip reset, so a ring reset cannot change the held copy while it is taken"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.u_status_sync.snapshot", "u_core.u_reg_ring.u_status_sync.snapshot_events"]
to = ["u_core.u_reg_ring.u_status_sync.status_copy", "u_core.u_reg_ring.u_status_sync.events_arrived"]
reason = "the status snapshot and its events change only with a new request toggle and stay until its acknowledge has crossed back, and the RCLK side takes them only in the cycle when the synchronized request differs from the acknowledge; the handshake takes only the chip reset, so a ring reset cannot turn the acknowledge back while a snapshot is changing"

# the output pads drive the board's 10 pF, above the pad Liberty's max_capacitance of about 2.6 pF,
# while the pads' delay tables reach 10 to 30 pF; each pad pin is held to its tables' range instead
[[timing.macro_pin]]
name = ["u_pad_pclk/pad", "g_pad_pix[*].u_pad/pad", "u_pad_de/pad", "u_pad_hsync/pad", "u_pad_vsync/pad", "u_pad_ring_out/pad", "u_pad_irq/pad"]
reason = "output pad pins at the board load of 10 pF, within the range of the I/O cells' delay tables but above their max_capacitance attribute"
