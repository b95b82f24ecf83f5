# ----------------------------------------------------------------
# floorplan_top.tcl    Top outline, tile array, channels and pins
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
# Tile array
# ================================================================

# Tiles are found by their master and numbered by the index in their
# name, whatever the generate scope is called. Tile t sits in row
# t / columns and column t % columns, even columns mirrored so that
# columns 2c and 2c + 1 face each other across pin channel c.
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iskar_tile"} {
        continue
    }
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $numbers] != 1} {
        error "cannot read a tile index from [$inst getName]"
    }
    dict set tiles [lindex $numbers 0] $inst
}
set tile_count [dict size $tiles]
set columns [expr {($tile_count + 1) / 2}]
if {$tile_count < 2} {
    error "found $tile_count tiles"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set column_x {}
set channel_x {}
set gaps {}
set x [expr {$core_x0 + $west_strip}]
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    set x [expr {$x + $tile_width}]
    if {$column % 2 == 0} {
        lappend channel_x [expr {$x + $pin_channel / 2}]
        set x [expr {$x + $pin_channel}]
    } elseif {$column < $columns - 1} {
        lappend gaps [list $x [expr {$x + $back_gap}]]
        set x [expr {$x + $back_gap}]
    }
}
set east_strip [expr {$core_x1 - $x}]
if {$east_strip < 0} {
    error "tile columns are wider than the core"
}

# row 0 north, row 1 south, with the spine between them
set row_y [list [expr {$core_y0 + $tile_height + $spine_channel}] $core_y0]
if {[lindex $row_y 0] + $tile_height > $core_y1 + 1e-6} {
    error "tile rows are taller than the core"
}

# Copies go on track: x on the site grid and y on the row grid, so that
# the tile's own M4 pins and rows line up with the top's.
dict for {index inst} $tiles {
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set x [expr {round([lindex $column_x $column] / $site_width) * $site_width}]
    set y [expr {round([lindex $row_y $row] / $row_height) * $row_height}]
    $inst setOrient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# The gaps between tile backs carry only wires.
foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    odb::dbBlockage_create $block [dbu $gap_x0] [dbu $core_y0] [dbu $gap_x1] [dbu $core_y1]
}

# ================================================================
# Rows and taps
# ================================================================

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The gap between tile backs keeps a row segment of 0.81 um once the
# halos are cut out, where the legaliser finds the end caps off the
# rows. No cell fits there, so those segments and their caps are
# removed.
set narrow [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] < [dbu 2.0]} {
        dict lappend narrow [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
        odb::dbRow_destroy $row
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $narrow [$box yMin]]} {
        continue
    }
    foreach span [dict get $narrow [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
set removed 0
dict for {y spans} $narrow {
    incr removed [llength $spans]
}
puts "row segments under 2 um removed: $removed"

# Channel rows are 12 um at most, under the 14 um that the stock
# insertion is sure to serve, so every row site is checked and filled.
insert_missing_taps [dbu $tap_reach]

# ================================================================
# Pins
# ================================================================

# Places along the edges that pin groups are centred on
set spine_y [expr {$core_y0 + $tile_height + $spine_channel / 2}]
set back_x  [expr {[lindex $gaps 0 0] + $back_gap / 2}]
set centre [dict create spine $spine_y west [expr {$core_x0 + $west_strip / 2}] back $back_x]
for {set channel 0} {$channel < [llength $channel_x]} {incr channel} {
    dict set centre channel$channel [lindex $channel_x $channel]
}

# Each scan bit goes under the pin channel of the tile that it serves,
# and the top's own bits under the west strip.
set scan_groups [dict create west {}]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![string match scan_in* $bterm] && ![string match scan_out* $bterm]} {
        continue
    }
    set anchor west
    set net [[$block findBTerm $bterm] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set inst [$iterm getInst]
        dict for {index tile} $tiles {
            if {$tile eq $inst} {
                set anchor channel[expr {($index % $columns) / 2}]
            }
        }
    }
    dict lappend scan_groups $anchor $bterm
}
# Other ports under a pin channel follow its scan bits (channel_pins).
if {[info exists channel_pins]} {
    dict for {anchor ports} $channel_pins {
        foreach port $ports {
            dict lappend scan_groups $anchor $port
        }
    }
}
dict for {anchor ports} $scan_groups {
    lappend pin_sides [list south $scan_pin_layer $scan_pin_tracks $anchor $ports]
}

