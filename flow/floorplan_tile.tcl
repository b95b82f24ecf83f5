# ----------------------------------------------------------------
# floorplan_tile.tcl    Tile outline, SRAMs, rows, taps and pins
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/1_synth.v

set block [ord::get_db_block]

# ================================================================
# Outline
# ================================================================

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ================================================================
# SRAM placement
# ================================================================

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${name}.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# The pins are all on the macro's M4, so the whole column of them lands
# on M4 tracks once its clock pin does. Moving down keeps a north macro
# inside the core and moving up a south one.
set m4_pitch  [dbu 0.048]
set m4_offset [dbu 0.012]
proc align_to_m4 {inst direction} {
    global m4_pitch m4_offset
    set box [[$inst findITerm clk] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - $m4_offset) % $m4_pitch}]
    if {$offset == 0} {
        return
    }
    set shift [expr {$direction eq "down" ? -$offset : $m4_pitch - $offset}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
}

proc place_sram {inst x y orient direction} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    align_to_m4 $inst $direction
    $inst setPlacementStatus FIRM
}

set column_x $core_x0
set last_column [lindex $macro_columns end]
foreach column $macro_columns {
    lassign $column north_name north_orient south_names south_orient channel
    set north [find_macro $north_name]
    set north_width  [ord::dbu_to_microns [[$north getMaster] getWidth]]
    set north_height [ord::dbu_to_microns [[$north getMaster] getHeight]]

    if {$column eq $last_column} {
        set x [expr {floor(($core_x1 - $north_width) / $site_width + 1e-6) * $site_width}]
    } else {
        set x [expr {ceil($column_x / $site_width - 1e-6) * $site_width}]
    }
    if {$x + $north_width > $core_x1 + 1e-6} {
        error "SRAM columns are wider than the core"
    }

    place_sram $north $x [expr {$core_y1 - $north_height}] $north_orient down
    set y $core_y0
    foreach name [lreverse $south_names] {
        set inst [find_macro $name]
        place_sram $inst $x $y $south_orient up
        set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
    }

    set column_x [expr {$x + $north_width + ($channel eq "-" ? 0 : $channel)}]
}

# ================================================================
# Rows and taps
# ================================================================

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows under 14 um, such as those of the single-column channel, can be
# left without taps by the stock insertion. Any row site still beyond
# reach gets one here, and the stage fails if one is left.
insert_missing_taps [dbu $tap_reach]

# ================================================================
# Pins
# ================================================================

# The strip is the height between the two SRAM rows.
set strip_y0 $core_y0
set strip_y1 $core_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set middle [expr {($core_y0 + $core_y1) / 2}]
        if {[ord::dbu_to_microns [$box yMax]] < $middle} {
            set strip_y0 [expr {max($strip_y0, [ord::dbu_to_microns [$box yMax]])}]
        } else {
            set strip_y1 [expr {min($strip_y1, [ord::dbu_to_microns [$box yMin]])}]
        }
    }
}

set pitch     [expr {$pin_tracks * 0.048}]
set group_gap [expr {8 * $pitch}]
set count 0
foreach group $pin_groups {
    incr count [llength [expand_ports $group]]
}
set span [expr {$count * $pitch + ([llength $pin_groups] - 1) * $group_gap}]
if {$span > $strip_y1 - $strip_y0} {
    error "pins need $span um, the strip has [expr {$strip_y1 - $strip_y0}] um"
}

set y [expr {($strip_y0 + $strip_y1 - $span) / 2}]
set y [expr {0.012 + ceil(($y - 0.012) / 0.048) * 0.048}]
set placed 0
foreach group $pin_groups {
    foreach port [expand_ports $group] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "no port $port"
        }
        place_pin -pin_name $port -layer $pin_layer -location [list 0.120 $y] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
        incr placed
    }
    set y [expr {$y + $group_gap}]
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed of [llength [$block getBTerms]] ports"
}

# ================================================================
# Channel blockages
# ================================================================

# Soft, so that repair and hold buffers can still be legalised next to
# the SRAM pins.
foreach box [list \
    [list $core_x0 [expr {$strip_y1 + $channel_open}] $core_x1 $core_y1] \
    [list $core_x0 $core_y0 $core_x1 [expr {$strip_y0 - $channel_open}]]] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# ================================================================
# Summary
# ================================================================

set macro_area 0
set cell_area  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set file [open $reports/floorplan.txt w]
puts $file [format "%-26s %10.2f x %.2f" "core um" $core_width $core_height]
puts $file [format "%-26s %10.1f" "core area um2" $core_area]
puts $file [format "%-26s %10.1f" "SRAM area um2" $macro_area]
puts $file [format "%-26s %10.1f" "cells and taps um2" $cell_area]
puts $file [format "%-26s %10.1f" "utilization %" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
puts $file [format "%-26s %10.2f .. %.2f" "logic strip y um" $strip_y0 $strip_y1]
close $file
puts [exec cat $reports/floorplan.txt]

write_def $build/2_floorplan.def
write_db $build/2_floorplan.odb
