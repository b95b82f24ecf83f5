# ----------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on a placed database
# ----------------------------------------------------------------

# The level, database and settings file come from
# CHECK_LEVEL (tile or top), CHECK_DB and CHECK_SETTINGS.

foreach name {CHECK_LEVEL CHECK_DB CHECK_SETTINGS} {
    if {![info exists ::env($name)]} {
        puts "FLOORPLAN FAIL: $name is not set"
        exit 2
    }
}
set level    $::env(CHECK_LEVEL)
set db_file  $::env(CHECK_DB)
set settings $::env(CHECK_SETTINGS)

# ================================================================
# Targets
# ================================================================

# aspect is height over width for the tile, width over height for the top
array set target {
    tile,aspect          1.5
    tile,aspect_tol      0.15
    tile,util_pct        52.0
    tile,util_tol        3.0
    tile,top_layer       5
    tile,pin_sides       {* west}
    tile,scan_chains     4
    top,aspect           2.0
    top,aspect_tol       0.2
    top,top_layer        7
    top,pin_sides        {s_axis_* west m_axis_* east clk south rst_n south scan_* south}
    top,scan_chains      2
    top,channel_max_um   12.0
    slvt_max_pct         32.0
    pin_channel_min_um   10.0
}

if {$level ni {tile top}} {
    puts "FLOORPLAN FAIL: CHECK_LEVEL is '$level', not tile or top"
    exit 2
}

set failures 0

proc result {ok item text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $text]
    } else {
        puts [format "FAIL  %-22s %s" $item $text]
        incr failures
    }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return -1
    }
    return $number
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ================================================================
# Settings
# ================================================================

# The settings file is plain Tcl, read in an interpreter of its own so
# that it cannot change this one.
set reader [interp create]
if {[catch {$reader eval [list source $settings]} message]} {
    result 0 settings/read "$settings: $message"
    puts "FLOORPLAN FAIL"
    exit 1
}

proc setting {name} {
    global reader
    if {![$reader eval [list info exists $name]]} {
        return ""
    }
    return [$reader eval [list set $name]]
}

set missing {}
foreach name {core_width core_height macro_halo_x macro_halo_y signal_layers clock_layers scan_chains} {
    if {[setting $name] eq ""} {
        lappend missing $name
    }
}
result [expr {![llength $missing]}] settings/names "missing: [expr {[llength $missing] ? $missing : {none}}]"

if {![llength $missing]} {
    set width  [setting core_width]
    set height [setting core_height]
    if {$level eq "tile"} {
        set aspect [expr {double($height) / $width}]
    } else {
        set aspect [expr {double($width) / $height}]
    }
    result [expr {abs($aspect - $target($level,aspect)) <= $target($level,aspect_tol)}] settings/aspect \
        [format "core %.2f x %.2f um, aspect %.2f (target %.2f +- %.2f)" $width $height $aspect $target($level,aspect) $target($level,aspect_tol)]

    set halo_x [setting macro_halo_x]
    set halo_y [setting macro_halo_y]
    result [expr {$halo_x > 0 && $halo_y > 0}] settings/halo "macro keep-out $halo_x x $halo_y um"

    foreach name {signal_layers clock_layers} {
        set highest [layer_number [lindex [split [setting $name] -] end]]
        result [expr {$highest > 0 && $highest <= $target($level,top_layer)}] settings/$name \
            "[setting $name] (at most M$target($level,top_layer))"
    }

    result [expr {[setting scan_chains] == $target($level,scan_chains)}] settings/scan_chains \
        "[setting scan_chains] chains (target $target($level,scan_chains))"
}

