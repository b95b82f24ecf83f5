# ----------------------------------------------------------------
# report.tcl    Final timing at one corner
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/7_final.odb

# The SDC's port budgets count from the mean clock arrival at the
# registers, which it finds when it is read: the extracted wires are
# read first, so that the mean is taken on them, and again after it,
# since a load that the SDC sets is timed wrongly until they are.
set ::clock_tree_built 1
read_spef $build/7_final.spef
read_constraints $sdc_file
read_spef $build/7_final.spef

source [file dirname [info script]]/summary.tcl
write_summary $reports/final_timing_$corner.txt final_$corner

# ================================================================
# Macro clock lead
# ================================================================

set tap_corner $corner
source [file dirname [info script]]/clock_taps.tcl
set file [open $reports/final_macro_clocks_$corner.txt w]
puts $file [format "%-28s %9s %9s %9s" macro clock_ps registers_ps lead_ps]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst getName]/clk
    set latency [pin_latency $pin]
    set launch [launch_latency $inst]
    puts $file [format "%-28s %9.1f %9.1f %9.1f" [$inst getName] $latency $launch [expr {$launch - $latency}]]
}
close $file
puts [exec cat $reports/final_macro_clocks_$corner.txt]

# ================================================================
# Register latency
# ================================================================

# The mean latency of the registers from the clock port, which a level
# above balances its own registers against.
set latencies {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        lappend latencies [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set file [open $reports/final_register_latency_$corner.txt w]
puts $file [format %.1f $mean]
close $file
puts [format "mean register latency at %s: %.1f ps over %d registers" $corner $mean [llength $latencies]]
