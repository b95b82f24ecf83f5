# ----------------------------------------------------------------
# load.tcl    OpenROAD session set-up for every stage
# ----------------------------------------------------------------

source $::env(FLOW_CFG)
source [file dirname [info script]]/platform.tcl

set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# One corner a session, so that no view mixes two of them. Repair
# stages load SS and FF together (FLOW_CORNERS), for setup at SS and
# hold at FF.
set corner  [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]

# ================================================================
# Views
# ================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach block $synth_blackboxes {
    read_lef $build/../$block/$block.lef
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set libs [concat [cell_libs $view_corner] $sram_libs]
    foreach block $synth_blackboxes {
        lappend libs $build/../$block/${block}_$view_corner.lib
    }
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $view_corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# ================================================================
# Design
# ================================================================

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Port lists with ranges, load_data[0:127] counting from bit 0 up
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# The first stage starts from the netlist, every later one from the
# database that the stage before it wrote.
proc load_design {stage_input} {
    global design
    if {[string match *.v $stage_input]} {
        read_verilog $stage_input
        link_design $design
    } else {
        read_db $stage_input
    }
}

# Promote the timer's "not found" warnings to errors, so that an SDC
# name that matches nothing stops the stage.
proc read_constraints {sdc} {
    tee -variable messages "source $sdc"
    set misses [regexp -all -line -inline {^.*STA-\d+\].*not found.*$} $messages]
    if {[llength $misses] > 0} {
        error "[llength $misses] SDC object(s) match nothing in $sdc"
    }
}

proc fail_on_unconnected_supply {} {
    set block [ord::get_db_block]
    set missing 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                incr missing
            }
        }
    }
    if {$missing > 0} {
        error "$missing supply pin(s) unconnected"
    }
}

# Places along every row where the nearest tap on either of its wells
# is farther than the reach. A row shares one well with the row below
# and one with the row above, and only taps within the row's own
# x span count, so that a row cut by a macro is judged on its own.
proc untapped_points {reach step} {
    set block [ord::get_db_block]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set height [expr {$y1 - $y0}]
        foreach well [list [expr {$y0 - $height}] $y1] {
            set nearby {}
            foreach y [list $y0 $well] {
                if {[dict exists $taps $y]} {
                    foreach x [dict get $taps $y] {
                        if {$x >= [$box xMin] && $x <= [$box xMax]} {
                            lappend nearby $x
                        }
                    }
                }
            }
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
                set nearest inf
                foreach tap $nearby {
                    set nearest [expr {min($nearest, abs($x - $tap))}]
                }
                if {$nearest > $reach} {
                    lappend points [list $row $x]
                }
            }
        }
    }
    return $points
}

# Taps wherever a row site lies beyond the reach, then a check that none
# is left.
proc insert_missing_taps {reach} {
    global tap_cell site_width
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $tap_cell]
    set width  [$master getWidth]
    set site   [ord::microns_to_dbu $site_width]
    set step   [ord::microns_to_dbu 1.0]
    set added  [dict create]
    set count  0
    foreach point [untapped_points $reach $step] {
        lassign $point row x
        set box [$row getBBox]
        set covered 0
        if {[dict exists $added $row]} {
            foreach tap [dict get $added $row] {
                if {abs($tap - $x) <= $reach} {
                    set covered 1
                }
            }
        }
        if {$covered} {
            continue
        }
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set x [expr {min($x, [$box xMax] - $width)}]
        set inst [odb::dbInst_create $block $master "TAP_SCRIPTED_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        dict lappend added $row [expr {$x + $width / 2}]
        incr count
    }
    set left [llength [untapped_points $reach $step]]
    puts "scripted taps: $count, row sites beyond [ord::dbu_to_microns $reach] um of a tap: $left"
    if {$left > 0} {
        error "$left row sites lie beyond [ord::dbu_to_microns $reach] um of a tap"
    }
}
