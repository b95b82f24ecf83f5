# ----------------------------------------------------------------
# finish.tcl    Fill, final database, netlist and parasitics
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
# A level that closes its last misses in a stage of its own after the
# ECO (close.tcl) names that stage's database in its settings.
load_design $build/[expr {[info exists final_input] ? $final_input : "6_eco.odb"}]

set block [ord::get_db_block]

# ================================================================
# Fill
# ================================================================

# The kit's plain fillers are one and two sites wide. A level whose
# core has wide empty stretches names a wide spacer in its Fill
# settings (fill_wide_spacer), which goes first into every free
# stretch of a row that lies at least fill_wide_margin um from each
# cell, clear of hard placement blockages and regions. Only the taps,
# which have no signal pins, may abut it. The router's M1 lies at the
# cells' pins (signals route on M2 and above), so the margin keeps the
# spacer's own M1 clear of every signal wire; the routing check judges
# that spacing afresh.
proc place_wide_spacers {master_name margin_um} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "place_wide_spacers: no master $master_name"
    }
    set width  [$master getWidth]
    set margin [ord::microns_to_dbu $margin_um]
    set rows   [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
    foreach row $rows {
        set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
    }

    # Busy stretches by row origin: each cell widened by the margin in
    # its own row and the rows above and below it, each tap as it is.
    array set busy {}
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        if {[$inst_master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst_master getType] eq "CORE_WELLTAP"} {
            lappend busy([$box yMin]) [list [$box xMin] [$box xMax]]
            continue
        }
        for {set y [expr {[$box yMin] - $height}]} {$y < [$box yMax] + $height} {incr y $height} {
            lappend busy($y) [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
    }
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach region [$block getRegions] {
        lappend boxes {*}[$region getBoundaries]
    }
    foreach box $boxes {
        set y [expr {$row_y0 + (([$box yMin] - $row_y0) / $height) * $height}]
        for {} {$y < [$box yMax]} {incr y $height} {
            lappend busy($y) [list [$box xMin] [$box xMax]]
        }
    }

    # Each row from west to east: whole spacers on the site grid in
    # every free stretch between busy ones.
    set count 0
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set site    [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set stretches {}
        if {[info exists busy($row_y)]} {
            set stretches [lsort -integer -index 0 $busy($row_y)]
        }
        lappend stretches [list $row_end $row_end]
        set x $row_x
        foreach stretch $stretches {
            lassign $stretch busy_start busy_end
            set spacer_x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
            while {$spacer_x + $width <= min($busy_start, $row_end)} {
                set inst [odb::dbInst_create $block $master SPACER_WIDE_$count]
                $inst setOrient [$row getOrient]
                $inst setLocation $spacer_x $row_y
                $inst setPlacementStatus PLACED
                incr count
                incr spacer_x $width
            }
            set x [expr {max($x, $busy_end)}]
        }
    }
    puts "Placed $count wide spacers ($master_name)."
}

if {[info exists fill_wide_spacer]} {
    place_wide_spacers $fill_wide_spacer $fill_wide_margin
}

# Then plain fillers, since decaps placed after routing can break
# spacing to wires. The filler of each flavour goes beside cells of its
# own implant.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
fail_on_unconnected_supply
check_placement -verbose

# ================================================================
# Final views
# ================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_pg.v

# ================================================================
# Parasitics
# ================================================================

# The kit has one RC set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
