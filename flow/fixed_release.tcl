# ----------------------------------------------------------------
# fixed_release.tcl    Registers fixed by the floorplan released (top)
# ----------------------------------------------------------------

# Sourced by eco.tcl ahead of the first round's repair (top only).
#
# The floorplan fixes (FIRM) each tile's result registers in slots by the
# tile's result pins (design review R21), the reset synchroniser's two
# stages in the spine above rst_n and each tile's reset copy by the
# tile's pin (design review R23), and the load bus's spine registers by
# the pins of the tiles that they load, so that placement, the clock tree and
# routing keep them there. The ECO's repair may still resize them, and
# its legalisation locks every cell that repair left alone, so a register
# that grew while still fixed could neither move nor push its locked
# neighbours aside: in run R49 four of tile 0's result registers grown to
# SDFHx4 overlapped a hold buffer or a wire buffer placed beside them, and
# the stage stopped with DPL-0033.
#
# Here they are set PLACED. The ECO's rounds then treat them like every
# other cell: one that repair leaves alone is locked where it stands, and
# one that it resizes is legalised within legalize_reach of its slot.

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set fixed_here [expr {[regexp $result_registers $name] || [regexp $load_registers $name]}]
    foreach pattern [concat $sync_registers [list [string map {%t *} $tile_reset_register]]] {
        if {[string match $pattern $name]} {
            set fixed_here 1
        }
    }
    if {$fixed_here && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released == 0} {
    error "fixed_release.tcl: no register that the floorplan fixes was found fixed"
}
puts "registers fixed by the floorplan released for the ECO: $released"
