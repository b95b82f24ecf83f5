# ----------------------------------------------------------------
# finish.tcl    Fill, final database, netlist and parasitics
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
# A level that closes its last misses in a stage of its own after the
# ECO (close.tcl) names that stage's database in its settings.
load_design $build/[expr {[info exists final_input] ? $final_input : "6_eco.odb"}]

set block [ord::get_db_block]

# ================================================================
# Fill
# ================================================================

# Plain fillers only, since decaps placed after routing can break
# spacing to wires. The filler of each flavour goes beside cells of its
# own implant.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
fail_on_unconnected_supply
check_placement -verbose

# ================================================================
# Final views
# ================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_pg.v

# ================================================================
# Parasitics
# ================================================================

# The kit has one RC set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
