# ----------------------------------------------------------------
# tile_leads.tcl    Tile register latency matched to the top's
# ----------------------------------------------------------------

# A tile's registers are clocked at its clock pin's latency plus the
# tile's own mean register latency, from its final report. Each is to
# lie within 30 ps of the mean latency of the top's registers at FF and
# at SS (design review R7). The trim works on the delay buffers ahead of
# a tile's clock pin (lead_trim_*): slower by a threshold-voltage step of
# one of them or by a new one, faster by the reverse, one step at a
# time while the larger of the two corners' errors falls.
#
# A buffer put in or taken out changes nets whose extracted parasitics
# the timer then no longer has, so its effect is known only after the
# next route and extraction. A threshold-voltage swap keeps every pin
# and wire, so it is timed exactly: the last trim of a stage swaps only.

source [file dirname [info script]]/clock_taps.tcl

# Hardened blocks clocked with this level's registers, whose clock lead
# is their own register latency ("block" in macro_clock_lead)
proc lead_tiles {} {
    global macro_clock_lead
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [dict exists $macro_clock_lead $master]
            && [dict get $macro_clock_lead $master] eq "block"} {
            lappend found $inst
        }
    }
    return $found
}

# Mean clock latency of the top's own registers at each of lead_corners,
# in ps (tiles left out, as the SDC's port budgets count them)
proc top_register_latency {} {
    global clock_port lead_corners
    lassign [::clock_arrival::measure $clock_port] name pins means
    set found [dict create]
    foreach lead_corner $lead_corners {
        if {![dict exists $means $lead_corner]} {
            error "tile leads: no register latency at $lead_corner (corners [dict keys $means])"
        }
        dict set found $lead_corner [expr {[dict get $means $lead_corner] * 1e12}]
    }
    return $found
}

# A tile's register latency less the top's at each corner, in ps: below
# zero where the tile's registers are clocked first
proc tile_errors {inst reference} {
    global tap_corner lead_corners
    set kept $tap_corner
    set errors [dict create]
    foreach tap_corner $lead_corners {
        set tile [expr {[pin_latency [$inst getName]/clk] + [macro_tap_lead $inst]}]
        dict set errors $tap_corner [expr {$tile - [dict get $reference $tap_corner]}]
    }
    set tap_corner $kept
    return $errors
}

proc worst_error {errors} {
    set worst 0.0
    dict for {lead_corner error} $errors {
        set worst [expr {max($worst, abs($error))}]
    }
    return $worst
}

proc mean_error {errors} {
    return [expr {[tcl::mathop::+ {*}[dict values $errors]] / [dict size $errors]}]
}

# Delay buffers ahead of a tile's clock pin, nearest the pin first
proc lead_buffers {inst} {
    set found {}
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match lead_trim_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        lappend found $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $found
}

# The buffer's master one threshold-voltage step slower (+1) or faster
# (-1), or "" at the end of the range
proc vt_step {buffer direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch -exact $order $vt] + $direction}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}

proc take_out_buffer {buffer} {
    set block [ord::get_db_block]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# One step on a tile's lead buffers; returns an undo script, or "" where
# no step is left in that direction
proc lead_step {inst direction serial swaps_only} {
    global tree_delay_buffer dont_use_cells
    set buffers [lead_buffers $inst]
    set db [ord::get_db]
    set candidates [expr {$direction > 0 ? $buffers : [lreverse $buffers]}]
    foreach buffer $candidates {
        set master [vt_step $buffer $direction]
        if {$master ne "" && [$db findMaster $master] ne "NULL" && [lsearch -exact $dont_use_cells $master] < 0} {
            set before [[$buffer getMaster] getName]
            $buffer swapMaster [$db findMaster $master]
            return [list [list $buffer swapMaster [$db findMaster $before]] "[$buffer getName] $before to $master"]
        }
    }
    if {$swaps_only} {
        return ""
    }
    if {$direction > 0} {
        set clock [$inst findITerm clk]
        lassign [$clock getAvgXY] found x y
        set name lead_trim_[$inst getName]_$serial
        set buffer [insert_ahead [$clock getNet] [list $clock] [$db findMaster $tree_delay_buffer] $name $x $y]
        return [list [list take_out_buffer $buffer] "$name in"]
    }
    if {[llength $buffers] > 0} {
        set buffer [lindex $buffers 0]
        set master [[$buffer getMaster] getName]
        set name [$buffer getName]
        lassign [[$inst findITerm clk] getAvgXY] found x y
        take_out_buffer $buffer
        return [list [list lead_restore $inst $master $name $x $y] "$name out"]
    }
    return ""
}

proc lead_restore {inst master name x y} {
    set clock [$inst findITerm clk]
    insert_ahead [$clock getNet] [list $clock] [[ord::get_db] findMaster $master] $name $x $y
}

# Trims every tile (mode trim or swap) or only measures it (mode
# measure), and writes a line a tile and corner to the report; returns
# the number of steps kept
proc trim_tile_leads {report_file tag mode} {
    global max_clock_delay_buffers
    if {$mode ni {trim swap measure}} {
        error "tile leads: unknown mode $mode"
    }
    set reference [top_register_latency]
    set report [open $report_file w]
    puts $report [format "%-12s %-8s %10s %10s %10s %10s %6s" tile corner before_ps after_ps top_ps buffers steps]
    set kept_steps 0
    set tiles 0
    foreach inst [lead_tiles] {
        incr tiles
        set before [tile_errors $inst $reference]
        set errors $before
        set steps {}
        set serial 0
        while {$mode ne "measure" && [llength $steps] < $max_clock_delay_buffers} {
            set direction [expr {[mean_error $errors] < 0 ? 1 : -1}]
            incr serial
            set step [lead_step $inst $direction ${tag}_$serial [expr {$mode eq "swap"}]]
            if {$step eq ""} {
                break
            }
            lassign $step undo what
            set trial [tile_errors $inst $reference]
            if {[worst_error $trial] < [worst_error $errors] - 0.5} {
                set errors $trial
                lappend steps $what
            } else {
                {*}$undo
                break
            }
        }
        incr kept_steps [llength $steps]
        set count [llength [lead_buffers $inst]]
        dict for {lead_corner error} $errors {
            puts $report [format "%-12s %-8s %10.1f %10.1f %10.1f %10d %6d" [$inst getName] $lead_corner \
                [dict get $before $lead_corner] $error [dict get $reference $lead_corner] $count [llength $steps]]
        }
        puts [format "tile leads %s: %s; %s" [$inst getName] \
            [join [lmap {c e} $errors {format "%s %+.1f ps" $c $e}] ", "] \
            [expr {[llength $steps] ? [join $steps ", "] : "no step"}]]
    }
    close $report
    if {$tiles == 0} {
        error "tile leads: no hardened block found"
    }
    return $kept_steps
}
