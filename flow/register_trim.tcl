# ----------------------------------------------------------------
# register_trim.tcl    Top register clock balanced on the routed wires (ECO)
# ----------------------------------------------------------------

# Sourced by eco.tcl ahead of the first round's repair (top only), with
# the route stage's extraction read, and ahead of lead_trim.tcl, which
# then sets each tile's lead against the registers as trimmed here. The
# method is in register_tree.tcl; the closing ECO trims again on every
# extraction after this one.

source [file dirname [info script]]/register_tree.tcl

trim_registers $reports/eco_register_trim.txt eco trim
