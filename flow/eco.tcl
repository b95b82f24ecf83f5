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

# ================================================================
# Extracted parasitics
# ================================================================

# read_extraction and the round's reroute procedures (reroute.tcl)
source [file dirname [info script]]/reroute.tcl

# The SDC's port budgets count from the mean clock arrival at the
# registers, which it finds when it is read. Read before the extraction,
# it took the mean on estimated wires: the top's final report of R43 then
# picked a reference register 70 ps before the extracted mean at FF, and
# hold repair padded the west inputs for it. The SDC is therefore read
# after each extraction, on the extracted wires, and the SPEF again
# after it, since a load that the SDC sets is timed wrongly until then.
proc read_timing {spef} {
    global corners sdc_file
    foreach view_corner $corners {
        read_spef -corner $view_corner $spef
    }
    read_constraints $sdc_file
    foreach view_corner $corners {
        read_spef -corner $view_corner $spef
    }
}

read_extraction $build/6_route.spef

source [file dirname [info script]]/summary.tcl
write_summary $reports/route_timing.txt route

# ================================================================
# One round: repair, legal placement, reroute, extraction
# ================================================================

proc placement {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair sizes its buffers on wire-load models once the extraction is
# read (EST-0027), so it does not see a routed detour: after two rounds
# the tile kept two slew misses on nets whose wires ran up to three times
# their span (run R32). Each load pin that the extraction still finds
# over its slew limit gets a buffer halfway along the straight line from
# its driver, which then drives that pin alone.
set split_buffer BUFx12f_ASAP7_75t_R

proc split_slew_nets {} {
    global split_buffer
    set block [ord::get_db_block]
    tee -variable report {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    set split 0
    foreach pin_name [lsort -unique $pins] {
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
            puts "slew miss on $pin_name, a port, left alone"
            continue
        }
        # The database escapes the brackets in an instance name, the
        # timer's report does not.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "slew miss on $pin_name: no instance $inst_name in the database"
        }
        set load [$inst findITerm $mterm_name]
        set net [$load getNet]
        if {![$load isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            puts "slew miss on $pin_name, not a signal input, left alone"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "slew miss on $pin_name, driven from a port, left alone"
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
        set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
        insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins [list $pin_name] \
            -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_net_$split
        puts [format "slew miss on %s: buffer eco_split_%d at (%.1f, %.1f) um" $pin_name $split $x $y]
        incr split
    }
    puts "split nets: $split"
}

# A round repairs on the parasitics last read, which are the extracted
# ones for every net that they cover. Round 0 makes the level's own edits
# on the routed wires (eco_edit_scripts, such as the top's clock trims)
# and repairs nothing; the first round repairs slew, capacitance, setup
# and hold; a later round repairs slew, capacitance and hold, where the
# extraction after the round before still finds a miss of those on the
# new wires; the third splits slew nets and repairs hold.
proc eco_round {round spef} {
    global build reports slew_margin setup_margin hold_margin legalize_reach
    lassign [note_cells] placed connected

    # scan_en free, as at the earlier stages, for hold on the shift paths
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]

    global_route -start_incremental
    if {$round == 0} {
        # A level's own edits on the routed wires, such as the top's clock
        # trims (register_trim.tcl, lead_trim.tcl), sourced at global scope.
        # They are routed and extracted before any repair: when they were
        # routed together with the first round's repair, that repair timed
        # the trimmed clock branches with no wire on their new nets, and
        # the reroute then found hold misses on the scan links between
        # them (-62.8 ps setup through the hold buffers of round 2 in run
        # R44; -395.0 ps hold and RSZ-0060 in round 2 of run R49).
        global eco_edit_scripts
        foreach script $eco_edit_scripts {
            uplevel #0 [list source $script]
        }
    } elseif {$round == 1} {
        repair_design -slew_margin $slew_margin -cap_margin $slew_margin
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    } elseif {$round == 2} {
        # Twice the margin, since the first round's margin left a miss.
        set margin [expr {2 * $slew_margin}]
        repair_design -slew_margin $margin -cap_margin $margin
        repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    } else {
        # Round 2's reroute left hold misses of up to 9.6 ps at FF at the
        # top (run R44), which a round of slew splits alone kept.
        split_slew_nets
        if {[sta::worst_slack_cmd min] < 0} {
            repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
        }
    }

    # Only new and resized cells move; the nets that they and the
    # repair changed are routed again, every other net keeps its wires.
    legalize_changed $placed $legalize_reach
    lassign [drop_changed_wires $placed $connected] changed dropped
    set unrouted [end_incremental_route]
    puts "round $round: changed nets: $changed, wires removed here: $dropped, nets to route: $unrouted"

    # Detailed route
    set violations_before [router_markers]
    set violations $violations_before
    if {$unrouted > 0} {
        detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
        set violations [detailed_route_num_drvs]
        puts "round $round: router violations: $violations_before before, $violations after"
        check_antennas -report_file $reports/eco_antenna.txt
    } else {
        puts "round $round: repair changed nothing, so the routes stand"
    }

    # Timing on the new wires
    set_case_analysis 0 [get_ports scan_en]
    if {$unrouted > 0} {
        read_extraction $spef
        set ::eco_extracted 1
    } elseif {!$::eco_extracted} {
        file copy -force $build/6_route.spef $spef
    }
    return [list $violations_before $violations]
}

# Slew, capacitance and hold misses on the extracted wires, at every
# corner loaded
proc electrical_misses {} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[sta::worst_slack_cmd min] < 0} {
        incr misses [sta::endpoint_violation_count min]
    }
    return $misses
}

# ================================================================
# Rounds
# ================================================================

# The first round's repair ran on the wires that it was about to change:
# the extraction after it found a slew of 329 ps against the limit of 320
# at one pin of the tile (run R22), and hold misses of up to 17.6 ps at
# FF at the top (run R28). A later round repairs what the extraction
# finds, up to eco_rounds rounds in all: the second with repair at twice
# the margin, the third by splitting the nets that still miss their slew
# and repairing hold once more.
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
# Set once a round has written its own extraction to 6_eco.spef; until
# then a round that changed nothing copies the route stage's.
set eco_extracted 0
if {[info exists eco_edit_scripts] && [llength $eco_edit_scripts] > 0} {
    lassign [eco_round 0 $build/6_eco.spef] violations_before violations
    write_summary $reports/eco_edit_timing.txt eco_edit
    if {$violations > $violations_before} {
        error "the edit round's route left $violations violations, the route stage $violations_before"
    }
    set violations_route $violations_before
    lassign [eco_round 1 $build/6_eco.spef] ignored violations
    set violations_before $violations_route
} else {
    lassign [eco_round 1 $build/6_eco.spef] violations_before violations
}
set round 1
set misses [electrical_misses]
puts "round 1: $misses slew, capacitance or hold misses on the extracted wires"
while {$misses > 0 && $round < $eco_rounds && $violations <= $violations_before} {
    incr round
    lassign [eco_round $round $build/6_eco.spef] ignored violations
    set misses [electrical_misses]
    puts "round $round: $misses slew, capacitance or hold misses on the extracted wires"
}
write_summary $reports/eco_timing.txt eco

write_def $build/6_eco.def
write_db $build/6_eco.odb
if {$violations > $violations_before} {
    error "the ECO route left $violations violations, the route stage $violations_before"
}
