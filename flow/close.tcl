# ----------------------------------------------------------------
# close.tcl    Closing ECO on the routed database
# ----------------------------------------------------------------
#
# The ECO stage repairs hold after setup with setup violations allowed,
# on wires that the resizer times as wire-load models where it adds a
# buffer (EST-0027), and its later rounds repair slew, capacitance and
# hold alone. On the top of run R52 that left, after its last
# extraction, 74 setup misses at SS (to -91.8 ps: west inputs that carry
# up to eight hold buffers, and merge paths to -69.7 ps) and four
# drivers over the slew limit that its net splitting does not take,
# since it splits only at load pins. This stage reads the ECO's own
# extraction and, in rounds of changes, legal placement, incremental
# route and extraction:
#   0. at the top, balances the register tree in the first round where
#      close_register_trim is set (register_tree.tcl), and trims each
#      tile's clock lead against the top's registers at FF and SS
#      (tile_leads.tcl), the last round by threshold-voltage swaps
#      alone, whose change the timer sees exactly;
#   1. sizes cells for setup at SS (sizing and threshold-voltage swaps
#      only: no buffer is added or removed, so every net keeps its
#      extracted wires);
#   2. takes hold buffers out of each setup miss that is left, as many
#      as the hold slack at FF of every path through them allows after
#      the hold margin, and no more than the miss needs;
#   3. steps up the drive of each driver over its slew limit;
#   4. repairs hold at FF where a miss is left, without breaking setup;
#   5. where close_input_hold_allowance is set (the top), repairs hold at
#      FF on the paths from close_input_hold_ports once more, against a
#      minimum input delay that many ps below the budget's, where setup
#      at SS keeps the setup margin.
#
# The procedures that copy wires around an extraction and reroute the
# changed nets are the ECO stage's (reroute.tcl), which the ECO and
# closing stages of both levels stamp.

source [file dirname [info script]]/load.tcl
load_design $build/6_eco.odb

set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set ::clock_tree_built 1
set input_allowance [expr {[info exists close_input_hold_allowance] ? $close_input_hold_allowance : 0}]

# ================================================================
# Extracted parasitics
# ================================================================

# read_extraction and the round's reroute procedures, shared with the
# ECO stage (reroute.tcl)
source [file dirname [info script]]/reroute.tcl

# The SDC takes the mean clock arrival for the port budgets when it is
# read, so it is read on the extracted wires, and the SPEF again after
# it, since a load that the SDC sets is timed wrongly until then. The
# reference that the SDC's budgets take is noted for the input hold
# allowance: nothing after the budgets in the SDC changes a clock
# latency, so the mean arrival taken again at once names the same
# register.
proc read_timing {spef} {
    global corners sdc_file clock_port input_allowance
    foreach view_corner $corners {
        read_spef -corner $view_corner $spef
    }
    read_constraints $sdc_file
    if {$input_allowance > 0} {
        set ::input_reference [at_mean_arrival $clock_port]
    }
    foreach view_corner $corners {
        read_spef -corner $view_corner $spef
    }
}

# The ECO stage's last extraction is of these very wires.
read_timing $build/6_eco.spef

source [file dirname [info script]]/summary.tcl
write_summary $reports/close_start_timing.txt close_start

source [file dirname [info script]]/tile_leads.tcl
set lead_trim [expr {[llength [lead_tiles]] > 0}]
set register_trim [expr {[info exists close_register_trim] && $close_register_trim}]
if {$register_trim} {
    source [file dirname [info script]]/register_tree.tcl
}

# ================================================================
# Path reading
# ================================================================

# A command's report as text, evaluated in the caller's scope. An error
# stops the stage (with_output_to_variable would return it as text).
proc report_of {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error "$command: $message"
    }
    return $text
}

# Units are the libraries' (ps).
proc path_text {args} {
    return [report_of [list report_checks {*}$args -fields {} -digits 3]]
}

proc path_slack {text} {
    if {![regexp {(-?[\d.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} {
        error "no slack in the path report:\n$text"
    }
    return $slack
}

# Setup endpoints at SS with a slack below the threshold (ps): pin
# names and slacks, worst first
proc setup_misses {threshold} {
    set text [report_of {report_checks -path_delay max -corner SS -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $threshold -format end}]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
            if {$slack < $threshold} {
                lappend misses $pin $slack
            }
        }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {[llength $misses] == 0 && $worst < $threshold} {
        error "worst setup slack $worst ps, but no endpoint read below $threshold ps:\n$text"
    }
    return $misses
}

# Hold buffers on a path report in path order, each with its delay
proc hold_buffers_on {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(hold\d+)/Y\s} $line -> delay inst]} {
            lappend found $inst $delay
        }
    }
    return $found
}

