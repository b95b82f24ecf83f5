# ----------------------------------------------------------------
# register_tree.tcl    Top register clock balanced on the routed wires
# ----------------------------------------------------------------

# The clock tree stage balances the register tree on estimated wires to
# within tree_window. On routed wires the top's registers spread further
# (up to 92.6 ps from their mean at SS on run R33, and on run R55 the
# east port registers 79.9 ps ahead of the mean at SS after the ECO
# stage's reroutes), against the 44.4 ps (5% of the period) that the
# specification allows the port registers and the one latency that
# design review R7 asks of the top's registers.
#
# trim_registers reads the registers' latencies at the corners of
# lead_corners on the parasitics that the session holds, and takes each
# register's offset as its latency less the mean of all the top's
# registers at that corner, averaged over the corners. The tree is then
# walked from the clock port down. At each tree cell whose registers'
# mean offset lies more than the band from zero (half a step unless a
# wider band is given):
#   - early: delay buffers of tree_delay_buffer go in ahead of the
#     cell's clock input, one at a time, until it lies within half a
#     step;
#   - late: while the cell is itself a delay buffer of the tree with a
#     single load, it is taken out and its load joined to its input net.
# The walk then goes on into the cell's own loads. A cell whose subtree
# holds a tile's clock pin is not edited (tile_leads.tcl sets the
# tiles), only walked through. Offsets are read again after every edit,
# on the extraction for the old nets and with no wire on the new
# connections, so that the reroute that follows settles the last few
# ps; the ECO stage trims once (register_trim.tcl), and the closing ECO
# trims again on each extraction but the last and measures the result.

source [file dirname [info script]]/clock_taps.tcl

