# ----------------------------------------------------------------
# iskar_tile.cfg.tcl    Tile partition settings by stage
# ----------------------------------------------------------------

set design   iskar_tile
set vt_list  {L R SL}

# ================================================================
# Synthesis
# ================================================================

set synth_clock_ps    888
set synth_blackboxes  {}

# ================================================================
# Floorplan
# ================================================================

# Core 156.06 x 232.20 um (2,890 sites by 860 rows), inside a 1.08 um
# margin.
set core_margin  1.08
set core_width   156.06
set core_height  232.20

# Columns from west to east: the north macro and its orientation, the
# south macros from the logic strip outwards and their orientation, and
# the channel east of the column in um. The ref/offset/hyp column faces
# east into its own channel, each bank pair faces a shared one, and the
# east column is flush with the core edge, so the second pair channel
# takes whatever width is left.
set macro_columns {
    {u_ref         MY  {u_hyp u_offset}  R180  14.40}
    {u_bank_v0_ee  MY  u_bank_v1_ee      R180  29.00}
    {u_bank_v0_eo  R0  u_bank_v1_eo      MX    0}
    {u_bank_v0_oe  MY  u_bank_v1_oe      R180  -}
    {u_bank_v0_oo  R0  u_bank_v1_oo      MX    0}
}

# Gap between two SRAMs stacked in one south column. Abutted, the pin of
# the lower one nearest its top edge lay beside the obstruction of the
# upper one, closer than the M4 spacing rule, and routing could not clear
# the marker there (run R21).
set macro_stack_gap  1.08

# keep-out between macros and rows
set macro_halo_x  2.0
set macro_halo_y  1.08

# Global placement keeps out of the channels except for their last
# 20 um next to the strip. Logic placed higher up wires to other
# channels across the SRAMs, where M2 to M4 have no capacity.
set channel_open  20.0

# Stock spacing, then a scripted tap wherever a row site is farther
# than tap_reach from a tap on either well (the kit allows 30 um).
set tap_distance  25
set tap_reach     28

# West edge pins from south to north, M4 at a pitch of three tracks.
# Results leave next to hyp, the load bus takes most of the strip, and
# clock, reset and scan sit at its centre. A range counts from its
# first bit to its last.
set pin_layer   M4
set pin_tracks  3
set pin_groups {
    {res_valid res_pixel[0:7] res_depth[0:15] res_conf[0:15] busy}
    {load_data[0:127]}
    {load_valid load_kind[0:1] clk rst_n scan_en scan_in[0:3] scan_out[0:3]}
    {load_data[128:255]}
}

# ================================================================
# Power grid
# ================================================================

# M5 straps, VDD and VSS as a pair each pitch
set strap_width    0.120
set strap_spacing  0.072
# At a pitch of 5.4 um VDD dropped 0.606% against the 0.6% share, at a
# clock buffer on the south edge of the core (run R17); the rail drop
# grows with the square of the distance between straps.
set strap_pitch    4.320
set strap_offset   0.300

# ================================================================
# Placement
# ================================================================

set sdc_file        constraints/iskar_tile_func.sdc
set place_density   0.55
set signal_layers   M2-M5
set clock_layers    M4-M5
set place_repair_timing 0
set scan_chains     4
set legalize_reach  {27 27}
set scan_pairs      {}

# ================================================================
# Clock tree
# ================================================================

set clock_port       clk
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer  BUFx12_ASAP7_75t_SL
set cts_options      {}

# The SRAM clock pins lead the registers that drive them by at least
# 45 ps at FF, for the macros' hold time, and 10 ps more are kept for
# the routed clock wires, which the estimate here does not see.
set tap_corner       FF
set macro_clock_lead {fakeram_256x128 55 fakeram_256x64 55}

set macro_leaf_buffer  BUFx8_ASAP7_75t_SL
set macro_delay_step   15
set max_clock_delay_buffers 40

set setup_margin     10
set hold_margin      10

# Routed wires came out longer than their global routes, and five pins
# went past the 320 ps slew limit at SS (run R17); repair on the global
# route and on the routed wires keeps this margin in percent.
set slew_margin      10

# ================================================================
# Routing
# ================================================================

set route_adjustment 0.15
set groute_repair    1
# ================================================================
# Closing
# ================================================================

# Read by the closing ECO (close.tcl) and the final stage. The tile of
# the rebuild left its ECO stage at -10.0 ps setup at SS, on a path into
# an SRAM's write data through a long wire, and with one split buffer
# over the slew limit (run R55).
set close_rounds 3
set final_input  6_close.odb