# Hold is judged with scan_en free, as the earlier stages repaired it,
# so that the shift paths count too; setup in the functional mode, with
# scan_en held low as the SDC holds it.
proc scan_en_free {free} {
    if {$free} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ================================================================
# 1. Hold buffers out of setup misses
# ================================================================

# Each hold buffer on a miss's worst path at SS is timed at FF by the
# worst min path through its output. The buffers taken out of a path
# cost their FF delay on every path through any buffer of that path, so
# a path's budget is the least of its buffers' slacks, less what earlier
# picks have cost them, less the hold margin. Buffers go in path order
# while the budget holds, until their SS delay covers the miss and the
# setup margin. Every pick is made on the timing as read, and all are
# taken out together. A buffer taken out merges its two nets, which are
# routed and extracted again in the round.
proc trim_hold_buffers {} {
    global setup_margin hold_margin
    scan_en_free 0
    set misses {}
    set chains [dict create]
    foreach {pin ignored} [setup_misses $setup_margin] {
        set text [path_text -path_delay max -corner SS -to [get_pins $pin]]
        set chain [hold_buffers_on $text]
        if {[llength $chain] > 0} {
            lappend misses $pin [path_slack $text]
            dict set chains $pin $chain
        }
    }

    scan_en_free 1
    set through [dict create]
    set fast [dict create]
    dict for {pin chain} $chains {
        foreach {inst ss_delay} $chain {
            if {[dict exists $through $inst]} {
                continue
            }
            set text [path_text -path_delay min -corner FF -through [get_pins $inst/Y]]
            dict set through $inst [path_slack $text]
            foreach {name delay} [hold_buffers_on $text] {
                if {$name eq $inst} {
                    dict set fast $inst $delay
                }
            }
            if {![dict exists $fast $inst]} {
                error "$inst: not on the worst min path through its own output"
            }
        }
    }
    scan_en_free 0

    set picked [dict create]
    set spent [dict create]
    foreach {pin slack} $misses {
        set chain [dict get $chains $pin]
        set need [expr {$setup_margin - $slack}]
        set budget 1e9
        set gain 0.0
        foreach {inst ss_delay} $chain {
            set used [expr {[dict exists $spent $inst] ? [dict get $spent $inst] : 0.0}]
            set budget [expr {min($budget, [dict get $through $inst] - $used)}]
            if {[dict exists $picked $inst]} {
                set gain [expr {$gain + $ss_delay}]
            }
        }
        set budget [expr {$budget - $hold_margin}]
        set picks {}
        set cost 0.0
        foreach {inst ss_delay} $chain {
            if {$gain >= $need} {
                break
            }
            if {[dict exists $picked $inst]} {
                continue
            }
            set ff_delay [dict get $fast $inst]
            if {$cost + $ff_delay <= $budget} {
                lappend picks $inst
                dict set picked $inst 1
                set cost [expr {$cost + $ff_delay}]
                set gain [expr {$gain + $ss_delay}]
            }
        }
        foreach {inst ss_delay} $chain {
            set used [expr {[dict exists $spent $inst] ? [dict get $spent $inst] : 0.0}]
            dict set spent $inst [expr {$used + $cost}]
        }
        puts [format "hold trim %s: setup %.1f ps, %d hold buffers, hold budget %.1f ps at FF; out: %s (then %.1f ps more at SS, %.1f ps less at FF)" \
            $pin $slack [expr {[llength $chain] / 2}] $budget [expr {[llength $picks] ? $picks : "none"}] $gain $cost]
    }
    set taken [dict keys $picked]
    if {[llength $taken] > 0} {
        remove_buffers {*}$taken
    }
    puts "hold buffers taken out: [llength $taken]"
    return [llength $taken]
}

# ================================================================
# 3. Drivers over their slew limit
# ================================================================

# The drive strength of a master name such as INVx3 or BUFx12f (the f
# variant counts as its number), or "" for a name without one
proc drive_of {master_name} {
    if {[regexp {^([A-Za-z0-9]+?)x(p?)(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> family point number variant vt]} {
        set drive [expr {$point eq "p" ? "0.$number" : $number}]
        return [list $family$variant $vt $drive]
    }
    return ""
}

proc slew_violators {} {
    set text [report_of {report_check_types -max_slew -violators}]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
                dict set pins $pin $slew
            }
        }
    }
    if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        error "[sta::max_slew_violation_count] slew violations, but none read:\n$text"
    }
    return $pins
}

# The instance pins of a net, named as the timer reports them (the
# database escapes the brackets in an instance name, the timer does not)
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
    return $pins
}