# Channels and pin sides of the top
if {$level eq "top"} {
    set wide {}
    foreach name {pin_channel back_gap spine_channel} {
        set width [setting $name]
        if {$width eq "" || $width <= 0 || $width > $target(top,channel_max_um)} {
            lappend wide "$name [expr {$width eq {} ? {missing} : $width}]"
        }
    }
    result [expr {![llength $wide]}] settings/channels \
        "[expr {[llength $wide] ? $wide : {pin, back and spine channels}}] (at most $target(top,channel_max_um) um)"

    set wrong {}
    foreach group [setting pin_sides] {
        set side [lindex $group 0]
        foreach port [lindex $group end] {
            foreach {pattern expected} $target(top,pin_sides) {
                if {[string match $pattern [regsub {\[.*} $port {}]]} {
                    if {$side ne $expected} {
                        lappend wrong "$port $side"
                    }
                    break
                }
            }
        }
    }
    result [expr {[llength [setting pin_sides]] && ![llength $wrong]}] settings/pin_sides \
        "[llength $wrong] port groups on a wrong edge[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

# ================================================================
# Database
# ================================================================

if {[catch {read_db $db_file} message]} {
    result 0 db/read "$db_file: $message"
    puts "FLOORPLAN FAIL"
    exit 1
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

proc um {value} {
    global units
    expr {$value / $units}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Sort instances by role
set macros {}
set logic  {}
set taps   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend taps $inst
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    } else {
        lappend logic $inst
    }
}

# ----------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------

if {$level eq "tile"} {
    set aspect [expr {$core_height / $core_width}]
} else {
    set aspect [expr {$core_width / $core_height}]
}
result [expr {abs($aspect - $target($level,aspect)) <= $target($level,aspect_tol)}] db/aspect \
    [format "core %.2f x %.2f um, aspect %.2f (target %.2f +- %.2f)" $core_width $core_height $aspect $target($level,aspect) $target($level,aspect_tol)]

set unplaced 0
set area 0.0
foreach inst [concat $macros $logic $taps] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
result [expr {$unplaced == 0}] db/placed "$unplaced of [llength [concat $macros $logic $taps]] instances unplaced"

set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {$level eq "tile"} {
    result [expr {abs($utilization - $target(tile,util_pct)) <= $target(tile,util_tol)}] db/utilization \
        [format "%.1f%% of the core with taps and macros (target %.0f +- %.0f)" $utilization $target(tile,util_pct) $target(tile,util_tol)]
} else {
    puts [format "INFO  %-22s %.1f%% of the core with taps and macros" db/utilization $utilization]
}

# ----------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------

set slvt 0
foreach inst $logic {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $logic] ? 100.0 * $slvt / [llength $logic] : 0.0}]
result [expr {[llength $logic] > 0 && $share <= $target(slvt_max_pct)}] db/slvt \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt [llength $logic] $share $target(slvt_max_pct)]

# ----------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------

set halo_x [expr {[setting macro_halo_x] eq "" ? 0.0 : [setting macro_halo_x]}]
set halo_y [expr {[setting macro_halo_y] eq "" ? 0.0 : [setting macro_halo_y]}]
# In database units, since a cell that abuts the keep-out would
# otherwise overlap it by a rounding error.
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst $logic {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts macro $macros {
        if {[overlaps $cell $keepout]} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
result [expr {[llength $macros] > 0 && ![llength $intruders]}] db/keepout \
    "[llength $intruders] cells inside the keep-out of [llength $macros] macros[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# ----------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $target($level,pin_sides) {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {abs($x0 - $die_x0) < 0.01} { lappend sides west }
            if {abs($x1 - $die_x1) < 0.01} { lappend sides east }
            if {abs($y0 - $die_y0) < 0.01} { lappend sides south }
            if {abs($y1 - $die_y1) < 0.01} { lappend sides north }
        }
    }
    incr checked
    if {$expected eq "" || [lsort -unique $sides] ne [list $expected]} {
        lappend wrong "$name ([expr {[llength $sides] ? [lsort -unique $sides] : {unplaced}}], wants [expr {$expected eq {} ? {no side} : $expected}])"
    }
}
result [expr {$checked > 0 && ![llength $wrong]}] db/pin_sides \
    "[llength $wrong] of $checked ports on a wrong side[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# ----------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------

