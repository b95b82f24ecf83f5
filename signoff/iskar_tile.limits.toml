# ------------------------------------------------------------------
# iskar_tile.limits.toml    Tile partition sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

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

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.5