# The database instance of a name as the timer reports it
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# Each net with a pin over its slew limit, the driver's output or a
# load, has its driver take the next stronger master of its family and
# threshold voltage, and past the strongest the same or a stronger
# drive at a lower threshold voltage, until no pin of the net is over
# the limit, and then one step more where there is one, as a margin for
# the wires that the round's reroute changes. A net driven from a port, or by a master
# without a drive strength in its name, is left alone and reported.
proc step_up_drivers {} {
    global dont_use_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set drivers [dict create]
    dict for {pin_name slew} [slew_violators] {
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
            puts "slew miss on port $pin_name ([format %.1f $slew] ps), left alone"
            continue
        }
        set net [[[find_inst $inst_name] findITerm $mterm_name] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "slew miss on $pin_name ([format %.1f $slew] ps), a net driven from a port, left alone"
            continue
        }
        dict lappend drivers [string map {\\ ""} [[$driver getInst] getName]] "$pin_name [format %.1f $slew] ps"
    }
    set stepped 0
    dict for {inst_name misses} $drivers {
        set inst [find_inst $inst_name]
        set own [drive_of [[$inst getMaster] getName]]
        if {$own eq ""} {
            puts "slew miss on the net of $inst_name ([[$inst getMaster] getName], without a drive strength), left alone: [join $misses {, }]"
            continue
        }
        lassign $own family vt drive
        set speed {R 0 L 1 SL 2}
        set stronger {}
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                set other [drive_of $name]
                if {$other eq "" || [lindex $other 0] ne $family || [lsearch -exact $dont_use_cells $name] >= 0} {
                    continue
                }
                lassign $other ignored other_vt other_drive
                set faster [expr {[dict get $speed $other_vt] - [dict get $speed $vt]}]
                if {($faster == 0 && $other_drive > $drive) || ($faster > 0 && $other_drive >= $drive)} {
                    lappend stronger [list $faster $other_drive $name]
                }
            }
        }
        set stronger [lsort -real -index 1 $stronger]
        set stronger [lsort -integer -index 0 $stronger]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pins [concat $pins [net_pins [$iterm getNet]]]
            }
        }
        set steps [[$inst getMaster] getName]
        set within 0
        foreach step $stronger {
            replace_cell [get_cells $inst_name] [lindex $step 2]
            set violators [slew_violators]
            set worst 0.0
            foreach pin $pins {
                if {[dict exists $violators $pin]} {
                    set worst [expr {max($worst, [dict get $violators $pin])}]
                }
            }
            if {$worst > 0} {
                append steps " [lindex $step 2] ([format %.1f $worst] ps)"
            } else {
                append steps " [lindex $step 2] (within)"
                incr within
                if {$within == 2} {
                    break
                }
            }
        }
        puts "slew miss on the net of $inst_name ([join $misses {, }]): $steps"
        incr stepped
    }
    puts "drivers stepped up: $stepped"
    return $stepped
}

# ================================================================
# 5. Input hold allowance
# ================================================================