set tech [ord::get_db_tech]
set placed 0
foreach side $pin_sides {
    lassign $side edge layer tracks anchor names
    set ports [expand_ports $names]
    set direction [[$tech findLayer $layer] getDirection]
    set pitch [expr {$tracks * [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]}]
    set along [expr {[dict get $centre $anchor] - ([llength $ports] - 1) * $pitch / 2}]
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "no port $port"
        }
        switch $edge {
            west  { set location [list 0.120 $along];  set size {0.240 0.024} }
            east  { set location [list [expr {$die_x1 - 0.120}] $along]; set size {0.240 0.024} }
            south { set location [list $along 0.120];  set size {0.024 0.240} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set along [expr {$along + $pitch}]
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed of [llength [$block getBTerms]] ports"
}

# ================================================================
# West-stage region
# ================================================================

# Registers that feed the decoder through several gate levels are held
# in a small region of the west strip, where the decoder's framing
# registers were placed in run R24 (design review R16). The placer
# otherwise put the busy return's west stage by the tiles, up to 500 um
# from the decoder, in runs R24 and R33. The legaliser keeps every other
# cell out of a region, so it is no larger than the stage needs: over
# the whole strip, legalisation did not end in 15 minutes (run R33). The
# decoder's payload registers stay free: held in the strip, they left
# the load bus 300 um from the tiles (-1,316 ps in a trial).
lassign $west_stage_box region_x0 region_y0 region_x1 region_y1
set region [odb::dbRegion_create $block west_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$core_x0 + $region_x0}]] [dbu [expr {$core_y0 + $region_y0}]] \
    [dbu [expr {$core_x0 + $region_x1}]] [dbu [expr {$core_y0 + $region_y1}]]
set group [odb::dbGroup_create $region west_stage]
set held 0
foreach inst [$block getInsts] {
    foreach pattern $west_stage_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr held
            break
        }
    }
}
if {$held == 0} {
    error "no instance matches the west stage patterns: $west_stage_cells"
}
puts "west stage region: $held instances"

# ================================================================
# Result registers
# ================================================================

