# ----------------------------------------------------------------
# route.tcl    Global route, repair, detailed route
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/5_cts.odb

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set ::clock_tree_built 1
read_constraints $sdc_file

# ================================================================
# Global route
# ================================================================

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# ================================================================
# Repair on global routes
# ================================================================

# scan_en free, as at the clock tree stage, for hold on the shift paths
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
fail_on_unconnected_supply

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

source [file dirname [info script]]/summary.tcl
write_summary $reports/groute_timing.txt groute
write_db $build/6_groute.odb

# ================================================================
# Detailed route
# ================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
check_antennas -report_file $reports/route_antenna.txt

write_def $build/6_route.def
write_db $build/6_route.odb
