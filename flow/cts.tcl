# ----------------------------------------------------------------
# cts.tcl    Clock tree, macro clock lead, timing repair
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/4_place.odb

set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

read_constraints $sdc_file

# ================================================================
# Macro clock pins apart
# ================================================================

# The tree builder would balance the macros against the registers, where
# they must lead them. Their clock pins are taken off here and get a
# branch of their own once the register tree stands.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend macros $inst
    }
}
puts "macro clock pins taken off the tree: [llength $macros]"

# ================================================================
# Register tree
# ================================================================

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ================================================================
# Macro branch
# ================================================================

# From the clock port, one buffer a row of macros and one beside each
# macro's clock pin. Delay buffers then go ahead of the macro branch
# while every macro keeps its lead, or ahead of the register tree where
# a macro falls short, as a hardened block whose registers lie deep
# behind its clock pin does.
source [file dirname [info script]]/clock_taps.tcl

set root [[$block findBTerm $clock_port] getNet]
set branch_master [[ord::get_db] findMaster $cts_root_buffer]
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set port_x [[[$block findBTerm $clock_port] getBBox] xMin]
set port_y [[[$block findBTerm $clock_port] getBBox] yMin]
set core [$block getCoreArea]
set port_x [expr {max([$core xMin], min($port_x, [$core xMax] - 2000))}]
set port_y [expr {max([$core yMin], min($port_y, [$core yMax] - 2000))}]

set branch [insert_ahead $root {} $branch_master macro_clock_root $port_x $port_y]
set branch_net [[$branch findITerm Y] getNet]

set rows [dict create]
set leaf_index 0
foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaf [insert_ahead $branch_net {} $leaf_master macro_clock_leaf_$leaf_index $x $y]
    incr leaf_index
    $pin connect [[$leaf findITerm Y] getNet]
    dict lappend rows [expr {$y > ([$core yMin] + [$core yMax]) / 2}] $leaf
}
# A row's buffer stands in the strip between the rows, next to its own
# row, since wires across the macros have no horizontal layer.
set north_edge [$core yMax]
set south_edge [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set inset [dbu 3.0]
set row_index 0
dict for {row leaves} $rows {
    set loads {}
    set xs {}
    foreach leaf $leaves {
        lappend loads [$leaf findITerm A]
        lassign [[$leaf findITerm A] getAvgXY] found x y
        lappend xs $x
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {$row ? $north_edge - $inset : $south_edge + $inset}]
    insert_ahead $branch_net $loads $branch_master macro_clock_row_$row_index $x $y
    incr row_index
}
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster $cts_root_buffer]
set macro_head [$branch findITerm A]
set register_delay 0
set macro_delay 0
for {set step 0} {$step < $max_clock_delay_buffers} {incr step} {
    set margin [lead_margin $macros]
    if {$margin < 0} {
        set loads [lsearch -all -inline -not -exact [input_loads $root] $macro_head]
        insert_ahead $root $loads $delay_master register_clock_delay_$register_delay $port_x $port_y
        incr register_delay
    } elseif {$margin > $macro_delay_step} {
        set delay [insert_ahead $root [list $macro_head] $delay_master macro_clock_delay_$macro_delay $port_x $port_y]
        set macro_head [$delay findITerm A]
        incr macro_delay
    } else {
        break
    }
    array unset launch_cache
    estimate_parasitics -placement
}
detailed_placement -max_displacement $legalize_reach
array unset launch_cache
estimate_parasitics -placement
puts "delay buffers ahead of the registers: $register_delay, ahead of the macros: $macro_delay"

set tap_report [open $reports/cts_macro_clocks.txt w]
puts $tap_report [format "%-28s %9s %9s %9s %9s" macro clock_ps registers_ps lead_ps required_ps]
foreach inst $macros {
    set pin_ps [pin_latency [$inst getName]/clk]
    set launch_ps [launch_latency $inst]
    puts $tap_report [format "%-28s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $pin_ps $launch_ps \
        [expr {$launch_ps - $pin_ps}] [macro_tap_lead $inst]]
}
close $tap_report

# ================================================================
# Port budgets on the built tree
# ================================================================

# The port budgets follow the registers' mean clock arrival, which is
# only known once the tree is built.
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

repair_design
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
