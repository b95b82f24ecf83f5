# ----------------------------------------------------------------
# place.tcl    Scan swap, placement, scan stitching and repair
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

source $rc_script
# The platform's clock wire is 51 ohm/um, a tree on M5 sees 19.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

read_constraints $sdc_file

# A hardened block clocks its registers its own register latency after
# its clock pin, and the clock tree stage lets the block's pin lead this
# level's registers by that latency, so that both levels' registers are
# clocked together. With an ideal clock here, a path into a block would
# look that latency shorter and a path out of it that latency longer than
# on the tree (design review R15). The ideal clock therefore reaches this
# level's registers, and the port budgets that count from them, at the
# block's latency from its final report at the corner named, and the
# blocks' clock pins at once.
if {[info exists place_block_latency]} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    if {[llength $blocks] == 0} {
        error "place_block_latency is set but the design has no hardened block"
    }
    set masters [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]]
    if {[llength $masters] != 1} {
        error "blocks of several masters ($masters): one latency cannot serve them"
    }
    set file [open $build/../[lindex $masters 0]/reports/final_register_latency_$place_block_latency.txt]
    set block_latency [string trim [read $file]]
    close $file
    if {![string is double -strict $block_latency] || $block_latency <= 0} {
        error "unreadable block latency '$block_latency'"
    }
    set_clock_latency $block_latency [get_clocks *]
    foreach inst $blocks {
        set_clock_latency 0 [get_pins [$inst getName]/$clock_port]
    }
    puts "ideal clock: registers at $block_latency ps, [llength $blocks] block clock pins at 0 ps"
}

# ================================================================
# Scan flops
# ================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Every clock gate must open in shift, or the chains stop behind it.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "clock gate [$inst getName] has its SE off scan_en"
        }
    }
}

# DFFHQN and SDFH share D, CLK and QN, and QN is the inverse of the
# selected input in both, so the swap keeps function, name and group.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan swap: $swapped flops, $plain left without scan"
if {$plain > 0} {
    error "$plain flops or latches have no scan twin"
}

global_connect
fail_on_unconnected_supply

# ================================================================
# Global placement
# ================================================================

global_placement -timing_driven -density $place_density

# ================================================================
# Scan chains by location
# ================================================================

# The flops are cut into horizontal bands of equal count, one chain a
# band. A chain runs east through the upper half of its band and back
# west through the lower half, so that it starts and ends near the west
# pins, and within a half it snakes up and down through columns. A
# column of width w costs the half's height once and each flop about w,
# so w = sqrt(height x width / flops) keeps the chain's wire shortest.
proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops eastward} {
    if {[llength $flops] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set column_width [expr {max([ord::microns_to_dbu 1.0], int(sqrt(double($width) * $height / [llength $flops])))}]

    set columns [dict create]
    foreach flop $flops x $xs y $ys {
        dict lappend columns [expr {$x / $column_width}] [list $flop $x $y]
    }
    set order {}
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach entry $column {
            lappend order [lindex $entry 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# The second flop of each scan pair is held out of the banding and put
# back directly after the first, which is kept off both chain ends.
proc find_pair {flops pattern} {
    set found {}
    foreach entry $flops {
        if {[string match $pattern [[lindex $entry 0] getName]]} {
            lappend found [lindex $entry 0]
        }
    }
    if {[llength $found] != 1} {
        error "scan pair pattern $pattern matches [llength $found] flops"
    }
    return [lindex $found 0]
}

proc insert_pairs {order pairs} {
    foreach pair $pairs {
        lassign $pair first second
        set index [lsearch -exact $order $first]
        if {$index < 0} {
            continue
        }
        set order [lreplace $order $index $index]
        set index [expr {max(1, min($index, [llength $order] - 1))}]
        set order [linsert $order $index $first $second]
    }
    return $order
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[flop_centre $inst]]
    }
}
set pairs {}
foreach pattern_pair $scan_pairs {
    set first  [find_pair $flops [lindex $pattern_pair 0]]
    set second [find_pair $flops [lindex $pattern_pair 1]]
    set flops  [lsearch -all -inline -not -index 0 -exact $flops $second]
    lappend pairs [list $first $second]
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

# The chains take the scan_in bits that drive nothing yet: all four of
# a tile's, and at the top the two that no tile takes.
set chain_bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend chain_bits $bit
        }
    }
}
set chain_bits [lsort -integer $chain_bits]
if {[llength $chain_bits] != $scan_chains} {
    error "free scan_in bits {$chain_bits}, expected $scan_chains"
}

