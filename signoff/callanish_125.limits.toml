kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 32.0

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 32.0

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "jtag_tck"
period_ns = 50.0

[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.8, 4.5]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 15.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_clk"
modes = ["func", "bist"]
load_ff = 10000

[[timing.port]]
name = "host_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"
load_ff = 10000

[[goal]]
figure = "bench_fft_cycles"
max = 11400

[[goal]]
figure = "bench_pass_turnaround_cycles"
max = 10

[[goal]]
figure = "bench_record_latency_cycles"
max = 23500

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7060000
