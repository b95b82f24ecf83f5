# ----------------------------------------------------------------
# bump_sources.tcl    Supply feed points under the top's bump pads
# ----------------------------------------------------------------
#
# Writes the [power] sources of the top's sign-off configuration: the
# places where the package's bumps feed the M9 straps (design review R8).
# The bumps stand on a square lattice of one M9 strap pair's pitch,
# centred on the pairs and on rows of that pitch up the core, and take
# VDD and VSS in turn along each column and each row, so that each rail
# has a bump every two lattice steps along a column. A bump is a pad of
# BUMP_PAD um, and feeds its own rail's strap at five points spread
# over the pad's length.
#
# The file written is generated: run `make bump-sources` after the
# top's grid changes, and commit it with this script.
#
# Environment: BUMP_DB (the top's power grid database), BUMP_OUT (the
# TOML file), BUMP_LAYER (default M9), BUMP_PAD (default 16).

foreach name {BUMP_DB BUMP_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layer_name [expr {[info exists ::env(BUMP_LAYER)] ? $::env(BUMP_LAYER) : "M9"}]
set pad_um     [expr {[info exists ::env(BUMP_PAD)] ? $::env(BUMP_PAD) : 16.0}]

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL"} {
    error "no layer $layer_name"
}
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

# Strap centre lines of each net on the layer, and their common span
# along the strap.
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
                set span [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            } else {
                set span [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
            lassign $span across from to
            if {![dict exists $spans $across]
                || $to - $from > [lindex [dict get $spans $across] 1] - [lindex [dict get $spans $across] 0]} {
                dict set spans $across [list $from $to]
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

set pitch [expr {[lindex $power 1 0] - [lindex $power 0 0]}]
for {set i 1} {$i < [llength $power]} {incr i} {
    if {[lindex $power $i 0] - [lindex $power [expr {$i - 1}] 0] != $pitch} {
        error "VDD straps on [$layer getName] are not evenly spaced"
    }
}

# Rows of bumps along the straps, a pitch apart and centred in the core
set core [ord::get_db_core]
if {$vertical} {
    set low [$core yMin]
    set high [$core yMax]
} else {
    set low [$core xMin]
    set high [$core xMax]
}
set rows [expr {($high - $low) / $pitch}]
set first [expr {$low + (($high - $low) - ($rows - 1) * $pitch) / 2}]

set dbu [$tech getDbUnitsPerMicron]
set pad [expr {round($pad_um * $dbu)}]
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
for {set column 0} {$column < [llength $power]} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set along [expr {$first + $row * $pitch}]
        if {($column + $row) % 2 == 0} {
            set net VDD
            set line [lindex $power $column]
        } else {
            set net VSS
            set line [lindex $ground $column]
        }
        incr bumps($net)
        foreach offset $offsets {
            lappend points($net) [point $line [expr {$along + $offset}]]
        }
    }
}

set file [open $::env(BUMP_OUT) w]
puts $file "# ------------------------------------------------------------------"
puts $file "# [file tail $::env(BUMP_OUT)]    Supply feed points under the bumps"
puts $file "# ------------------------------------------------------------------"
puts $file "#"
puts $file "# Generated by scripts/bump_sources.tcl (make bump-sources) from the"
puts $file "# top's power grid; do not edit. [llength $power] columns by $rows rows of bumps,"
puts $file "# [format %.1f [expr {double($pitch) / $dbu}]] um apart, $bumps(VDD) on VDD and $bumps(VSS) on VSS, each a ${pad_um} um pad"
puts $file "# feeding its rail's [$layer getName] strap at five points."
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join $points($net) ",\n    "]"
    puts $file "\]"
}
close $file
puts "bump sources: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, $rows rows, [llength $power] columns"
