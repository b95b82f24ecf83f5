# ----------------------------------------------------------------
# register_spread.tcl    Register clock latencies of a routed level
# ----------------------------------------------------------------
#
# A report, not a check: it reads a routed database and its extracted
# parasitics with the level's SDC, at SS and FF in one session, and
# prints for each corner the spread of the level's register clock
# latencies (as the sign-off package's clock arrival procedures give
# them, tiles left out), their mean, and the spread of the registers
# whose names match SPREAD_GROUPS. The sign-off command's clocks check
# stays the judge of the port window.
#
# Environment: FLOW_CFG, FLOW_BUILD (as for a flow stage), SPREAD_DB,
# SPREAD_SPEF, SPREAD_GROUPS (glob patterns, default "u_skid.*
# u_merge.east_*").
#
#   FLOW_CFG=flow/iskar_pme.cfg.tcl FLOW_BUILD=build/iskar_pme FLOW_THREADS=2 \
#   FLOW_CORNERS="SS FF" SPREAD_DB=build/iskar_pme/6_eco.odb \
#   SPREAD_SPEF=build/iskar_pme/6_eco.spef openroad -exit scripts/register_spread.tcl

foreach name {SPREAD_DB SPREAD_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "register_spread: $name names no file"
    }
}
set groups [expr {[info exists ::env(SPREAD_GROUPS)] ? $::env(SPREAD_GROUPS) : {u_skid.* u_merge.east_*}}]

source flow/load.tcl
load_design $::env(SPREAD_DB)
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_file
foreach view_corner $corners {
    read_spef -corner $view_corner $::env(SPREAD_SPEF)
}

set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $found] != 1} {
    error "register_spread: expected one clock, found [dict keys $found]"
}
set pins [lindex [dict values $found] 0]
foreach corner $corners {
    set all {}
    set grouped [dict create]
    dict for {pin by_corner} $pins {
        if {![dict exists $by_corner $corner]} {
            error "register_spread: no latency at $corner for [sta::get_full_name $pin]"
        }
        set ps [expr {[dict get $by_corner $corner] * 1e12}]
        lappend all $ps
        foreach pattern $groups {
            if {[string match $pattern [sta::get_full_name $pin]]} {
                dict lappend grouped $pattern $ps
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s: %d registers, %.1f to %.1f ps, mean %.1f ps (%.1f early, %.1f late)" \
        $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
        [expr {$mean - [tcl::mathfunc::min {*}$all]}] [expr {[tcl::mathfunc::max {*}$all] - $mean}]]
    dict for {pattern values} $grouped {
        puts [format "%s:   %-16s %4d registers, %.1f to %.1f ps from the mean" $corner $pattern [llength $values] \
            [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
}
