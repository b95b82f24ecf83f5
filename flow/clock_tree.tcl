# ----------------------------------------------------------------
# clock_tree.tcl    Clock tree built by location, then balanced
# ----------------------------------------------------------------

# The stock builder lays an H-tree over each clock's bounding box. At
# the top, most of that box is tiles, so its branch points fell on the
# tiles, the legaliser moved the buffers up to 160 um off, and register
# latencies spread from 0.9 to 2.9 ns. Here every buffer stands next to
# the sinks that it serves, or on a free point of the path between two
# such places, and delay buffers then bring every branch to one latency.

# ================================================================
# Free space
# ================================================================

# Hard macros with their halo and a margin, so that a point moved out
# of one also stays out of a narrow gap beside it.
proc blocked_boxes {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

# The nearest point outside every blocked box and inside the core
proc free_point {x y} {
    global tree_blocked
    set core [[ord::get_db_block] getCoreArea]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $tree_blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                set exits [lsort -integer -index 0 $exits]
                foreach exit $exits {
                    lassign $exit distance ex ey
                    if {$ex > [$core xMin] && $ex < [$core xMax] && $ey > [$core yMin] && $ey < [$core yMax]} {
                        set x $ex
                        set y $ey
                        break
                    }
                }
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [dbu 2.0]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [dbu 1.0]))}]
    return [list $x $y]
}

# ================================================================
# Tree nodes
# ================================================================

# A node is a buffer or clock gate with its input pin, place and the
# nodes that it drives. Leaves drive registers.
proc new_node {inst input x y children} {
    global tree_nodes tree_count
    set id [incr tree_count]
    dict set tree_nodes $id [dict create inst $inst input $input x $x y $y children $children]
    return $id
}

proc node {id key} {
    global tree_nodes
    return [dict get $tree_nodes $id $key]
}

