# ----------------------------------------------------------------
# clock_match.tcl    Tile register latency against the top's (R7)
# ----------------------------------------------------------------
#
# Reads the top's final database and extraction at one corner with the
# functional SDC, and judges each tile: its clock pin's latency plus the
# tile's own mean register latency (from the tile's final report at that
# corner) must lie within MATCH_LIMIT_PS of the mean latency of the top's
# registers. Latencies are the sign-off package's clock arrivals, midway
# between early and late.
#
#   FLOW_CFG=flow/iskar_pme.cfg.tcl FLOW_BUILD=build/iskar_pme FLOW_THREADS=2 \
#   FLOW_CORNER=FF MATCH_DB=build/iskar_pme/7_final.odb MATCH_SPEF=build/iskar_pme/7_final.spef \
#   MATCH_TILE_LATENCY=build/iskar_tile/reports/final_register_latency_FF.txt \
#   openroad -no_init -exit scripts/clock_match.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {MATCH_DB MATCH_SPEF MATCH_TILE_LATENCY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "input file missing: $name"
    }
}
set limit [expr {[info exists ::env(MATCH_LIMIT_PS)] ? $::env(MATCH_LIMIT_PS) : 30.0}]

set file [open $::env(MATCH_TILE_LATENCY)]
set tile_text [string trim [read $file]]
close $file
if {![string is double -strict $tile_text] || $tile_text <= 0} {
    fail "tile latency report reads '$tile_text', not a latency in ps"
}

source flow/load.tcl
if {[llength $corners] != 1} {
    fail "one corner a session, not $corners"
}
load_design $::env(MATCH_DB)
source $rc_script
set ::clock_tree_built 1
read_spef $::env(MATCH_SPEF)
read_constraints $sdc_file
read_spef $::env(MATCH_SPEF)

# ================================================================
# Latencies
# ================================================================

lassign [::clock_arrival::measure $clock_port] clock_name pins means
if {[dict size $means] != 1} {
    fail "expected the latency at one corner, found [dict keys $means]"
}
set top_ps [expr {[lindex [dict values $means] 0] * 1e12}]
set registers [dict size $pins]
if {$registers == 0} {
    fail "no register of the top found"
}

set tiles 0
set worst 0.0
set misses 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr tiles
    set pin [get_pins [$inst getName]/clk]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock_name] || [dict size [dict get $found $clock_name]] != 1} {
        fail "no clock arrival at [$inst getName]/clk"
    }
    set pin_ps [expr {[lindex [dict values [dict get $found $clock_name]] 0] * 1e12}]
    set error [expr {$pin_ps + $tile_text - $top_ps}]
    set verdict [expr {abs($error) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    set worst [expr {max($worst, abs($error))}]
    puts [format "%s  %-10s %s clock pin %7.1f ps + tile %7.1f ps - top %7.1f ps = %+7.1f ps (limit %.0f ps)" \
        $verdict [$inst getName] $corner $pin_ps $tile_text $top_ps $error $limit]
}
if {$tiles == 0} {
    fail "no tile in the database"
}
puts [format "%s: top register latency %.1f ps over %d registers, %d tiles, worst %.1f ps" \
    $corner $top_ps $registers $tiles $worst]
if {$misses > 0} {
    fail "$misses of $tiles tiles outside $limit ps at $corner (design review R7)"
}
puts "PASS: every tile within $limit ps at $corner"
