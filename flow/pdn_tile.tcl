# ----------------------------------------------------------------
# pdn_tile.tcl    Tile power grid, M1 to M5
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
# Standard cell grid
# ================================================================

# The M5 straps are the tile's supply pins; the top lands its M6 on them.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ================================================================
# SRAM grid
# ================================================================

# The SRAMs' supply pins run east-west on M4 across the whole macro, so
# the M5 straps that pass over them take them with a via each.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ================================================================
# Checks
# ================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_def $build/3_pdn.def
write_db $build/3_pdn.odb
