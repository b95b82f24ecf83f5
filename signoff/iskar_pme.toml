# ------------------------------------------------------------------
# iskar_pme.toml    Top-level sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/iskar_pme.limits.toml", "signoff/iskar_pme.bumps.toml"]
design  = "designs/iskar_pme.json"

[files]
synth = "build/iskar_pme/1_synth.v"
odb   = "build/iskar_pme/7_final.odb"
gds   = "build/iskar_pme/7_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/iskar_pme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iskar_pme_shift.sdc"]

# ==================================================================
# Port budgets beyond the specification's
# ==================================================================

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.355]

# ==================================================================
# Hardened tile and memories
# ==================================================================

[[macro]]
name = "iskar_tile"
lef  = "build/iskar_tile/iskar_tile.lef"
gds  = "build/iskar_tile/7_final.gds"
lib  = { slow = "build/iskar_tile/iskar_tile_SS.lib", typical = "build/iskar_tile/iskar_tile_TT.lib", fast = "build/iskar_tile/iskar_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==================================================================
# Reset
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and is taken in by the two-flop synchroniser of iskar_reset_sync"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's two chains after placement, and each tile brings its own four"

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:43 of an east beat are 0 by the interface document's east beat format (depth, confidence, pixel and tile take bits 42:0)"