# {pin name {ps at each corner of lead_corners}} for every register
# clock pin, as the sign-off package's clock arrival procedures define
# them (tiles left out)
proc rt_read {} {
    global lead_corners
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    if {[dict size $found] != 1} {
        error "register trim: expected one clock, found [dict keys $found]"
    }
    set result [dict create]
    dict for {pin corners} [lindex [dict values $found] 0] {
        set values {}
        foreach corner $lead_corners {
            if {![dict exists $corners $corner]} {
                error "register trim: no latency at $corner for [sta::get_full_name $pin]"
            }
            lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
        dict set result [sta::get_full_name $pin] $values
    }
    return $result
}

# Mean over the registers, one value a corner
proc rt_corner_means {latencies} {
    global lead_corners
    set sums [lrepeat [llength $lead_corners] 0.0]
    dict for {pin values} $latencies {
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    return [lmap sum $sums {expr {$sum / [dict size $latencies]}}]
}

# Offset of each register against fixed corner targets, mean over corners
proc rt_offsets {latencies targets} {
    set result [dict create]
    dict for {pin values} $latencies {
        set offsets [lmap value $values target $targets {expr {$value - $target}}]
        dict set result $pin [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    }
    return $result
}

# Offsets are read again only after an edit.
proc rt_offset_of {pins} {
    global rt_dirty rt_offsets rt_targets
    if {$rt_dirty} {
        set rt_offsets [rt_offsets [rt_read] $rt_targets]
        set rt_dirty 0
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get $rt_offsets $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The tree as read from the database: for each tree cell, its clock
# input and the loads of its output net, as child cells, register pins
# and tile pins.
proc rt_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Buffers, inverters and clock gates carry the tree; any other cell on
# a clock net is no part of it.
# The database escapes the brackets in a name, and the timer does not.
proc rt_pin_name {iterm} {
    return [string map {\\ {}} [iterm_name $iterm]]
}

proc rt_tree_cell {inst} {
    return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc rt_walk_net {net} {
    global rt_registers rt_children rt_sinks rt_macro
    set children {}
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [rt_pin_name $iterm]
        if {[dict exists $rt_registers $name]} {
            lappend sinks $name
        } elseif {[[$inst getMaster] isBlock]} {
            set macro 1
        } elseif {[rt_tree_cell $inst]} {
            set out [rt_output_net $inst]
            if {$out eq "NULL"} {
                continue
            }
            lappend children [list $inst $iterm]
            lassign [rt_walk_net $out] child_sinks child_macro
            set rt_sinks($inst) $child_sinks
            set rt_macro($inst) $child_macro
            set rt_children($inst) [rt_child_list $out]
            set sinks [concat $sinks $child_sinks]
            set macro [expr {$macro || $child_macro}]
        }
    }
    return [list $sinks $macro]
}

proc rt_child_list {net} {
    global rt_registers
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $rt_registers [rt_pin_name $iterm]] || ![rt_tree_cell $inst]} {
            continue
        }
        if {[rt_output_net $inst] ne "NULL"} {
            lappend children [list $inst $iterm]
        }
    }
    return $children
}

# A delay buffer of the tree that drives one tree cell alone
proc rt_removable {inst} {
    global rt_master rt_registers
    if {[$inst getMaster] ne $rt_master} {
        return NULL
    }
    set out [rt_output_net $inst]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [dict exists $rt_registers [rt_pin_name [lindex $loads 0]]]} {
        return NULL
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
        return NULL
    }
    return $load
}

proc rt_visit {inst input} {
    global rt_sinks rt_macro rt_children rt_half rt_band rt_master rt_dirty \
        rt_inserted rt_removed rt_edited rt_tag max_clock_delay_buffers
    if {$rt_macro($inst)} {
        foreach child $rt_children($inst) {
            rt_visit {*}$child
        }
        return
    }
    set pins $rt_sinks($inst)
    if {[llength $pins] == 0} {
        return
    }
    set before [rt_offset_of $pins]
    set offset $before
    set count 0
    if {$offset < -$rt_band} {
        set name [$inst getName]
        regsub -all {[^A-Za-z0-9_]} $name _ tag
        while {$offset < -$rt_half && $count < $max_clock_delay_buffers} {
            lassign [$inst getLocation] x y
            insert_ahead [$input getNet] [list $input] $rt_master \
                register_trim_${rt_tag}_${tag}_$count $x $y
            incr count
            incr rt_inserted
            set rt_dirty 1
            set offset [rt_offset_of $pins]
        }
        puts [format "register trim %s: %d registers %.1f ps early, %d buffers, then %.1f ps" \
            $name [llength $pins] [expr {-$before}] $count $offset]
        incr rt_edited
    } elseif {$offset > $rt_band} {
        set name [$inst getName]
        while {$offset > $rt_half} {
            set load [rt_removable $inst]
            if {$load eq "NULL"} {
                break
            }
            set child [$load getInst]
            set in_net [$input getNet]
            set out_net [rt_output_net $inst]
            $load disconnect
            $input disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            $load connect $in_net
            set inst $child
            set input $load
            incr count
            incr rt_removed
            set rt_dirty 1
            set offset [rt_offset_of $pins]
        }
        if {$count > 0} {
            puts [format "register trim %s: %d registers %.1f ps late, %d delay buffers out, then %.1f ps" \
                $name [llength $pins] $before $count $offset]
            incr rt_edited
        }
    }
    foreach child $rt_children($inst) {
        rt_visit {*}$child
    }
}

# Spread of the registers at each corner, for the report
proc rt_spread {latencies} {
    global lead_corners
    set lines {}
    set index 0
    foreach corner $lead_corners {
        set values [lmap {pin list} $latencies {lindex $list $index}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-4s %9.1f %9.1f %9.1f %9.1f" $corner $low $mean $high \
            [expr {max($high - $mean, $mean - $low)}]]
        incr index
    }
    return $lines
}

# Trims the register tree (mode trim) or only measures it (mode
# measure), writes the spread before and after to the report, and
# returns the number of delay buffers put in or taken out. tag names
# the new buffers (register_trim_TAG_CELL_N), so that each call's are
# distinct. A tree cell is edited only where its registers lie more
# than band ps from the mean, and then to within half a step.
proc trim_registers {report_file tag mode {band 0}} {
    global rt_block rt_master rt_half rt_band rt_dirty rt_targets rt_registers rt_tag \
        rt_inserted rt_removed rt_edited rt_sinks rt_macro rt_children \
        tree_delay_buffer tree_delay_step clock_port
    if {$mode ni {trim measure}} {
        error "register trim: unknown mode $mode"
    }
    set rt_block  [ord::get_db_block]
    set rt_master [[ord::get_db] findMaster $tree_delay_buffer]
    if {$rt_master eq "NULL"} {
        error "register trim: no cell $tree_delay_buffer"
    }
    set rt_half [expr {$tree_delay_step / 2.0}]
    set rt_band [expr {max($rt_half, $band)}]
    set rt_tag $tag
    set rt_inserted 0
    set rt_removed  0
    set rt_edited   0
    set rt_dirty    1
    array unset rt_sinks
    array unset rt_macro
    array unset rt_children

    set start [rt_read]
    set rt_targets [rt_corner_means $start]
    set rt_registers $start

    if {$mode eq "trim"} {
        # The delay chains make the tree a few hundred cells deep.
        interp recursionlimit {} 10000
        set clock_net [[$rt_block findBTerm $clock_port] getNet]
        if {$clock_net eq "NULL"} {
            error "register trim: no net on $clock_port"
        }
        lassign [rt_walk_net $clock_net] all any_macro
        if {[llength $all] != [dict size $rt_registers]} {
            error "register trim: the walk from $clock_port reached [llength $all] of [dict size $rt_registers] registers"
        }
        foreach child [rt_child_list $clock_net] {
            rt_visit {*}$child
        }
    }

    set report [open $report_file w]
    puts $report [format "%-4s %9s %9s %9s %9s" corner early_ps mean_ps late_ps off_mean_ps]
    puts $report [expr {$mode eq "trim" ? "before" : "measured"}]
    puts $report [join [rt_spread $start] \n]
    if {$mode eq "trim"} {
        puts $report "after, new connections without wire"
        puts $report [join [rt_spread [rt_read]] \n]
        puts $report [format "cells edited %d, delay buffers in %d, out %d" $rt_edited $rt_inserted $rt_removed]
    }
    close $report
    puts [exec cat $report_file]
    return [expr {$rt_inserted + $rt_removed}]
}
