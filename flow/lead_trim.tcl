# ----------------------------------------------------------------
# lead_trim.tcl    Tile clock leads trimmed on the routed wires (top)
# ----------------------------------------------------------------

# Sourced by eco.tcl ahead of the first round's repair, with the route
# stage's extraction read, so that the repair and the reroute that follow
# take in what is changed here. The clock tree stage builds each tile's
# branch long by an allowance (cts_top.tcl), so that the trim here mostly
# adds delay; the closing ECO trims again on every extraction after it.

source [file dirname [info script]]/tile_leads.tcl

trim_tile_leads $reports/eco_lead_trim.txt eco trim
