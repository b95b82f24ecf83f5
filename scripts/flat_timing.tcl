# ----------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with its tiles linked
# ----------------------------------------------------------------

# Run under tclsh, the script starts one sta session for each mode and
# corner and gives the verdict. Each session runs this file again with
# FLAT_SESSION set to its mode and corner.

set root [file normalize [file dirname [info script]]/..]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out          [setting FLAT_OUT build/checks/flat_timing]
set threads      [setting FLAT_THREADS 2]
set no_top_spef  [expr {[setting FLAT_NO_TOP_SPEF 0] ne "0"}]
set modes        [setting FLAT_MODES {func shift}]
set corners      [setting FLAT_CORNERS {SS FF}]

# Setup is judged at the slow corner and hold at the fast one.
array set check_of {SS setup FF hold}

file mkdir $out

# ================================================================
# Driver
# ================================================================

if {![info exists ::env(FLAT_SESSION)]} {
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set log $out/${mode}_$corner.log
            set ::env(FLAT_SESSION) "$mode $corner"
            set status [catch {
                exec sta -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1
            }]
            set line ""
            set channel [open $log]
            foreach text [split [read $channel] \n] {
                if {[string match "RESULT *" $text]} {
                    set line [string range $text 7 end]
                }
            }
            close $channel
            if {$line eq ""} {
                set line [format "%-5s %-2s %-5s no result, see %s" $mode $corner $check_of($corner) $log]
                set status 1
            }
            puts $line
            if {$status} {
                set failed 1
            }
        }
    }
    set note [expr {$no_top_spef ? " (estimate, not sign-off: the top has no SPEF)" : ""}]
    puts "FLAT-TIMING [expr {$failed ? {FAIL} : {PASS}}]$note"
    exit $failed
}

# ================================================================
# Session
# ================================================================

lassign $::env(FLAT_SESSION) mode corner
set check  $check_of($corner)
set path   [expr {$check eq "setup" ? "max" : "min"}]
set prefix $out/${mode}_$corner

set failures {}
proc fail {text} {
    global failures
    puts "FAIL: $text"
    lappend failures $text
}

proc finish {{figures ""}} {
    global failures mode corner check
    set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] items)" : "PASS"}]
    if {$figures eq ""} {
        set figures "not timed"
    }
    puts [format "RESULT %-5s %-2s %-5s %s  %s" $mode $corner $check $figures $verdict]
    exit [expr {[llength $failures] > 0}]
}

# Messages that the timer prints while a command runs
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        set message "Error: [regsub {^Error: } $message {}]"
        append text \n$message
        puts $message
    }
    return $text
}

set top_netlist  [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST]
set top_spef     [string map [list "{corner}" $corner] [setting FLAT_TOP_SPEF]]
set tile_spef    [string map [list "{corner}" $corner] [setting FLAT_TILE_SPEF]]
set sdc          [setting FLAT_SDC $root/constraints/iskar_pme_$mode.sdc]
set sdc          [string map [list "{mode}" $mode] $sdc]

set inputs [list $top_netlist $tile_netlist $tile_spef $sdc]
if {$no_top_spef} {
    puts "estimate: the top's wires carry no parasitics"
} else {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
        fail "input file missing or empty: '$file'"
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# The kit's Liberty for this corner, in every Vt flavour that either
# level's settings allow (L, R and SL: LVT, RVT and SLVT), from the
# same list as the flow, with the SRAMs' typical views.
set flavours {}
foreach level {iskar_tile iskar_pme} {
    set reader [interp create]
    $reader eval [list source $root/flow/$level.cfg.tcl]
    lappend flavours {*}[$reader eval {set vt_list}]
    interp delete $reader
}
set vt_list [lsort -unique $flavours]
source $root/flow/platform.tcl

# STA-1212 marks the kit's timing groups on output ports, met in every
# library file and harmless. STA-198 names each cell without Liberty,
# which the netlist check below counts instead.
suppress_msg 1212 198
puts "libraries: corner $corner, Vt flavours $vt_list"
foreach lib [concat [cell_libs $corner] $sram_libs] {
    puts "  $lib"
    read_liberty $lib
}

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

# The tile's netlist is read last, so that its module replaces any
# empty iskar_tile that the top's netlist may declare.
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design iskar_pme]} {
    fail "iskar_pme does not link"
    finish
}

