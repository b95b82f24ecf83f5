# ----------------------------------------------------------------
# synth.tcl    Yosys synthesis for either level
# ----------------------------------------------------------------

yosys -import

source $::env(FLOW_CFG)
source [file dirname [info script]]/platform.tcl

set out      $::env(FLOW_BUILD)
set reports  $out/reports
file mkdir $reports

# ================================================================
# Views and sources
# ================================================================

set libs [cell_libs SS]
foreach lib [concat $libs $sram_libs] {
    read_liberty -lib -overwrite $lib
}

# A hardened block is elaborated, then emptied. Slang inlines every
# module unless told to keep them, and then names each copy after its
# instance, so the copies are merged back into one module of the block's
# name. Slang's own blackbox option is not used, because it turns the
# block's genvars into instance parameters, which the netlist readers
# downstream reject.
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
if {[llength $synth_blackboxes] > 0} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

foreach module $synth_blackboxes {
    set copies [split [string trim [tee -q -s result.string select -list-mod "${module}\$*"]] \n]
    set first [lindex $copies 0]
    yosys rename $first $module
    foreach copy $copies {
        chtype -map $copy $module
        if {$copy ne $first} {
            delete $copy
        }
    }
    blackbox $module
}
hierarchy -check -top $design
foreach module $synth_blackboxes {
    select -assert-mod-count 1 =$module
}
chformal -remove

# ================================================================
# Generic synthesis
# ================================================================

# The adder map is left out and abc runs once, at the end, with the
# delay script: the stock full-adder map and an early area pass leave
# 8x8 multipliers far short of the clock. State machines keep the RTL's
# encoding, so that the equivalence check can pair their registers.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -booth -noabc -nofsm -extra-map $kogge_stone

# Name every register after the signal it drives, before mapping, so
# that the equivalence check can pair them.
splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*
opt -purge

# ================================================================
# Mapping
# ================================================================

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell [lindex $buffer 0]"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constr \
    -D $synth_clock_ps {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer

# ================================================================
# Checks and netlist
# ================================================================

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $sram_libs 0] -liberty [lindex $sram_libs 1]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# ================================================================
# Cell, flop and Vt counts
# ================================================================

set counts [dict create cells 0 flops 0 gates 0 macros 0 L 0 R 0 SL 0]
set area 0
set file [open $reports/synth_stat.txt]
foreach line [split [read $file] \n] {
    regexp {Chip area for module .*: ([0-9.]+)} $line -> area
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL)|fakeram\S+)$} $line -> number type vt]} {
        continue
    }
    if {[string match fakeram* $type]} {
        dict incr counts macros $number
        continue
    }
    dict incr counts cells $number
    dict incr counts $vt $number
    if {[string match ICG* $type]} {
        dict incr counts gates $number
    } elseif {[regexp {^(DFF|SDF)} $type]} {
        dict incr counts flops $number
    }
}
close $file

set file [open $reports/synth_counts.txt w]
set cells [dict get $counts cells]
puts $file [format "%-22s %8d" "standard cells" $cells]
puts $file [format "%-22s %8d" "flops" [dict get $counts flops]]
puts $file [format "%-22s %8d" "clock gates" [dict get $counts gates]]
puts $file [format "%-22s %8d" "SRAM macros" [dict get $counts macros]]
foreach vt {L R SL} {
    set share [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]
    puts $file [format "%-22s %8d  %5.1f %%" "${vt}VT cells" [dict get $counts $vt] $share]
}
puts $file [format "%-22s %10.1f" "area with SRAMs um2" $area]
close $file
puts [exec cat $reports/synth_counts.txt]
