# ----------------------------------------------------------------
# bump_sources.tcl    Supply feed points under the top's bump pads
# ----------------------------------------------------------------
#
# Writes the [power] sources of the top's sign-off configuration: the
# places where the package's bumps feed the M9 straps (design review R8).
# The bumps stand on a square lattice of BUMP_PITCH, centred on the core,
# and take VDD and VSS in turn along each column and each row. Each bump
# is centred between a VDD and a VSS strap, and feeds every strap of its
# own rail that lies wholly under its pad of BUMP_PAD um, at five points
# spread over the pad's length.
#
# The file written is generated: run `make bump-sources` after the
# top's grid changes, and commit it with this script.
#
# Environment: BUMP_DB (the top's power grid database), BUMP_OUT (the
# TOML file), BUMP_LAYER (default M9), BUMP_PAD (default 16), BUMP_PITCH
# (default 43.2).

foreach name {BUMP_DB BUMP_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layer_name [expr {[info exists ::env(BUMP_LAYER)] ? $::env(BUMP_LAYER) : "M9"}]
set pad_um     [expr {[info exists ::env(BUMP_PAD)] ? $::env(BUMP_PAD) : 16.0}]
set pitch_um   [expr {[info exists ::env(BUMP_PITCH)] ? $::env(BUMP_PITCH) : 43.2}]

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL"} {
    error "no layer $layer_name"
}
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

# Strap centre lines of each net on the layer, with their span along
# the strap and their width
proc strap_lines {net_name} {
    global block layer vertical
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    # A strap may come in pieces: each centre line keeps its longest.
    set spans [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$vertical} {
                set span [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
            } else {
                set span [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY]]
            }
            lassign $span across from to width
            if {![dict exists $spans $across]
                || $to - $from > [lindex [dict get $spans $across] 1] - [lindex [dict get $spans $across] 0]} {
                dict set spans $across [list $from $to $width]
            }
        }
    }
    set lines {}
    dict for {across span} $spans {
        lappend lines [list $across {*}$span]
    }
    if {[llength $lines] < 2} {
        error "net $net_name has [llength $lines] straps on [$layer getName]"
    }
    return [lsort -integer -index 0 $lines]
}

set power  [strap_lines VDD]
set ground [strap_lines VSS]
if {[llength $power] != [llength $ground]} {
    error "[llength $power] VDD straps against [llength $ground] VSS straps"
}

set strap_pitch [expr {[lindex $power 1 0] - [lindex $power 0 0]}]
foreach lines [list $power $ground] {
    for {set i 1} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i 0] - [lindex $lines [expr {$i - 1}] 0] != $strap_pitch} {
            error "straps on [$layer getName] are not evenly spaced"
        }
    }
}
set strap_half [expr {[lindex $power 0 3] / 2}]

# Lattice centred on the core, each column moved to the nearest point
# halfway between a VDD strap and the VSS strap above it
set dbu   [$tech getDbUnitsPerMicron]
set pitch [expr {round($pitch_um * $dbu)}]
set pad   [expr {round($pad_um * $dbu)}]
set core  [ord::get_db_core]
if {$vertical} {
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
} else {
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
}
set columns [expr {($across_high - $across_low - $pad) / $pitch + 1}]
set rows    [expr {($along_high - $along_low - $pad) / $pitch + 1}]
set first_column [expr {$across_low + (($across_high - $across_low) - ($columns - 1) * $pitch) / 2}]
set first_row    [expr {$along_low + (($along_high - $along_low) - ($rows - 1) * $pitch) / 2}]
set power_0 [lindex $power 0 0]
set gap [expr {(([lindex $ground 0 0] - $power_0) % $strap_pitch + $strap_pitch) % $strap_pitch}]
set phase [expr {$power_0 + $gap / 2}]
set shift [expr {round(double($first_column - $phase) / $strap_pitch) * $strap_pitch + $phase - $first_column}]
set first_column [expr {$first_column + $shift}]

set offsets [list [expr {-$pad * 3 / 8}] [expr {-$pad * 3 / 16}] 0 [expr {$pad * 3 / 16}] [expr {$pad * 3 / 8}]]

proc point {line along} {
    global vertical dbu layer_name
    lassign $line across from to
    if {$along < $from || $along > $to} {
        error "feed point at [expr {double($along) / $dbu}] um is off the strap"
    }
    set a [format %.3f [expr {double($across) / $dbu}]]
    set b [format %.3f [expr {double($along) / $dbu}]]
    return [expr {$vertical ? "\[\"$layer_name\", $a, $b\]" : "\[\"$layer_name\", $b, $a\]"}]
}

set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
set fed {}
for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {$first_column + $column * $pitch}]
    for {set row 0} {$row < $rows} {incr row} {
        set along [expr {$first_row + $row * $pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set straps 0
        foreach line [expr {$net eq "VDD" ? $power : $ground}] {
            if {abs([lindex $line 0] - $centre) + $strap_half > $pad / 2} {
                continue
            }
            incr straps
            foreach offset $offsets {
                lappend points($net) [point $line [expr {$along + $offset}]]
            }
        }
        if {$straps == 0} {
            error "the $net bump at column $column, row $row has no $net strap under its pad"
        }
        lappend fed $straps
        incr bumps($net)
    }
}
set fed [lsort -integer -unique $fed]

set file [open $::env(BUMP_OUT) w]
puts $file "# ------------------------------------------------------------------"
puts $file "# [file tail $::env(BUMP_OUT)]    Supply feed points under the bumps"
puts $file "# ------------------------------------------------------------------"
puts $file "#"
puts $file "# Generated by scripts/bump_sources.tcl (make bump-sources) from the"
puts $file "# top's power grid; do not edit. $columns columns by $rows rows of bumps,"
puts $file "# [format %.1f $pitch_um] um apart, $bumps(VDD) on VDD and $bumps(VSS) on VSS, each a ${pad_um} um pad"
puts $file "# feeding [join $fed { or }] of its rail's [$layer getName] straps at five points each."
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join $points($net) ",\n    "]"
    puts $file "\]"
}
close $file
puts "bump sources: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, $rows rows, $columns columns, [join $fed { or }] straps a bump"
