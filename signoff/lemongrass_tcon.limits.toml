kind = "block"
kit = "ihp-sg13g2"
cells = 41000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 11.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["CLK"]
modes = ["func", "mbist"]
period_ns = 11.765

[[timing.clock]]
name = ["CLK"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["LCLK"]
modes = ["func", "mbist"]
period_ns = 11.111

[[timing.clock]]
name = ["RCLK"]
modes = ["func", "mbist"]
period_ns = 100.0

[[timing.clock]]
name = ["PCLK"]
modes = ["func", "mbist"]
period_ns = 94.12

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["LINK_SYM*", "LINK_LOCK"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.4]
against = "pin"

[[timing.port]]
name = ["PIX*", "DE", "HSYNC", "VSYNC"]
modes = ["func", "mbist"]
output_ns = [-10.0, 40.0]
against = "pin"

[[timing.port]]
name = ["RING_IN"]
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["RING_OUT", "IRQ"]
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_update_latency_cycles"
max = 14

[[goal]]
figure = "bench_scanout_latency_cycles"
min = 7
max = 7

[[goal]]
figure = "bench_mbist_cycles"
max = 42000

[[goal]]
figure = "bench_burst_cycles_per_word"
max = 2.6

[[goal]]
figure = "die_area_um2"
max = 15840400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.98
max = 1.02
