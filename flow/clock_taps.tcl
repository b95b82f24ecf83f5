# ----------------------------------------------------------------
# clock_taps.tcl    Macro clock latency and lead
# ----------------------------------------------------------------

# Latencies come from the sign-off package's clock arrival procedures,
# which the SDC sources, at the corner named by tap_corner in ps.

proc pin_latency {pin_name} {
    global tap_corner
    set pin [get_pins $pin_name]
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $found {
        if {[dict exists $corners $tap_corner]} {
            return [expr {[dict get $corners $tap_corner] * 1e12}]
        }
        # A session of one corner knows it by the timer's own name.
        if {[dict size $corners] == 1} {
            return [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }
    error "no clock arrival at $pin_name at $tap_corner"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean latency of the registers that launch into a macro's inputs
proc launch_latency {inst} {
    global launch_cache
    set name [$inst getName]
    if {[info exists launch_cache($name)]} {
        return $launch_cache($name)
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
            lappend inputs [iterm_name $iterm]
        }
    }
    set latencies {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat -trace_arcs timing] {
        if {[get_property $start is_register_clock]} {
            lappend latencies [pin_latency [get_full_name $start]]
        }
    }
    if {[llength $latencies] == 0} {
        error "no register launches into [$inst getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set launch_cache($name) $mean
    return $mean
}

# A lead of "block" is the hardened block's own mean register latency,
# from its final report at the tap corner, so that its registers are
# clocked with those of this level.
proc macro_tap_lead {inst} {
    global macro_clock_lead tap_corner build
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_lead $master]} {
        error "no clock lead set for macro $master"
    }
    set lead [dict get $macro_clock_lead $master]
    if {$lead eq "block"} {
        set file [open $build/../$master/reports/final_register_latency_$tap_corner.txt]
        set lead [string trim [read $file]]
        close $file
    }
    return $lead
}


# A buffer between a net and some of its loads, placed at (x, y)
proc insert_ahead {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Lead reached by each macro, and the least lead over what is required
proc lead_margin {macros} {
    set margin inf
    foreach inst $macros {
        set reached [expr {[launch_latency $inst] - [pin_latency [$inst getName]/clk]}]
        set margin [expr {min($margin, $reached - [macro_tap_lead $inst])}]
    }
    return $margin
}
