# ----------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/6_route.odb

set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set ::clock_tree_built 1
read_constraints $sdc_file

# ================================================================
# Extracted parasitics
# ================================================================

# The kit has one RC set, so one extraction serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $build/6_route.spef
}

source [file dirname [info script]]/summary.tcl
write_summary $reports/route_timing.txt route

# ================================================================
# Repair
# ================================================================

set placed [dict create]
set connected [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connected [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

# scan_en free, as at the earlier stages, for hold on the shift paths
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# Nets of new, moved and resized cells, and nets that gained or lost a
# pin, are routed again.
proc drop_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now_placed [list [$inst getLocation] [[$inst getMaster] getName]]
    set moved [expr {![dict exists $placed $name] || [dict get $placed $name] ne $now_placed}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set key $name/[[$iterm getMTerm] getName]
        set before [expr {[dict exists $connected $key] ? [dict get $connected $key] : ""}]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$moved || $before ne $now} {
            incr rerouted [drop_wire $net]
            if {$before ne "" && $before ne $now} {
                incr rerouted [drop_wire [$block findNet $before]]
            }
        }
    }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
global_connect
fail_on_unconnected_supply

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "router violations after the ECO: [detailed_route_num_drvs]"

set_case_analysis 0 [get_ports scan_en]

write_def $build/6_eco.def
write_db $build/6_eco.odb