set buffer_master [$db findMaster [lindex $buffer 0]]
set chain_lengths {}
set chain_wire {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower {}
    set upper {}
    foreach entry [lrange $band 0 [expr {$half - 1}]] {
        lappend lower [lindex $entry 0]
    }
    foreach entry [lrange $band $half end] {
        lappend upper [lindex $entry 0]
    }
    set order [concat [snake $upper 1] [snake $lower 0]]
    set order [insert_pairs $order $pairs]

    set bit [lindex $chain_bits $chain]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set last {}
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        set centre [flop_centre $flop]
        if {$last ne {}} {
            set length [expr {$length + abs([lindex $centre 0] - [lindex $last 0]) + abs([lindex $centre 1] - [lindex $last 1])}]
        }
        set last $centre
    }
    lappend chain_wire [format %.0f [ord::dbu_to_microns $length]]

    # The RTL ties scan_out low: drop that driver and drive the port
    # from the chain's last flop through a buffer of its own.
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm [lindex $buffer 1]] connect $previous
    [$out_buffer findITerm [lindex $buffer 2]] connect $out_net
    set pin_box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    lappend chain_lengths [llength $order]
}
puts "scan chains: $chain_lengths flops, $chain_wire um from flop to flop"

# Tie cells and buffers that drove scan_out, and whatever fed only them
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

# ================================================================
# Electrical repair and legal placement
# ================================================================

estimate_parasitics -placement
buffer_ports

# Case analysis makes scan_en a constant, which repair leaves alone, so
# it is lifted for repair to buffer the enable's 3,000 loads. Its tree is
# then timed in shift mode, where its input budget is 2.5 ns.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement $legalize_reach
optimize_mirroring

# Where long wires cross macros, as at the top, setup is repaired here
# already, with the clock still ideal.
if {$place_repair_timing} {
    repair_timing -setup -repair_tns 100
    detailed_placement -max_displacement $legalize_reach
}
check_placement -verbose
global_connect
fail_on_unconnected_supply

# ================================================================
# Timing at SS
# ================================================================

estimate_parasitics -placement

tee -variable setup_messages {check_setup -verbose}
if {[regexp -nocase {unconstrained|no clock} $setup_messages]} {
    error "check_setup: [string trim $setup_messages]"
}

# ================================================================
# Summary
# ================================================================

set cells      0
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set slvt       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [ord::get_db_core]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set file [open $reports/place_timing.txt w]
puts $file [format "%-28s %10.1f ps" "WNS (SS, setup)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-28s %10.1f ps" "TNS (SS, setup)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-28s %10d" "cells without taps" $cells]
puts $file [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $file [format "%-28s %10.1f %%" "utilization with taps" $utilization]
puts $file [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $file [format "%-28s %s" "scan chain flops" $chain_lengths]
puts $file [format "%-28s %s" "scan chain wire um" $chain_wire]
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_def $build/4_place.def
write_db $build/4_place.odb

# Routability is judged by a trial global route, left out of the
# database that the clock tree stage reads.
tee -variable route_messages \
    "global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt"
set file [open $reports/place_timing.txt a]
foreach line [split $route_messages \n] {
    if {[regexp {^(M\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+(.*)$} $line -> layer overflow]} {
        puts $file [format "%-28s %s" "route overflow $layer" $overflow]
    }
}
close $file
puts [exec cat $reports/place_timing.txt]
