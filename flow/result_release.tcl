# ----------------------------------------------------------------
# result_release.tcl    Tile result registers released for the ECO (top)
# ----------------------------------------------------------------

# Sourced by eco.tcl ahead of the first round's repair (top only).
#
# The floorplan fixes each tile's result registers (FIRM) in slots by the
# tile's result pins (floorplan_top.tcl, design review R21), so that
# placement, the clock tree and routing keep them there. The ECO's repair
# may still resize them, and its legalisation locks every cell that
# repair left alone, so a register that grew while still fixed could
# neither move nor push its locked neighbours aside: in run R49 four of
# tile 0's registers grown to SDFHx4 overlapped a hold buffer or a wire
# buffer placed beside them, and the stage stopped with DPL-0033.
#
# Here they are set PLACED. The ECO's rounds then treat them like every
# other cell: one that repair leaves alone is locked where it stands, and
# one that it resizes is legalised within legalize_reach of its slot.

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {![regexp $result_registers [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released == 0} {
    error "result_release.tcl: no fixed register matches $result_registers"
}
puts "result registers released for the ECO: $released"