set tiles {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "iskar_tile"} {
        lappend tiles [get_full_name $inst]
        if {[$inst is_leaf] || ![llength [get_cells -quiet [get_full_name $inst]/*]]} {
            fail "[get_full_name $inst] is linked as a black box or an empty module, not as the tile's netlist"
        }
    }
}
if {![llength $tiles]} {
    fail "no instance of iskar_tile in the top"
}

# Taps and other cells without Liberty become black boxes with no
# pins. A black box with a connection is a cell that failed to link.
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $inst]]} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    } else {
        incr physical
    }
}
puts "linked: [llength $tiles] tiles ([join $tiles { }]), $physical cells without pins or Liberty"
if {[llength $unlinked]} {
    fail "[llength $unlinked] connected cells without Liberty: [lrange $unlinked 0 4]"
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

proc read_parasitics {} {
    global no_top_spef top_spef tiles tile_spef
    set text ""
    if {!$no_top_spef} {
        append text [captured [list read_spef $top_spef]]
    }
    foreach tile $tiles {
        append text [captured [list read_spef -path $tile $tile_spef]]
    }
    set problems [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
    if {[llength $problems]} {
        fail "[llength $problems] SPEF messages: [lrange $problems 0 2]"
    }
}

read_parasitics

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The SDC's port budgets count from the registers' mean clock arrival
# once the tree is built.
set ::clock_tree_built 1
set text [captured [list source $sdc]]
set misses [regexp -all -line -inline {^(?:Warning.*not found.*|Error.*)$} $text]
if {[llength $misses]} {
    fail "[llength $misses] SDC objects match nothing or fail in $sdc: [lrange $misses 0 2]"
}

# The top's SDC derates no SRAM because the top has none of its own,
# so the tiles' SRAMs get the tile's 10% here, as their typical-only
# view requires.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

set_propagated_clock [all_clocks]

# OpenSTA turns off the rising clock arc of an ICG whose test enable
# is held at 1, which would leave every gated register untimed in
# shift. Such a gate's test enable is held at 0 instead, which passes
# the clock through the same arc, and its enable, which has no effect
# while the tester holds the gate open, is not timed. STA-1521 notes
# each pin whose case differs from the value propagated to it.
suppress_msg 1521
set held_open 0
foreach inst [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set test_enable [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
        set_case_analysis 0 $test_enable
        set_false_path -to [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
        incr held_open
    }
}
puts "clock gates held open by their test enable: $held_open"

# A port load set after read_spef is timed wrongly until the SPEF is
# read again, so the parasitics are read once more after the SDC.
read_parasitics

# A register that the clock does not reach leaves its paths out of
# the slack below, so the run must show none.
check_setup -verbose -no_clock -unconstrained_endpoints > $prefix.setup.txt
set channel [open $prefix.setup.txt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    fail "unclocked registers or unconstrained endpoints: [lindex [split $text \n] 0]"
}

# ----------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------

# Without the top's SPEF only nets wholly inside a tile can be
# annotated, so the estimate fails on those alone.
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt
set channel [open $prefix.annotation.txt]
set section ""
set unannotated {}
set partial {}
foreach text [split [read $channel] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $text -> part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $text -> driver]} {
        if {$section eq "whole"} {
            lappend unannotated $driver
        } elseif {$section eq "partial"} {
            lappend partial $driver
        }
    }
}
close $channel

# An output that drives no net, as on the clock tree's dummy loads, or
# a net with no load pin and no port, as the two merge outputs that
# synthesis leaves unread (u_merge.channel_valid[0] and [1], run R53),
# has no wire to annotate and no path to time. Ports are kept.
set loaded {}
foreach driver $unannotated {
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $loads] == 0 && [llength $ports] == 0} {
            puts "annotation: $driver drives no load, left out"
            continue
        }
    }
    lappend loaded $driver
}
set unannotated $loaded

if {$no_top_spef} {
    set inside [lsearch -all -inline -regexp $unannotated {^u_tile_[^/]*/}]
    puts "annotation: [llength $unannotated] drivers unannotated, [llength $inside] of them inside a tile, [llength $partial] partly annotated"
    if {[llength $inside]} {
        fail "[llength $inside] drivers inside tiles unannotated: [lrange $inside 0 4]"
    }
} else {
    puts "annotation: [llength $unannotated] drivers unannotated, [llength $partial] partly annotated"
    if {[llength $unannotated] || [llength $partial]} {
        fail "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers: [lrange [concat $unannotated $partial] 0 4]"
    }
}

# ----------------------------------------------------------------
# Slack
# ----------------------------------------------------------------

set unit       [sta::unit_scale_abbrev_suffix time]
set wns        [worst_slack -$path]
set tns        [total_negative_slack -$path]
set violations [sta::endpoint_violation_count $path]

report_checks -path_delay $path -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.paths.txt

# Paths into and out of the tiles, where the two levels' budgets meet
set boundary [get_pins -quiet [lmap tile $tiles {string cat $tile /*}]]
report_checks -path_delay $path -through $boundary -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.boundary.txt

if {abs($wns) > 1e20} {
    fail "no $check path is timed"
} elseif {$wns < 0} {
    fail "negative $check slack, $violations endpoints"
}

finish [format "WNS %8.1f %s  TNS %10.1f %s  %6d endpoints failing" $wns $unit $tns $unit $violations]
