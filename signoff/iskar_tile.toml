# ------------------------------------------------------------------
# iskar_tile.toml    Tile partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/iskar_tile.limits.toml"
design  = "designs/iskar_tile.json"

[files]
synth = "build/iskar_tile/1_synth.v"
odb   = "build/iskar_tile/7_final.odb"
gds   = "build/iskar_tile/7_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/iskar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iskar_tile_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "load_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "res_*"
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "busy"
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ==================================================================
# Memories
# ==================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches four chains after placement, where the RTL ties scan_out low"
