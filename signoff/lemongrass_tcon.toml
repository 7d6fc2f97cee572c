include = "signoff/lemongrass_tcon.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/lemongrass_tcon/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lemongrass_tcon/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lemongrass_tcon/base/6_final.gds"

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
# SCAN_EN is static in func and mbist; a CLK-relative budget keeps it timed like the other inputs
[[timing.port]]
name = ["SCAN_EN"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]

# the tester drives every input and strobes every output 10 ns from the 50 ns shift clock's edge
[[timing.port]]
name = ["RST_N", "SCAN_EN", "LINK_SYM*", "LINK_LOCK", "RING_IN"]
modes = ["shift"]
input_ns = [0.0, 10.0]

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