# Each tile's result registers are placed here, fixed, next to that
# tile's result pins, in the half of the pin channel on the tile's side.
# Global placement weighs only wire length, and a register between a
# tile pin and the long net to the east port can lie anywhere on that
# line: it put them at the east edge, up to 640 um from the pins, and
# placement read -673.5 ps (run R46). Inclusive regions this small stop
# global placement (GPL-0304): it counts 1,427 um2 of fixed area in
# every region, whatever its size. The registers are swapped for their
# scan twins here as in place.tcl, since a swap there would unplace them.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set db [ord::get_db]
set result_members [dict create]
foreach inst [$block getInsts] {
    if {![regexp $result_registers [string map {\\ {}} [$inst getName]] -> index]} {
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        error "result register [$inst getName] is a [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict lappend result_members $index $scan_flop
}

# The tile pin in a register's input cone, through up to three gates
proc feeding_pin {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
            return $other
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
        return NULL
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
            set found [feeding_pin $input [expr {$depth - 1}]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set result_held 0
set row [dbu $row_height]
set site [dbu $site_width]
dict for {index tile} $tiles {
    if {![dict exists $result_members $index]} {
        error "no result register of tile $index matches $result_registers"
    }
    set tile_box [$tile getBBox]
    set west_side [expr {[$tile getOrient] eq "R0"}]
    if {$west_side} {
        set x1 [expr {[$tile_box xMin] - [dbu $macro_halo_x]}]
        set x0 [expr {$x1 - [dbu $result_depth]}]
    } else {
        set x0 [expr {[$tile_box xMax] + [dbu $macro_halo_x]}]
        set x1 [expr {$x0 + [dbu $result_depth]}]
    }

    # Free slots of the half channel, row by row, the tile's side first
    set flops {}
    foreach inst [dict get $result_members $index] {
        set pin [feeding_pin [$inst findITerm D] 3]
        if {$pin eq "NULL" || [$pin getInst] ne $tile} {
            error "result register [$inst getName]: no pin of its tile within three gates"
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        lappend flops [list $pin_y $inst]
    }
    # A slot is as wide as the widest twin, since repair may resize a
    # register that the legaliser cannot move.
    set width 0
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^SDFHx\d_ASAP7_75t_} [$master getName]]} {
                set width [expr {max($width, [$master getWidth])}]
            }
        }
    }
    set pin_ys [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set y0 [expr {[lindex $pin_ys 0] - [dbu 20]}]
    set y1 [expr {[lindex $pin_ys end] + [dbu 20]}]
    set placed_cells [dict create]
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst isPlaced] && [$inst_box xMax] > $x0 && [$inst_box xMin] < $x1
            && [$inst_box yMax] > $y0 && [$inst_box yMin] < $y1} {
            dict lappend placed_cells [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    set slots {}
    foreach block_row [$block getRows] {
        set box [$block_row getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
        }
        set taken [expr {[dict exists $placed_cells [$box yMin]] ? [dict get $placed_cells [$box yMin]] : {}}]
        set start [expr {max($x0, [$box xMin])}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        for {set x $start} {$x + $width <= min($x1, [$box xMax])} {incr x $site} {
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                set edge_distance [expr {$west_side ? $x1 - ($x + $width) : $x - $x0}]
                lappend slots [list [$box yMin] $x $edge_distance [$block_row getOrient]]
                incr x [expr {$width - $site}]
            }
        }
    }

    # Each register takes the free slot nearest its pin, rows first
    set used [dict create]
    foreach flop [lsort -integer -index 0 $flops] {
        lassign $flop pin_y inst
        set best {}
        set best_cost {}
        foreach slot $slots {
            lassign $slot y x edge_distance orient
            if {[dict exists $used "$x,$y"]} {
                continue
            }
            set cost [expr {abs($y + $row / 2 - $pin_y) + $edge_distance}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $slot
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "tile $index: no free slot left for [$inst getName]"
        }
        lassign $best y x edge_distance orient
        dict set used "$x,$y" 1
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr result_held
    }
}
puts "result registers: $result_held placed by the result pins of [dict size $tiles] tiles"

# ================================================================
# Reset registers
# ================================================================

# rst_n enters under the first pin channel (channel_pins). The
# synchroniser's two stages are placed here, fixed, side by side, first
# stage west, in the free spine slot nearest the point above the pin,
# and each tile's copy of the reset next to the tile's rst_n pin, so that
# the second stage reaches every tile copy within about 450 um, and the
# east strip's first stage within about 650 um, in one cycle, and the
# pin's buffers stand in the channel's rows. From the west strip's pin,
# tile 5's copy and the east strip's registers were 850 to 950 um away
# (-153.1 ps after the clock tree, run R49). With the pin moved and the
# registers free, global placement put the synchroniser at the east
# edge, 470 um from the pin (-173.7 ps on rst_n, trial run R50a), and the
# tile copies, whose one load is the tile's pin, drifted 250 to 390 um
# east into the free east strip (R49, R50a, R50b).

# The free slot for a cell of the given width nearest the target point,
# within reach, on a row, clear of placed cells and placement blockages;
# {} if none.
proc free_slot {target_x target_y width reach} {
    global row site
    set block [ord::get_db_block]
    set y0 [expr {$target_y - $reach}]
    set y1 [expr {$target_y + $reach}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    set best_cost {}
    foreach block_row [$block getRows] {
        set box [$block_row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
        }
        set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {$by1 > [$box yMin] && $by0 < [$box yMax]} {
                lappend spans [list $bx0 $bx1]
            }
        }
        set start [expr {max([$box xMin], $target_x - $reach)}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        for {set x $start} {$x + $width <= min([$box xMax], $target_x + $reach)} {incr x $site} {
            set free 1
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + abs([$box yMin] + $row / 2 - $target_y)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $x [$box yMin] [$block_row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

# A plain flop swapped for its scan twin, as in place.tcl, since a swap
# there would unplace it
proc scan_twin {inst} {
    global db scan_enable
    set block [ord::get_db_block]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        error "reset register [$inst getName] is a [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    return $scan_flop
}

proc only_match {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "reset register pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc fix_at {inst slot} {
    lassign $slot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# The synchroniser, side by side, in the spine above rst_n's pin
set sync_flops [lmap pattern $sync_registers {scan_twin [only_match $pattern]}]
set reset_pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_pin_x [expr {([$reset_pin_box xMin] + [$reset_pin_box xMax]) / 2}]
set slot [free_slot $reset_pin_x [dbu $spine_y] [expr {[llength $sync_flops] * $width}] [dbu 40]]
if {$slot eq ""} {
    error "no free spine slot for the reset synchroniser within 40 um above rst_n"
}
lassign $slot x y orient
foreach inst $sync_flops {
    fix_at $inst [list $x $y $orient]
    incr x $width
}
puts [format "reset synchroniser: %d stages placed at (%.2f, %.2f) um, rst_n at x %.2f um" \
    [llength $sync_flops] [ord::dbu_to_microns [lindex $slot 0]] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $reset_pin_x]]

# Each tile's copy, by the tile's pin, outside the tile's halo
dict for {index tile} $tiles {
    set inst [scan_twin [only_match [string map [list %t $index] $tile_reset_register]]]
    # QN reaches the pin directly or through one gate
    set pin [$tile findITerm $tile_reset_pin]
    set reach [list [[$inst findITerm QN] getNet]]
    foreach load [[lindex $reach 0] getITerms] {
        if {[$load isInputSignal]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reach [$output getNet]
                }
            }
        }
    }
    if {$pin eq "NULL" || [$pin getNet] ni $reach} {
        error "tile $index: [$inst getName] does not drive its pin $tile_reset_pin"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set slot [free_slot $pin_x $pin_y $width [dbu 20]]
    if {$slot eq ""} {
        error "tile $index: no free slot within 20 um of its $tile_reset_pin pin"
    }
    fix_at $inst $slot
    puts [format "tile %d reset copy placed at (%.2f, %.2f) um, its pin at (%.2f, %.2f) um" $index \
        [ord::dbu_to_microns [lindex $slot 0]] [ord::dbu_to_microns [lindex $slot 1]] \
        [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
}

# ================================================================
# Load registers
# ================================================================

# Each channel's spine registers of the load bus are placed here, fixed,
# in the free slots nearest the mean of the tile pins that they drive
# (load_registers), so that each stands by the pin channel whose tiles
# it loads. Left free, global placement put all of them and the west
# register in the free east strip, channel 0's 550 um east of its tiles'
# pins (-299.6 ps on the global route of run R51), and the west clock
# gate with them, 357 um east of the reset stage that drives its enable
# (-341.6 ps). A slot is twice a register's width, so that the rows
# round the registers keep room for the buffers of the nets that pass,
# and no slot lies in the spine.

# The tile input pins that an output reaches through up to depth gates
proc driven_pins {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
            continue
        }
        if {[[[$other getInst] getMaster] isBlock]} {
            lappend found $other
        } elseif {$depth > 0} {
            foreach output [[$other getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[driven_pins $output [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Free slots of the given pitch on the rows within reach of a point, the
# nearest first: {cost x y orient}. Rows of the spine are left out: with
# channel 0's registers round the point where the spine meets the pin
# channel, their wires took the spine's tracks where it passes tile 1's
# west edge, and the global route left 28 overflow there, all of it
# across the spine (trial run R52a).
proc free_slots {target_x target_y pitch reach} {
    global row site spine_y spine_channel
    set spine_y0 [dbu [expr {$spine_y - $spine_channel / 2}]]
    set spine_y1 [dbu [expr {$spine_y + $spine_channel / 2}]]
    set block [ord::get_db_block]
    set x0 [expr {$target_x - $reach}]
    set x1 [expr {$target_x + $reach}]
    set y0 [expr {$target_y - $reach}]
    set y1 [expr {$target_y + $reach}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMax] > $y0 && [$box yMin] < $y1
            && [$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set slots {}
    foreach block_row [$block getRows] {
        set box [$block_row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
            continue
        }
        if {[$box yMax] > $spine_y0 && [$box yMin] < $spine_y1} {
            continue
        }
        set spans {}
        foreach span $taken {
            lassign $span bx0 by0 bx1 by1
            if {$by1 > [$box yMin] && $by0 < [$box yMax]} {
                lappend spans [list $bx0 $bx1]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set start [expr {max([$box xMin], $x0)}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        set stop [expr {min([$box xMax], $x1)}]
        set x $start
        foreach span [concat $spans [list [list $stop $stop]]] {
            lassign $span sx0 sx1
            while {$x + $pitch <= min($sx0, $stop)} {
                set cost [expr {abs($x + $pitch / 2 - $target_x) + abs([$box yMin] + $row / 2 - $target_y)}]
                lappend slots [list $cost $x [$box yMin] [$block_row getOrient]]
                incr x $pitch
            }
            if {$sx1 > $x} {
                set x [expr {[$box xMin] + (($sx1 - [$box xMin] + $site - 1) / $site) * $site}]
            }
        }
    }
    return [lsort -integer -index 0 $slots]
}

set load_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp $load_registers [string map {\\ {}} [$inst getName]] -> group]} {
        dict lappend load_groups $group $inst
    }
}
if {[dict size $load_groups] == 0} {
    error "no instance matches the load register expression $load_registers"
}
set load_held 0
dict for {group members} $load_groups {
    set flops [lmap inst $members {scan_twin $inst}]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $flops {
        foreach pin [driven_pins [$inst findITerm QN] 3] {
            lassign [$pin getAvgXY] found pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "load group $group: no tile pin within three gates of its registers"
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set slots [free_slots $target_x $target_y [expr {2 * $width}] [dbu $load_reach]]
    if {[llength $slots] < [llength $flops]} {
        error "load group $group: [llength $slots] free slots within $load_reach um for [llength $flops] registers"
    }
    set index 0
    set named [lsort -dictionary -index 0 [lmap inst $flops {list [$inst getName] $inst}]]
    foreach pair $named {
        set inst [lindex $pair 1]
        lassign [lindex $slots $index] cost x y orient
        fix_at $inst [list $x $y $orient]
        incr index
        incr load_held
    }
    lassign [lindex $slots [expr {$index - 1}]] cost
    puts [format "load group %s: %d registers fixed round (%.2f, %.2f) um, from %d tile pins, farthest %.1f um" \
        $group [llength $flops] [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] $count \
        [ord::dbu_to_microns $cost]]
}

# ================================================================
# Summary
# ================================================================

set file [open $reports/floorplan.txt w]
puts $file [format "%-26s %10.2f x %.2f" "core um" $core_width $core_height]
puts $file [format "%-26s %10.2f x %.2f" "die um" $die_x1 $die_y1]
puts $file [format "%-26s %10.2f" "aspect" [expr {$die_x1 / $die_y1}]]
puts $file [format "%-26s %10.2f" "west strip um" $west_strip]
puts $file [format "%-26s %10.2f" "east strip um" $east_strip]
puts $file [format "%-26s %10d in %d columns" "tiles" $tile_count $columns]
puts $file [format "%-26s %10.2f" "pin channels um" $pin_channel]
puts $file [format "%-26s %10.2f" "spine um" $spine_channel]
puts $file [format "%-26s %10d" "west stage cells" $held]
puts $file [format "%-26s %10d" "result registers placed" $result_held]
puts $file [format "%-26s %10d" "load registers placed" $load_held]
close $file
puts [exec cat $reports/floorplan.txt]

write_def $build/2_floorplan.def
write_db $build/2_floorplan.odb