proc centroid {points} {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# ================================================================
# Leaves
# ================================================================

# Sinks are grouped on a square grid, and a full group is split along
# its longer side, so that a leaf buffer drives one cluster of a strip
# or channel and never reaches across a tile.
proc sink_groups {sinks bin limit} {
    set bins [dict create]
    foreach iterm $sinks {
        lassign [pin_place $iterm] x y
        dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
    }
    set groups {}
    dict for {key members} $bins {
        lappend groups {*}[split_group $members $limit]
    }
    return $groups
}

proc split_group {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap iterm $members {lindex [pin_place $iterm] 0}]
    set ys [lmap iterm $members {lindex [pin_place $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $members {list [lindex [pin_place $iterm] $axis] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1] $limit] \
        [split_group [lrange $sorted $half end] $limit]]
}

proc build_leaves {net sinks} {
    global tree_leaf_bin tree_leaf_limit tree_leaf_master
    set leaves {}
    foreach group [sink_groups $sinks [dbu $tree_leaf_bin] $tree_leaf_limit] {
        lassign [free_point {*}[centroid [lmap iterm $group {pin_place $iterm}]]] x y
        set buffer [insert_ahead $net $group $tree_leaf_master [tree_name leaf] $x $y]
        lappend leaves [new_node $buffer [$buffer findITerm A] $x $y {}]
    }
    return $leaves
}

proc tree_name {kind} {
    global tree_prefix tree_names
    return ${tree_prefix}_${kind}_[incr tree_names($kind)]
}

# ================================================================
# Upper levels
# ================================================================

# Children are cut into at most fanout runs along the longer side of
# their spread, each run built the same way, so that a level adds one
# buffer. A buffer stands at the free point nearest the middle of its
# children, and repeaters go on every wire longer than the repeater
# distance.
proc build_upper {net children} {
    global tree_fanout tree_branch_master
    set count [llength $children]
    if {$count <= $tree_fanout} {
        set group $children
    } else {
        set xs [lmap id $children {node $id x}]
        set ys [lmap id $children {node $id y}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
        set keyed [lmap id $children {list [node $id $axis] $id}]
        set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
        set runs [expr {min($tree_fanout, ($count + $tree_fanout - 1) / $tree_fanout)}]
        set group {}
        for {set run 0} {$run < $runs} {incr run} {
            set first [expr {$run * $count / $runs}]
            set last [expr {($run + 1) * $count / $runs - 1}]
            set members [lrange $sorted $first $last]
            if {[llength $members] == 1} {
                lappend group $members
            } else {
                lappend group [build_upper $net $members]
            }
        }
    }
    lassign [free_point {*}[centroid [lmap id $group {list [node $id x] [node $id y]}]]] x y
    set buffer [insert_ahead $net [lmap id $group {node $id input}] $tree_branch_master \
        [tree_name branch] $x $y]
    set parent [new_node $buffer [$buffer findITerm A] $x $y $group]
    foreach id $group {
        add_repeaters $parent $id
    }
    return $parent
}

# Repeaters between a parent and a child, evenly along the L-shaped
# path that runs first along x
proc add_repeaters {parent child} {
    global tree_repeater_um tree_branch_master tree_nodes
    set px [node $parent x]
    set py [node $parent y]
    set cx [node $child x]
    set cy [node $child y]
    set length [expr {abs($px - $cx) + abs($py - $cy)}]
    set count [expr {int(ceil(double($length) / [dbu $tree_repeater_um])) - 1}]
    if {$count <= 0} {
        return
    }
    set head $child
    for {set index $count} {$index >= 1} {incr index -1} {
        set along [expr {double($index) / ($count + 1) * $length}]
        set dx [expr {abs($cx - $px)}]
        set sx [expr {$cx >= $px ? 1 : -1}]
        set sy [expr {$cy >= $py ? 1 : -1}]
        if {$along <= $dx} {
            set x [expr {round($px + $sx * $along)}]
            set y $py
        } else {
            set x $cx
            set y [expr {round($py + $sy * ($along - $dx))}]
        }
        lassign [free_point $x $y] x y
        set input [node $head input]
        set net [$input getNet]
        set buffer [insert_ahead $net [list $input] $tree_branch_master [tree_name repeater] $x $y]
        set head [new_node $buffer [$buffer findITerm A] $x $y [list $head]]
    }
    dict set tree_nodes $parent children [lmap id [node $parent children] \
        {expr {$id == $child ? $head : $id}}]
}

# A tree for every sink of a net, fed from the net itself
proc build_net_tree {net sinks {extra {}}} {
    set nodes [concat [build_leaves $net $sinks] $extra]
    return [build_upper $net $nodes]
}

# ================================================================
# Balance
# ================================================================

# Latency of a leaf: the latest of its registers at the tap corner
proc leaf_latency {id} {
    set latest 0.0
    foreach iterm [[[[node $id inst] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set latest [expr {max($latest, [pin_latency [iterm_name $iterm]])}]
        }
    }
    return $latest
}

proc node_leaves {id} {
    set children [node $id children]
    if {[llength $children] == 0} {
        return [list $id]
    }
    set leaves {}
    foreach child $children {
        lappend leaves {*}[node_leaves $child]
    }
    return $leaves
}

# Delay buffers ahead of the highest node whose leaves are all early
# by a step or more, as many as the earliest of them can take.
proc pad_node {id late target step} {
    global tree_delay_master
    upvar $late latency
    set spare inf
    foreach leaf [node_leaves $id] {
        set spare [expr {min($spare, $target - $latency($leaf))}]
    }
    set count [expr {$spare == inf ? 0 : int(floor($spare / $step))}]
    set added 0
    set input [node $id input]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_ahead [$input getNet] [list $input] $tree_delay_master \
            [tree_name delay] [node $id x] [node $id y]]
        set input [$buffer findITerm A]
        incr added
    }
    if {$added > 0} {
        foreach leaf [node_leaves $id] {
            set latency($leaf) [expr {$latency($leaf) + $added * $step}]
        }
    }
    foreach child [node $id children] {
        incr added [pad_node $child latency $target $step]
    }
    return $added
}

proc tree_spread {roots} {
    set values {}
    foreach root $roots {
        foreach leaf [node_leaves $root] {
            lappend values [leaf_latency $leaf]
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