# The side of a macro that holds its signal pins, from the pins' boxes
proc pin_side {macro} {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set px0 $x1
    set py0 $y1
    set px1 $x0
    set py1 $y0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] a b c d
        set px0 [expr {min($px0, $a)}]
        set py0 [expr {min($py0, $b)}]
        set px1 [expr {max($px1, $c)}]
        set py1 [expr {max($py1, $d)}]
    }
    set distance [dict create \
        west  [expr {$px1 - $x0}] \
        east  [expr {$x1 - $px0}] \
        south [expr {$py1 - $y0}] \
        north [expr {$y1 - $py0}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# The gap from a macro's side to the next macro that faces it, or to
# the core edge, with that macro
proc facing {macro side} {
    global macros core
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    switch $side {
        west  { set gap [expr {$x0 - $cx0}] }
        east  { set gap [expr {$cx1 - $x1}] }
        south { set gap [expr {$y0 - $cy0}] }
        north { set gap [expr {$cy1 - $y1}] }
    }
    set across ""
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set beside [expr {$side in {west east} ? ($oy0 < $y1 && $y0 < $oy1) : ($ox0 < $x1 && $x0 < $ox1)}]
        if {!$beside} {
            continue
        }
        switch $side {
            west  { set distance [expr {$x0 - $ox1}] }
            east  { set distance [expr {$ox0 - $x1}] }
            south { set distance [expr {$y0 - $oy1}] }
            north { set distance [expr {$oy0 - $y1}] }
        }
        if {$distance >= -0.001 && $distance < $gap} {
            set gap $distance
            set across $other
        }
    }
    return [list $gap $across]
}

set opposite [dict create west east east west south north north south]
set wrong {}
foreach macro $macros {
    set side [pin_side $macro]
    lassign [facing $macro $side] gap across
    set name "[$macro getName] ([$macro getOrient], pins $side)"
    if {$level eq "tile"} {
        if {$gap < $target(pin_channel_min_um)} {
            lappend wrong [format "%s faces %.1f um" $name $gap]
        }
    } elseif {$across ne ""} {
        if {[pin_side $across] ne [dict get $opposite $side]} {
            lappend wrong "$name faces the back of [$across getName]"
        } elseif {$gap > $target(top,channel_max_um) || $gap <= 0} {
            lappend wrong [format "%s faces a %.1f um channel" $name $gap]
        }
    } elseif {$gap < $target(pin_channel_min_um)} {
        # A tile without a partner sends its pins into the open core.
        lappend wrong [format "%s faces %.1f um to the core edge" $name $gap]
    }
}
result [expr {[llength $macros] > 0 && ![llength $wrong]}] db/macro_orientation \
    "[llength $wrong] of [llength $macros] macros with pins not on a channel[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"

# Tiles on the row and site grid, inside the core
if {$level eq "top"} {
    set row  [lindex [$block getRows] 0]
    set site [$row getSite]
    set grid_x [$site getWidth]
    set grid_y [$site getHeight]
    set origin [[$block getCoreArea] xMin]
    set base   [[$block getCoreArea] yMin]
    set stray {}
    foreach macro $macros {
        set box [$macro getBBox]
        lassign [box_um $box] x0 y0 x1 y1
        if {([$box xMin] - $origin) % $grid_x || ([$box yMin] - $base) % $grid_y} {
            lappend stray [format "%s at (%.3f, %.3f) off the %.3f x %.3f um grid" [$macro getName] $x0 $y0 [um $grid_x] [um $grid_y]]
        }
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend stray [format "%s (%.2f %.2f %.2f %.2f) outside the core" [$macro getName] $x0 $y0 $x1 $y1]
        }
    }
    result [expr {[llength $macros] > 0 && ![llength $stray]}] db/tile_grid \
        "[llength $stray] of [llength $macros] tiles off the row grid or outside the core[expr {[llength $stray] ? ": [lrange $stray 0 3]" : ""}]"
}

# Channels between tiles
if {$level eq "top"} {
    set wide {}
    foreach macro $macros {
        foreach side {east north} {
            lassign [facing $macro $side] gap across
            if {$across ne "" && $gap > $target(top,channel_max_um)} {
                lappend wide [format "%s-%s %.1f um" [$macro getName] [$across getName] $gap]
            }
        }
    }
    result [expr {![llength $wide]}] db/channels \
        "[llength $wide] channels between tiles wider than $target(top,channel_max_um) um[expr {[llength $wide] ? ": [lrange $wide 0 3]" : ""}]"
}

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------

set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $target($level,top_layer)} {
                lappend high [$bterm getName]
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [layer_number [$layer getName]] > $target($level,top_layer)} {
            lappend high [$net getName]
            break
        }
    }
}
result [expr {![llength [lsort -unique $high]]}] db/routing_layers \
    "[llength [lsort -unique $high]] pins or nets above M$target($level,top_layer)[expr {[llength $high] ? ": [lrange [lsort -unique $high] 0 4]" : ""}]"

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# The driver of a net, through buffers and inverters: {port NAME} or
# {inst INSTANCE ITERM}, or nothing
proc driver_of {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst $driver]
        }
        set net "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set net [$candidate getNet]
            }
        }
    }
    return ""
}

