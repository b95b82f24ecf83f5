# ----------------------------------------------------------------
# place_repair.tcl    Top: repair again on the legal placement
# ----------------------------------------------------------------

# place.tcl repairs slew and capacitance, legalises, and repairs setup.
# At the top the legaliser may move a cell over a whole tile (the reach
# of legalize_reach, 160 x 240 um), and in run R33 it moved repair
# buffers up to 88 um. The setup repair that followed ran on parasitics
# estimated before those moves: it saw 6 failing endpoints and ended at
# +2.0 ps, while a fresh estimate on the same database gave -140.9 ps,
# with inverters driving 26 fF at slews of 412 ps on the load bus to
# channel 1. This stage estimates afresh and repairs again, until a pass
# leaves the worst slack where it was or meets it.

source [file dirname [info script]]/load.tcl
load_design $build/4_place.odb

set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

read_constraints $sdc_file

# One tie cell for each load: in run R33 a single TIELOx1 drove the 21
# output buffers of the east beat's constant-zero bits over one long
# net, at up to 376 ps of slew against 320 (sign-off run R38).
set tie_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        dict set tie_masters [$master getName] $master
    }
}
dict for {name master} $tie_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            repair_tie_fanout -separation 2 [lindex [get_lib_pins */$name/[$mterm getName]] 0]
        }
    }
}

estimate_parasitics -placement
set slack_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "fresh estimate on the legal placement: WNS %.1f ps" $slack_before]

# A pass: electrical repair with the wire length that the clock tree
# stage uses (repair otherwise leaves whole the load-bus inverters that
# drive four tile pins over 600 um of wire: 150 slew pins over their
# limit on R42's database), then setup, legalisation and a fresh
# estimate. Passes go on while either misses and the last one helped.
proc slew_misses {} {
    return [sta::max_slew_violation_count]
}
set slack $slack_before
set misses [slew_misses]
for {set pass 1} {$pass <= $place_repair_passes} {incr pass} {
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length $repair_wire_um
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns 100
    detailed_placement -max_displacement $legalize_reach
    optimize_mirroring
    estimate_parasitics -placement
    set last_slack $slack
    set last_misses $misses
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set misses [slew_misses]
    puts [format "pass %d: WNS %.1f ps, %d slew pins over, on a fresh estimate after legalisation" $pass $slack $misses]
    if {($slack >= 0 && $misses == 0) || ($slack <= $last_slack && $misses >= $last_misses)} {
        break
    }
}
check_placement -verbose
global_connect
fail_on_unconnected_supply

tee -variable setup_messages {check_setup -verbose}
if {[regexp -nocase {unconstrained|no clock} $setup_messages]} {
    error "check_setup: [string trim $setup_messages]"
}

# ================================================================
# Summary
# ================================================================

set cells     0
set cell_area 0.0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set file [open $reports/place_repair_timing.txt w]
puts $file [format "%-28s %10.1f ps" "WNS before (SS, setup)" $slack_before]
puts $file [format "%-28s %10.1f ps" "WNS (SS, setup)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-28s %10.1f ps" "TNS (SS, setup)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-28s %10d" "repair passes" [expr {min($pass, $place_repair_passes)}]]
puts $file [format "%-28s %10d" "slew pins over the limit" [sta::max_slew_violation_count]]
puts $file [format "%-28s %10d" "cells without taps" $cells]
puts $file [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $file [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / max($cells, 1)}]]
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_repair_electrical.txt

write_def $build/4_repair.def
write_db $build/4_repair.odb

# Routability again by a trial global route, left out of the database,
# with the routing stage's layer adjustment. At placement's 0.25 the
# router spent up to 50 extra passes on overflow that the routing
# stage's 0.05 does not have (run R49).
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -variable route_messages \
    "global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/place_repair_congestion.rpt"
set file [open $reports/place_repair_timing.txt a]
set layers 0
foreach line [split $route_messages \n] {
    if {[regexp {^(M\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+(.*)$} $line -> layer overflow]} {
        puts $file [format "%-28s %s" "route overflow $layer" $overflow]
        incr layers
    }
}
close $file
if {$layers == 0} {
    error "trial global route: no congestion table found in its messages"
}
puts [exec cat $reports/place_repair_timing.txt]
