# ----------------------------------------------------------------
# groute.tcl    Global route and repair on its wires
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

# Overflow is allowed here so that the congestion report is written,
# and the stage stops below, ahead of detailed routing, if any is left.
proc route_overflow {messages} {
    foreach line [split $messages \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
            return $overflow
        }
    }
    error "no overflow total in the global route's report"
}

tee -variable route_messages "global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/route_congestion.rpt"
set overflow [route_overflow $route_messages]
puts "global route overflow: $overflow"
estimate_parasitics -global_routing

# Macro clock leads on the routed clock wires
source [file dirname [info script]]/clock_taps.tcl
set file [open $reports/groute_macro_clocks.txt w]
puts $file [format "%-28s %9s %9s %9s" macro clock_ps registers_ps lead_ps]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_ps [pin_latency [$inst getName]/clk]
        set launch_ps [launch_latency $inst]
        puts $file [format "%-28s %9.1f %9.1f %9.1f" [$inst getName] $clock_ps $launch_ps [expr {$launch_ps - $clock_ps}]]
    }
}
close $file
puts [exec cat $reports/groute_macro_clocks.txt]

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
if {$overflow > 0} {
    error "global route left $overflow overflow"
}
