# ----------------------------------------------------------------
# lead_trim.tcl    Tile clock leads trimmed on the routed wires (top)
# ----------------------------------------------------------------

# Sourced by eco.tcl ahead of the first round's repair, with the route
# stage's extraction read, so that the repair and the reroute that follow
# take in what is changed here.
#
# The clock tree stage builds each tile's branch on estimated wires, for
# the tile's own register latency plus an allowance (cts_top.tcl). On the
# routed wires of run R33 the leads came out 41 to 82 ps longer than the
# tiles' latency at FF and 76 to 128 ps longer at SS, and 41 ps apart
# from tile to tile at FF, against the 30 ps of design review R7. Here
# each tile's lead is measured on the extracted wires, and delay buffers
# go in ahead of its clock pin, one at a time, until its margin, taken as
# the mean over the corners in lead_corners, lies within half a step of
# zero. Delay can only be added here, so the allowance keeps the built
# leads long; a tile whose lead still falls short is reported.

source [file dirname [info script]]/clock_taps.tcl

# Mean over lead_corners of one tile's lead less its own latency, in ps.
# The registers that launch into a tile keep their latency while delay
# goes in ahead of the tile, so theirs is taken once a corner.
proc tile_lead_margin {inst} {
    global tap_corner lead_corners launch_cache trim_launch
    set kept $tap_corner
    set margins {}
    foreach tap_corner $lead_corners {
        set key [$inst getName],$tap_corner
        if {![info exists trim_launch($key)]} {
            array unset launch_cache
            set trim_launch($key) [launch_latency $inst]
        }
        lappend margins [expr {$trim_launch($key) - [pin_latency [$inst getName]/clk] - [macro_tap_lead $inst]}]
    }
    set tap_corner $kept
    array unset launch_cache
    return [expr {[tcl::mathop::+ {*}$margins] / [llength $margins]}]
}

set trim_block  [ord::get_db_block]
set trim_master [[ord::get_db] findMaster $tree_delay_buffer]
if {$trim_master eq "NULL"} {
    error "lead trim: no cell $tree_delay_buffer"
}
set trim_half_step [expr {$tree_delay_step / 2.0}]

set trim_report [open $reports/eco_lead_trim.txt w]
puts $trim_report [format "%-12s %10s %10s %8s" macro before_ps after_ps buffers]
set trim_tiles 0
foreach trim_inst [$trim_block getInsts] {
    if {![[$trim_inst getMaster] isBlock]} {
        continue
    }
    incr trim_tiles
    set trim_name   [$trim_inst getName]
    set trim_clock  [$trim_inst findITerm clk]
    set trim_before [tile_lead_margin $trim_inst]
    set trim_margin $trim_before
    set trim_count  0
    while {$trim_margin > $trim_half_step && $trim_count < $max_clock_delay_buffers} {
        lassign [$trim_clock getAvgXY] found trim_x trim_y
        insert_ahead [$trim_clock getNet] [list $trim_clock] $trim_master \
            lead_trim_${trim_name}_$trim_count $trim_x $trim_y
        incr trim_count
        set trim_margin [tile_lead_margin $trim_inst]
    }
    puts $trim_report [format "%-12s %10.1f %10.1f %8d" $trim_name $trim_before $trim_margin $trim_count]
    puts [format "lead trim %s: margin %.1f ps, %d buffers, then %.1f ps" \
        $trim_name $trim_before $trim_count $trim_margin]
    # A last buffer may overshoot by up to a step; a lead that was short
    # before any buffer went in is the clock tree stage's to mend.
    if {$trim_count == 0 && $trim_margin < -$trim_half_step} {
        puts [format "lead trim %s: the lead falls %.1f ps short, which no buffer here can mend" \
            $trim_name [expr {-$trim_margin}]]
    }
    if {$trim_count >= $max_clock_delay_buffers} {
        error "lead trim $trim_name: still $trim_margin ps long after $trim_count buffers"
    }
}
close $trim_report
if {$trim_tiles == 0} {
    error "lead trim: no hardened block found"
}
