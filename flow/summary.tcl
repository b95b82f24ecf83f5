# ----------------------------------------------------------------
# summary.tcl    Stage summary and path reports
# ----------------------------------------------------------------

proc write_summary {path stage} {
    global reports
    set block [ord::get_db_block]

    set cells      0
    set cell_area  0.0
    set macro_area 0.0
    set tap_area   0.0
    set slvt       0
    set hold_cells 0
    set clock_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
            if {[string match hold* [$inst getName]]} {
                incr hold_cells
            }
            # The stock tree's buffers, and those of the flow's own trees
            # and macro branches (cts.tcl, cts_top.tcl, clock_tree.tcl)
            if {[regexp {^(clkbuf|clock_|macro_clock_|register_clock_)} [$inst getName]]} {
                incr clock_buffers
            }
        }
    }
    set core [ord::get_db_core]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set file [open $path w]
    puts $file [format "%-28s %10.1f ps" "WNS (setup)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $file [format "%-28s %10.1f ps" "TNS (setup)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $file [format "%-28s %10.1f ps" "WNS (hold)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $file [format "%-28s %10.1f ps" "TNS (hold)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $file [format "%-28s %10d" "cells without taps" $cells]
    puts $file [format "%-28s %10d" "hold buffers" $hold_cells]
    puts $file [format "%-28s %10d" "clock buffers" $clock_buffers]
    puts $file [format "%-28s %10.1f um2" "cell area" $cell_area]
    puts $file [format "%-28s %10.1f %%" "utilization with taps" $utilization]
    puts $file [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / max($cells, 1)}]]
    close $file

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_clock_skew > $reports/${stage}_skew.txt
    puts [exec cat $path]
}