# The flat timing of both levels takes the port budgets against the mean
# arrival over every register, the tiles' among them, and the tiles'
# registers may be clocked up to 30 ps ahead of the top's at FF
# (specification section 8). An input path's hold at the top alone is
# then that much less in the flat session. The allowance lowers the
# minimum input delay of the listed ports by its ps, with the budget's
# own reference (-add_delay keeps the lesser minimum on the same input
# delay), repairs hold at FF with scan_en free where setup keeps its
# margin, and sets the budget's minimum back. Returns the buffers put in.
proc input_hold_allowance {allowance ports} {
    global hold_margin setup_margin
    set ports [get_ports $ports]
    set before [llength [[ord::get_db_block] getInsts]]
    set_input_delay {*}$::input_reference -min -add_delay [expr {-$allowance}] $ports
    scan_en_free 1
    puts [format "input hold allowance %.0f ps: worst hold %.1f ps" $allowance \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    puts [format "input hold allowance %.0f ps: worst hold %.1f ps after repair" $allowance \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    scan_en_free 0
    set_input_delay {*}$::input_reference -min 0 $ports
    return [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
}

# Hold at FF with scan_en free of the paths from the allowance's ports,
# worst first, with the budget as the SDC sets it and with the allowance
proc report_input_hold {path allowance ports} {
    set ports [get_ports $ports]
    scan_en_free 1
    set file [open $path w]
    puts $file "# Hold at FF (scan_en free) of the paths from: [join [lsort [lmap port $ports {get_full_name $port}]] { }]"
    puts $file [format "# with the budget's minimum input delay, then %.0f ps below it (the closing ECO's input hold allowance)" $allowance]
    foreach delay [list 0 [expr {-$allowance}]] {
        set_input_delay {*}$::input_reference -min -add_delay $delay $ports
        puts $file [format "minimum input delay %+.0f ps:" $delay]
        puts $file [report_of {report_checks -path_delay min -corner FF -from $ports \
            -group_path_count 10 -endpoint_path_count 1 -format end -digits 1}]
    }
    set_input_delay {*}$::input_reference -min 0 $ports
    scan_en_free 0
    close $file
}

# ================================================================
# One round: changes, legal placement, reroute, extraction
# ================================================================

# The kit's R, L and SL LEFs are the same but for the cell names and the
# threshold-voltage implant layers, so a cell swapped to another
# threshold voltage keeps its pins, and its wires stand. A cell's
# placement is therefore its location, orientation and master with the
# threshold-voltage suffix taken off.
proc placement {inst} {
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
    return [list [$inst getLocation] [$inst getOrient] $footprint]
}

proc close_round {round spef trim_mode} {
    global setup_margin hold_margin legalize_reach reports lead_trim register_trim close_register_band
    global input_allowance close_input_hold_ports
    lassign [note_cells] placed connected
    global_route -start_incremental

    # The register tree first, and in round 1 alone, so that the tiles'
    # leads are set against the registers as trimmed. The trim takes
    # delay buffers out, and on run R56 the detailed router stopped with
    # a segmentation fault in its pin access in round 2, after the trim
    # had destroyed cells that round 1's route had routed; ahead of the
    # session's first route the same edits route cleanly.
    set trim_steps 0
    if {$register_trim && $round == 1} {
        incr trim_steps [trim_registers $reports/close_register_trim_$round.txt close$round trim $close_register_band]
    }
    if {$lead_trim} {
        incr trim_steps [trim_tile_leads $reports/close_lead_trim_$round.txt close$round $trim_mode]
    }

    # Sizing first: a hold buffer swapped to SLVT loses about half its
    # delay at SS and a fifth at FF, which keeps more of the hold that
    # the buffers were put in for than taking one out.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    set taken [trim_hold_buffers]
    set stepped [step_up_drivers]

    # Hold where a miss is left, keeping setup
    scan_en_free 1
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    scan_en_free 0
    set allowance_buffers 0
    if {$input_allowance > 0} {
        set allowance_buffers [input_hold_allowance $input_allowance $close_input_hold_ports]
    }

    # Only the resized and new cells move; the nets that they and the
    # repair changed are routed again, every other net keeps its wires.
    legalize_changed $placed $legalize_reach
    lassign [drop_changed_wires $placed $connected] changed dropped
    set unrouted [end_incremental_route]
    puts "close round $round: clock trim steps $trim_steps, hold buffers out $taken, drivers stepped up $stepped, input hold buffers $allowance_buffers, changed nets $changed, wires removed here $dropped, nets to route $unrouted"

    set violations_before [router_markers]
    set violations $violations_before
    if {$unrouted > 0} {
        detailed_route -output_drc $reports/close_drc.rpt -droute_end_iter 64 -verbose 1
        set violations [detailed_route_num_drvs]
        puts "close round $round: router violations: $violations_before before, $violations after"
        check_antennas -report_file $reports/close_antenna.txt
        read_extraction $spef
    }
    return [list $unrouted $violations_before $violations $trim_steps]
}

# ================================================================
# Rounds
# ================================================================

# Setup misses below zero at SS, slew and capacitance misses, and hold
# misses at FF with scan_en free
proc open_misses {} {
    set misses [expr {[llength [setup_misses 0]] / 2 + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    scan_en_free 1
    if {[sta::worst_slack_cmd min] < 0} {
        incr misses [sta::endpoint_violation_count min]
    }
    scan_en_free 0
    return $misses
}

# The scan enable's own paths are left out of repair, as in the ECO stage.
set_false_path -from [get_ports scan_en]

set close_rounds [expr {[info exists close_rounds] ? $close_rounds : 2}]
set spef $build/6_close.spef
file copy -force $build/6_eco.spef $spef
set misses [open_misses]
puts "close: $misses setup, slew, capacitance or hold misses on the ECO's wires"

# Every round but the last may put clock delay buffers in or take them
# out, so a round follows any round that trimmed.
set round 0
set trim_steps [expr {$lead_trim || $register_trim}]
while {($misses > 0 || $trim_steps > 0) && $round < $close_rounds} {
    incr round
    set trim_mode [expr {$round < $close_rounds ? "trim" : "swap"}]
    lassign [close_round $round $spef $trim_mode] unrouted violations_before violations trim_steps
    if {$violations > $violations_before} {
        error "close round $round: the route left $violations violations, the ECO $violations_before"
    }
    if {$unrouted == 0} {
        puts "close round $round changed nothing"
        break
    }
    set misses [open_misses]
    puts "close round $round: $misses setup, slew, capacitance or hold misses on the extracted wires"
}
if {$register_trim} {
    trim_registers $reports/close_register_trim.txt close measure
}
if {$lead_trim} {
    trim_tile_leads $reports/close_tile_leads.txt close measure
}
if {$input_allowance > 0} {
    report_input_hold $reports/close_input_hold.txt $input_allowance $close_input_hold_ports
}
write_summary $reports/close_timing.txt close
write_db $build/6_close.odb
