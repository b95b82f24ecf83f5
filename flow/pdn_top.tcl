# ----------------------------------------------------------------
# pdn_top.tcl    Top power grid, M1 to M9 over the tiles
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/2_floorplan.odb

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
fail_on_unconnected_supply

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Top grid
# ================================================================

# Rails and M5 straps serve the top's own cells in the strips and
# channels; the tiles' outlines block M1 to M5, so over a tile the grid
# starts at M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
foreach strap $top_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ================================================================
# Tile grid
# ================================================================

# The tiles' grid halo ends the core grid's straps short of the tiles:
# in x at the placement halo, in y at pdn_halo_y (see the settings).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells iskar_tile \
    -halo [list $macro_halo_x $pdn_halo_y $macro_halo_x $pdn_halo_y]
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# ================================================================
# Checks
# ================================================================

# The connectivity check takes about 12 minutes a net over the top's
# grid, in one thread, ahead of every later stage. The top leaves it to
# the sign-off command's grid check, which runs it on the final database;
# the tile, whose grid it checks in seconds, keeps it here.
if {$pdn_check_grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
}

write_def $build/3_pdn.def
write_db $build/3_pdn.odb
