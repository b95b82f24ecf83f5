# ----------------------------------------------------------------
# reroute.tcl    Extraction and incremental reroute on the routed database
# ----------------------------------------------------------------
#
# Procedures of the ECO stage (eco.tcl) and the closing ECO (close.tcl),
# which both change a routed database in rounds: note each cell's
# placement and connections, change the netlist, legalise the changed
# cells, take the wires of the changed nets out, route them again and
# extract. The sourcing stage defines two procedures of its own:
#   placement {inst}   what counts as a change of a cell (eco.tcl counts
#                      a new master, close.tcl a new footprint, so that
#                      a threshold-voltage swap keeps the cell's wires)
#   read_timing {spef} how the stage reads the SPEF and the SDC

# ================================================================
# Extracted parasitics
# ================================================================

# The kit has one RC set, so one extraction serves both corners.
define_process_corner -ext_model_index 0 X

# Extraction rewrites every wire of the block, merging its paths and
# dropping the router's patches, and the detailed router then finds pins
# that the old wires no longer reach. The wires are therefore copied
# aside and put back once the parasitics are written.
proc read_extraction {spef} {
    global platform_dir
    set block [ord::get_db_block]
    set kept {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            lappend kept $net $copy
        }
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {net copy} $kept {
        $net destroyParasitics
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
    read_timing $spef
}

# ================================================================
# One round's reroute
# ================================================================

# Each cell's placement (the stage's own placement procedure) and each
# pin's net before the round's changes: a list of two dictionaries
proc note_cells {} {
    set block [ord::get_db_block]
    set placed [dict create]
    set connected [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [placement $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set connected [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
            }
        }
    }
    return [list $placed $connected]
}

# Cells that the round left alone are locked, so that legalisation moves
# only new and changed cells and keeps the routed ones where they are.
proc legalize_changed {placed reach} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
            && [dict get $placed $name] eq [placement $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $reach
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets of new, moved and changed cells, and nets that gained or lost a
# pin, lose their wires (repair already removes the wires of some of
# them). Every other net keeps its wires and its guides, and the
# detailed router keeps such a route unless it must rip it up. Returns
# the number of changed nets and the number of wires removed here.
proc drop_changed_wires {placed connected} {
    set block [ord::get_db_block]
    set reroute [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![dict exists $placed $name] || [dict get $placed $name] ne [placement $inst]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set key $name/[[$iterm getMTerm] getName]
            set before [expr {[dict exists $connected $key] ? [dict get $connected $key] : ""}]
            set now [expr {$net eq "NULL" ? "" : [$net getName]}]
            foreach net_name [list $now $before] {
                if {$net_name ne "" && ($moved || $before ne $now) && [$block findNet $net_name] ne "NULL"} {
                    dict set reroute $net_name 1
                }
            }
        }
    }
    set dropped 0
    dict for {net_name flag} $reroute {
        set net [$block findNet $net_name]
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    return [list [dict size $reroute] $dropped]
}

# Ends the incremental global route and counts the signal nets left
# without wires, each of which must have guides. The incremental reroute
# stopped the top's global-route stage with GRT-0228, an edge usage
# underflow inside the router (run R19). Should it stop here, every
# net's guides are routed again from the start, and the detailed router
# is again left the wires that the round did not touch.
proc end_incremental_route {} {
    set block [ord::get_db_block]
    if {[catch {global_route -end_incremental} message]} {
        puts "incremental global route stopped: $message"
        puts "global route of every net again"
        global_route -congestion_iterations 30 -allow_congestion
    }
    global_connect
    fail_on_unconnected_supply

    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            if {[llength [$net getGuides]] == 0} {
                error "net [$net getName] has neither wires nor guides"
            }
            incr unrouted
        }
    }
    return $unrouted
}

# The router markers in the database: the route stage's own stay there,
# and an ECO round may leave no more than those.
proc router_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory DRC]
    return [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}
