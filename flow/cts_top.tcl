# ----------------------------------------------------------------
# cts_top.tcl    Top clock tree by location, tile taps, repair
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/4_repair.odb

set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

read_constraints $sdc_file

source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/clock_tree.tcl

# The tiles' branch is balanced here on estimated wires. Routed, it came
# slower than the estimate, and the tiles' clock pins led the top's
# registers by 25 to 87 ps less than the tiles' own latency at FF (run
# R29, design review R17). The lead that the branch is built for
# therefore carries the settings' allowance for the routed wires.
rename macro_tap_lead macro_tap_lead_unrouted
proc macro_tap_lead {inst} {
    global macro_clock_route_allowance
    return [expr {[macro_tap_lead_unrouted $inst] + $macro_clock_route_allowance}]
}

set tree_prefix        clock_tree
set tree_leaf_master   [[ord::get_db] findMaster $tree_leaf_buffer]
set tree_branch_master [[ord::get_db] findMaster $tree_branch_buffer]
set tree_delay_master  [[ord::get_db] findMaster $tree_delay_buffer]
set tree_blocked       [blocked_boxes [dbu $tree_keepout]]
set tree_nodes         [dict create]
set tree_count         0

# ================================================================
# Tile clock pins apart
# ================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend macros $inst
    }
}
puts "tile clock pins taken off the tree: [llength $macros]"

# ================================================================
# Clock root
# ================================================================

# The port lies between the backs of two tiles, where there are no
# rows, so the root buffer stands in the spine straight above it.
set root [[$block findBTerm $clock_port] getNet]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set spine_y [expr {($north_edge + $south_edge) / 2}]
set port_x [[[$block findBTerm $clock_port] getBBox] xMin]
set root_master [[ord::get_db] findMaster $cts_root_buffer]
set root_buffer [insert_ahead $root [input_loads $root] $root_master clock_root $port_x $spine_y]
set root [[$root_buffer findITerm Y] getNet]

# ================================================================
# Register trees
# ================================================================

# A tree under each clock gate first, then one over the ungated
# registers and the gates themselves. Each gate moves to the top of
# its own tree, so that the long wires are those of the tree above it,
# which gets repeaters.
set gate_nodes {}
set registers {}
foreach iterm [input_loads $root] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        set top [build_net_tree $gated [input_loads $gated]]
        set x [node $top x]
        set y [node $top y]
        $inst setLocation $x $y
        lappend gate_nodes [new_node $inst $iterm $x $y [list $top]]
    } else {
        lappend registers $iterm
    }
}
set tree_top [build_net_tree $root $registers $gate_nodes]
puts "clock gates: [llength $gate_nodes], ungated registers: [llength $registers]"
puts "tree buffers: [array get tree_names]"

set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement

# ================================================================
# Balance
# ================================================================

