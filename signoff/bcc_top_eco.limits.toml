# Release 1.3 ECO: the same limits as the released design
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "feed_ready*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 4000

[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "bench_channel_skew_cycles"
max = 0

# Outline fixed at RTL freeze: 271.566 x 468.720 um die
[[goal]]
figure = "die_area_um2"
min = 127280
max = 127300
