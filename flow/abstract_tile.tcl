# ----------------------------------------------------------------
# abstract_tile.tcl    Tile LEF and Liberty view for the top
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/7_final.odb

# ================================================================
# Abstract LEF
# ================================================================

# Every layer that the tile uses is blocked whole, so that the top routes
# over it on M6 and M7 only and lands its grid on the M5 supply pins.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# ================================================================
# Timing view
# ================================================================

# The clock port's driving cell would be counted into every arc of the
# view, so the SDC is read with ::timing_view set, which leaves it out.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $build/7_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