set steps {}
for {set round 0} {$round < $tree_balance_rounds} {incr round} {
    array unset latency
    foreach leaf [node_leaves $tree_top] {
        set latency($leaf) [leaf_latency $leaf]
    }
    set values [lmap {leaf value} [array get latency] {set value}]
    set target [tcl::mathfunc::max {*}$values]
    set early [tcl::mathfunc::min {*}$values]
    puts [format "balance round %d: leaves %d, latency %.1f to %.1f ps" $round [llength $values] $early $target]
    if {$round == 0} {
        foreach gate $gate_nodes {
            set values [lmap leaf [node_leaves $gate] {set latency($leaf)}]
            puts [format "  %-40s gate %.1f ps, leaves %.1f to %.1f ps" [[node $gate inst] getName] \
                [pin_latency [iterm_name [node $gate input]]] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    if {$target - $early <= $tree_window} {
        break
    }
    set added [pad_node $tree_top latency $target $tree_delay_step]
    lappend steps $added
    if {$added == 0} {
        break
    }
    detailed_placement -max_displacement $legalize_reach
    estimate_parasitics -placement
}
puts "delay buffers by round: $steps"

# ================================================================
# Tile branch
# ================================================================

# One buffer a tile row in the spine and one beside each tile's clock
# pin in its channel. Delay buffers then go ahead of the tile branch,
# or ahead of the register tree where a tile falls short, until each
# tile's registers are clocked with the top's.
set branch_master [[ord::get_db] findMaster $cts_root_buffer]
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set branch [insert_ahead $root {} $branch_master macro_clock_root $port_x $spine_y]
set branch_net [[$branch findITerm Y] getNet]

set rows [dict create]
set leaf_index 0
foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [free_point {*}[pin_place $pin]] x y
    set leaf [insert_ahead $branch_net {} $leaf_master macro_clock_leaf_$leaf_index $x $y]
    incr leaf_index
    $pin connect [[$leaf findITerm Y] getNet]
    dict lappend rows [expr {$y > $middle}] [new_node $leaf [$leaf findITerm A] $x $y {}]
}

# The branch's wires get repeaters like the tree's, so that its delay
# is mostly in cells and follows the tiles' own trees from corner to
# corner.
set inset [dbu 3.0]
set row_nodes {}
set row_index 0
dict for {row leaves} $rows {
    set xs [lmap id $leaves {node $id x}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {$row ? $north_edge - $inset : $south_edge + $inset}]
    lassign [free_point $x $y] x y
    set buffer [insert_ahead $branch_net [lmap id $leaves {node $id input}] $branch_master \
        macro_clock_row_$row_index $x $y]
    set row_node [new_node $buffer [$buffer findITerm A] $x $y $leaves]
    foreach id $leaves {
        add_repeaters $row_node $id
    }
    lappend row_nodes $row_node
    incr row_index
}
set branch_node [new_node $branch [$branch findITerm A] $port_x $spine_y $row_nodes]
foreach id $row_nodes {
    add_repeaters $branch_node $id
}
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement

# The top's tree and the tiles' own trees do not slow alike from FF to
# SS: with the lead met at FF alone, the top's registers ran 20 to 41 ps
# after the tiles' at SS (run R18), past the 30 ps of design review R7.
# The lead is therefore centred between the corners named: the margin
# taken is the mean over those corners of each corner's least margin,
# and delay buffers go in until it lies within half a step of zero,
# first ahead of the registers while it is short, then ahead of the
# tiles while it is long.
proc centred_lead_margin {macros} {
    global tap_corner lead_corners launch_cache
    set kept $tap_corner
    set margins {}
    foreach tap_corner $lead_corners {
        array unset launch_cache
        lappend margins [lead_margin $macros]
    }
    set tap_corner $kept
    array unset launch_cache
    return [expr {[tcl::mathop::+ {*}$margins] / [llength $margins]}]
}

set macro_head [$branch findITerm A]
set tree_head [node $tree_top input]
set register_delay 0
set macro_delay 0
set half_step [expr {$macro_delay_step / 2.0}]
for {set step 0} {$step < $max_clock_delay_buffers} {incr step} {
    set margin [centred_lead_margin $macros]
    puts [format "lead margin over %s: %.1f ps" $lead_corners $margin]
    if {$margin < -$half_step && $macro_delay == 0} {
        set buffer [insert_ahead [$tree_head getNet] [list $tree_head] $root_master \
            register_clock_delay_$register_delay $port_x $spine_y]
        set tree_head [$buffer findITerm A]
        incr register_delay
    } elseif {$margin > $half_step} {
        set buffer [insert_ahead [$macro_head getNet] [list $macro_head] $root_master \
            macro_clock_delay_$macro_delay $port_x $spine_y]
        set macro_head [$buffer findITerm A]
        incr macro_delay
    } else {
        break
    }
    estimate_parasitics -placement
}
detailed_placement -max_displacement $legalize_reach
array unset launch_cache
estimate_parasitics -placement
puts "delay buffers ahead of the registers: $register_delay, ahead of the tiles: $macro_delay"

# ================================================================
# Tree report
# ================================================================

set latencies {}
foreach leaf [node_leaves $tree_top] {
    foreach iterm [input_loads [[[node $leaf inst] findITerm Y] getNet]] {
        lappend latencies [pin_latency [iterm_name $iterm]]
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set file [open $reports/cts_register_latency.txt w]
puts $file [format "%-24s %8d" "registers" [llength $latencies]]
puts $file [format "%-24s %8.1f ps" "earliest" [tcl::mathfunc::min {*}$latencies]]
puts $file [format "%-24s %8.1f ps" "latest" [tcl::mathfunc::max {*}$latencies]]
puts $file [format "%-24s %8.1f ps" "mean" $mean]
puts $file [format "%-24s %8s" "tree buffers" [array get tree_names]]
close $file
puts [exec cat $reports/cts_register_latency.txt]

# The lead at each corner that it is centred over
set tap_report [open $reports/cts_macro_clocks.txt w]
puts $tap_report [format "%-12s %-4s %9s %9s %9s %9s" macro corner clock_ps registers_ps lead_ps required_ps]
set balance_corner $tap_corner
foreach tap_corner $lead_corners {
    array unset launch_cache
    foreach inst $macros {
        set pin_ps [pin_latency [$inst getName]/clk]
        set launch_ps [launch_latency $inst]
        puts $tap_report [format "%-12s %-4s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $tap_corner \
            $pin_ps $launch_ps [expr {$launch_ps - $pin_ps}] [macro_tap_lead $inst]]
    }
}
set tap_corner $balance_corner
array unset launch_cache
close $tap_report
puts [exec cat $reports/cts_macro_clocks.txt]

if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
    write_db $build/5_cts_tree.odb
    exit
}

# ================================================================
# Port budgets on the built tree
# ================================================================

set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# ================================================================
# Setup and hold repair
# ================================================================

# scan_en is left free here so that the shift paths into SI get hold
# repair, and paths from scan_en itself are false: it changes only
# between shift and capture, and sign-off times it in shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Wires across the strips and channels run to 900 um, which the
# repair leaves unbuffered unless given a length.
repair_design -max_wire_length $repair_wire_um
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement -verbose
global_connect
fail_on_unconnected_supply

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# ================================================================
# Summary
# ================================================================

source [file dirname [info script]]/summary.tcl
write_summary $reports/cts_timing.txt cts

write_def $build/5_cts.def
write_db $build/5_cts.odb
