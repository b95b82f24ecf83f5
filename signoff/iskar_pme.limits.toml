# ------------------------------------------------------------------
# iskar_pme.limits.toml     Top-level sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 155.0

[[goal]]
figure = "pixels_per_kcycle_per_tile"
value = "bench_pixels_per_kcycle / bench_tiles"
min = 24.0
