# ----------------------------------------------------------------
# placed_views.tcl    Netlist and estimated SPEF of a placed level
# ----------------------------------------------------------------

# Wire parasitics come from the placement, so the SPEF is an estimate
# for early flat timing and never stands in for an extracted one.

foreach name {VIEW_SETTINGS VIEW_DB VIEW_OUT} {
    if {![info exists ::env($name)]} {
        puts "placed_views: $name is not set"
        exit 2
    }
}

source $::env(VIEW_SETTINGS)
source [file dirname [info script]]/../flow/platform.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 2}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs SS] $sram_libs] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Same wire model as the flow's placement stage
source $rc_script
set_wire_rc -clock -layer M5

file mkdir $::env(VIEW_OUT)
estimate_parasitics -placement -spef_file $::env(VIEW_OUT)/$design.spef
write_verilog $::env(VIEW_OUT)/$design.v
