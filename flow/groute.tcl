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

# A level whose settings turn this repair off leaves it to the ECO stage
# on the routed wires (the settings give the reason).
if {$groute_repair} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    detailed_placement -max_displacement $legalize_reach
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
    global_connect
    fail_on_unconnected_supply
} else {
    puts "repair on the global route is off in the settings"
}

# ================================================================
# Clock nets on the clock layers
# ================================================================

# The global router does not hold every clock net to the clock layers.
# After the repair's reroute the south SRAM row's net ran its vertical
# legs on M3 (84 and 42 um), the detailed router followed the guides, and
# those SRAM clocks came about 30 ps later than the tree was built for.
# A guide longer than two gcells below the clock layers, on a clock net
# that feeds no register or macro, is moved up to the clock layer of the
# same direction. The old layer and those between keep guides at both
# ends and over the net's pins, for the vias.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set bottom_clock_layer [$block getMinLayerForClock]
set top_clock_layer [$block getMaxLayerForClock]

proc feeds_sinks {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]
            || [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc guide_box {net layer x0 y0 x1 y1} {
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $layer $box 0
}

proc lift_guides {net} {
    global tech gcell bottom_clock_layer top_clock_layer
    set lifted 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set span [expr {$vertical ? [$box dy] : [$box dx]}]
        if {$level == 0 || $level >= $bottom_clock_layer || $span <= 2 * $gcell} {
            continue
        }
        set target NULL
        for {set up $bottom_clock_layer} {$up <= $top_clock_layer && $target eq "NULL"} {incr up} {
            if {[[$tech findRoutingLayer $up] getDirection] eq [$layer getDirection]} {
                set target [$tech findRoutingLayer $up]
            }
        }
        if {$target eq "NULL"} {
            continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$vertical} {
            set stacks [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
        } else {
            set stacks [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
        }
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set gx [expr {$x0 + ($x - $x0) / $gcell * $gcell}]
                set gy [expr {$y0 + ($y - $y0) / $gcell * $gcell}]
                lappend stacks [list $gx $gy [expr {min($gx + $gcell, $x1)}] [expr {min($gy + $gcell, $y1)}]]
            }
        }
        guide_box $net $target $x0 $y0 $x1 $y1
        for {set between $level} {$between < [$target getRoutingLevel]} {incr between} {
            foreach stack $stacks {
                guide_box $net [$tech findRoutingLayer $between] {*}$stack
            }
        }
        odb::dbGuide_destroy $guide
        incr lifted
    }
    return $lifted
}

set file [open $reports/groute_clock_layers.txt w]
puts $file [format "%-40s %8s" net lifted]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![feeds_sinks $net]} {
        set lifted [lift_guides $net]
        if {$lifted > 0} {
            puts $file [format "%-40s %8d" [$net getName] $lifted]
        }
    }
}
close $file
puts [exec cat $reports/groute_clock_layers.txt]

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

source [file dirname [info script]]/summary.tcl
write_summary $reports/groute_timing.txt groute
write_db $build/6_groute.odb
if {$overflow > 0} {
    error "global route left $overflow overflow"
}