proc describe {found} {
    switch [lindex $found 0] {
        port    { return [lindex $found 1] }
        inst    { return "[[lindex $found 1] getName] ([[[lindex $found 1] getMaster] getName])" }
        default { return "nothing" }
    }
}

set flops {}
set plain {}
foreach inst $logic {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain $inst
    }
}
result [expr {[llength $flops] > 0 && ![llength $plain]}] db/scan_flops \
    "[llength $flops] scan flops, [llength $plain] flops or latches without scan[expr {[llength $plain] ? ": [lrange [lmap i $plain {$i getName}] 0 3]" : ""}]"

# The top's own chains follow the four of each tile
set first [expr {$level eq "tile" ? 0 : 4 * [llength $macros]}]
set own_chains {}
for {set chain 0} {$chain < $target($level,scan_chains)} {incr chain} {
    lappend own_chains [expr {$first + $chain}]
}

set chained {}
set broken {}
set lengths {}
foreach chain $own_chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        lappend broken "scan_out\[$chain\] missing"
        continue
    }
    set found [driver_of [$port getNet]]
    set length 0
    while {[lindex $found 0] eq "inst"} {
        set inst [lindex $found 1]
        if {[lsearch -exact $flops $inst] < 0 || [dict exists $chained $inst]} {
            break
        }
        dict set chained $inst $chain
        incr length
        set found [driver_of [[$inst findITerm SI] getNet]]
    }
    if {$found eq [list port "scan_in\[$chain\]"]} {
        lappend lengths $length
    } else {
        lappend broken "chain $chain ends at [describe $found] after $length flops"
    }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
result [expr {![llength $broken] && $unchained == 0}] db/scan_chains \
    "[llength $lengths] of [llength $own_chains] chains from scan_in to scan_out, lengths {$lengths}, $unchained scan flops outside them[expr {[llength $broken] ? ": [lrange $broken 0 3]" : ""}]"

# The synchroniser's first stage is followed at once by its second,
# and neither stands at an end of its chain
if {$level eq "top"} {
    set stage_1 ""
    set stage_2 ""
    foreach inst $flops {
        if {[string match *u_sync*stage_1* [$inst getName]]} { set stage_1 $inst }
        if {[string match *u_sync*stage_2* [$inst getName]]} { set stage_2 $inst }
    }
    if {$stage_1 eq "" || $stage_2 eq ""} {
        result 0 db/synchroniser "the two synchroniser stages are not found by name"
    } else {
        set ahead  [driver_of [[$stage_2 findITerm SI] getNet]]
        set behind [driver_of [[$stage_1 findITerm SI] getNet]]
        set last {}
        foreach chain $own_chains {
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {$port ne "NULL"} {
                lappend last [lindex [driver_of [$port getNet]] 1]
            }
        }
        set at_end [expr {[lindex $behind 0] ne "inst" || $stage_2 in $last}]
        result [expr {[lindex $ahead 1] eq $stage_1 && !$at_end}] db/synchroniser \
            "stage 2 takes its scan input from [describe $ahead], stage 1 from [describe $behind][expr {$stage_2 in $last ? ", stage 2 ends a chain" : ""}]"
    }
}

# Tile chains run from the top's ports to each tile and back
if {$level eq "top"} {
    set loose {}
    foreach macro $macros {
        if {![regexp {(\d+)\D*$} [$macro getName] -> tile]} {
            lappend loose "[$macro getName] has no tile number"
            continue
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            set chain [expr {4 * $tile + $bit}]
            set iterm [$macro findITerm "scan_in\[$bit\]"]
            if {$iterm eq "NULL" || [driver_of [$iterm getNet]] ne [list port "scan_in\[$chain\]"]} {
                lappend loose "scan_in\[$chain\]"
            }
            set port [$block findBTerm "scan_out\[$chain\]"]
            set found [expr {$port eq "NULL" ? {} : [driver_of [$port getNet]]}]
            if {[lindex $found 1] ne $macro || [[[lindex $found 2] getMTerm] getName] ne "scan_out\[$bit\]"} {
                lappend loose "scan_out\[$chain\]"
            }
        }
    }
    result [expr {[llength $macros] > 0 && ![llength $loose]}] db/tile_chains \
        "[llength $loose] tile chain ports not wired to their tile[expr {[llength $loose] ? ": [lrange $loose 0 3]" : ""}]"
}

# ================================================================
# Verdict
# ================================================================

if {$failures} {
    puts "FLOORPLAN FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
