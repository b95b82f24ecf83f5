# ----------------------------------------------------------------
# iskar_pme.cfg.tcl    Top-level settings by stage
# ----------------------------------------------------------------

set design   iskar_pme
set vt_list  {L R SL}

# ================================================================
# Synthesis
# ================================================================

set synth_clock_ps    888
set synth_blackboxes  {iskar_tile}

# ================================================================
# Floorplan
# ================================================================

# Tiles are 158.22 x 234.36 um. Across the core from west to east: the
# input strip, then the tile columns, with a pin channel between columns
# 2c and 2c + 1 (or east of an unpaired last column) and a gap between
# the backs of columns 2c + 1 and 2c + 2, and the merge strip, which
# takes the width left. Up the core: tile row 1, the spine, tile row 0.
# The margin of 2.16 um is a multiple of both the row height and the M4
# pitch, so a tile on a row keeps its pins on the top's M4 tracks.
set core_margin    2.16
set west_strip     150.12
set pin_channel    11.988
set back_gap       2.970
set spine_channel  11.880
set core_width     959.94
set core_height    480.60

# Registers held in the west strip by an inclusive region
# (floorplan_top.tcl, design review R16): the busy return's west stage
# and the claims, which feed the decoder's header wait.
set west_stage_cells {u_busy.busy_seen* u_busy.claimed*}
# x0 y0 x1 y1 in um from the core's corner: 40 x 40 um round the place
# of the decoder's framing registers in run R24
set west_stage_box   {40 270 80 310}

set macro_halo_x   1.08
set macro_halo_y   1.08

# Each tile's result registers are placed and fixed by its result pins
# (floorplan_top.tcl, design review R21), within result_depth of the
# tile's halo: half the pin channel between the halos. The expression's
# first group is the tile index.
set result_registers {^u_merge\.g_tile\[(\d+)\]\.}
set result_depth     4.86

# The reset synchroniser's stages in chain order, placed and fixed in the
# spine above rst_n's pin, and each tile's reset copy (%t the tile's
# index), fixed by the tile's pin (floorplan_top.tcl)
set sync_registers {u_reset.u_sync.stage_1* u_reset.u_sync.stage_2*}
set tile_reset_register {u_reset.tile_reset_n\[%t\]*}
set tile_reset_pin rst_n

# Each channel's spine registers of the load bus (the expression's first
# group names the channel), placed and fixed in the free slots nearest
# the mean of the tile pins that they drive, within load_reach um
# (floorplan_top.tcl)
set load_registers {^u_load_bus\.g_channel\[(\d+)\]\.spine_data\[}
set load_reach     60

set tap_distance   25
set tap_reach      28

# Pin groups by edge, each centred on a place along that edge, with the
# pitch in tracks of the pin layer. The scan bits of each tile are added
# under its pin channel, and the top's own under the west strip.
set pin_sides {
    {west   M4  16  spine  {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata[0:255]}}
    {east   M4  16  spine  {m_axis_tvalid m_axis_tdata[0:63]}}
    {south  M5  16  west   {scan_en}}
    {south  M5  16  back   {clk}}
}
# Ports placed after the scan bits under a pin channel, at their pitch.
# rst_n enters under the first pin channel, whose rows carry its buffers
# up to the synchroniser in the spine (sync_registers below): from the
# west strip's pin, tile 5's reset copy and the east strip's registers
# lay 850 to 950 um from the synchroniser (-153.1 ps after the clock
# tree in run R49); at the back gap, which has no rows, the pin's net
# could not be buffered (trial runs R50b and R50c).
set channel_pins {channel0 {rst_n}}
set scan_pin_layer   M5
set scan_pin_tracks  6

# ================================================================
# Power grid
# ================================================================

# M5 straps in the strips and channels
set strap_width    0.120
set strap_spacing  0.072
set strap_pitch    5.400
set strap_offset   0.300
# check_power_grid in the grid stage (see pdn_top.tcl)
set pdn_check_grid 0

# The M5 straps stop this far north and south of a tile. At the
# placement halo (1.08 um) they ended on the VSS rails of the spine
# channel's first and last rows, which had no via over the tiles' span
# and were fed along 500 um of M1 from the strips: 12.6% drop on VSS
# in the sign-off ir check on R52 (run R52p, design review R26). At
# 0.54 um, inside the placement halo, every strap of the channel reaches
# them (178 via stacks on each in a trial of this stage, against 90).
set pdn_halo_y     0.54

# Straps over the tiles, VDD and VSS as a pair each pitch. The bumps
# feed M9 every 43.2 um (signoff/iskar_pme.bumps.toml), and M6 to M9
# have about 0.4 ohm a square in sign-off, so M8 and M9 are dense and
# near their 2 um width limit. A tile draws its current where an M6
# strap crosses its M5 pins, and the M5 segments between crossings drop
# the most, so M6 crosses every 2.7 um, narrow, since it is the only
# layer that runs east over the tiles. With M6 to M9 at 10.8, 21.6, 43.2
# and 43.2 um the drop was 22% (run R45p). Runs R47i and R48 give the
# estimates and the congestion behind these figures.
set top_straps {
    {M6  0.160  0.096   2.70   1.0}
    {M7  0.544  0.128   5.40   2.0}
    {M8  1.920  0.780   5.40   1.0}
    {M9  1.920  0.780   5.40   1.0}
}

# ================================================================
# Placement
# ================================================================

set sdc_file        constraints/iskar_pme_func.sdc
set place_density   0.55
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_repair_timing 1
# Repair passes on a fresh estimate after legalisation (place_repair.tcl)
set place_repair_passes 2
set scan_chains     2

# Placement could time the tiles' pins on the clock tree's terms (see
# place.tcl: set place_block_latency SS). Run R23 did so and ended at
# -1.22 ns: the timing-driven placement kept the buffers of its own
# repair, and the legaliser moved those that fell over the tiles up to
# 150 um, so chains of them wandered 400 um off their nets' routes. The
# top is therefore placed on the ideal clock as in run R15, and the
# clock tree stage repairs the tile paths on the built tree.

# Repair buffers long wires where their route crosses a tile, so the
# legaliser must be free to move a buffer out over a whole tile, to
# rows of a channel that is not yet full.
set legalize_reach  {160 240}

# The reset synchroniser's two stages stay next to each other, first
# stage ahead, and away from both ends of a chain.
set scan_pairs {{*u_sync*stage_1* *u_sync*stage_2*}}

# ================================================================
# Clock tree
# ================================================================

set clock_port       clk
set cts_root_buffer  BUFx12_ASAP7_75t_SL

# The register tree is built by location (cts_top.tcl): leaves on a
# 40 um grid, branches of at most six, repeaters every 120 um, and
# delay buffers until every leaf lies within 20 ps of the latest. The
# delay buffers are SLVT like the tree, so that the tree's latency
# grows from FF to SS about as the tiles' own does.
set tree_leaf_buffer    BUFx8_ASAP7_75t_SL
set tree_branch_buffer  BUFx12_ASAP7_75t_SL
set tree_delay_buffer   BUFx2_ASAP7_75t_SL
set tree_keepout        2.6
set tree_leaf_bin       40
set tree_leaf_limit     24
set tree_fanout         6
set tree_repeater_um    120
set tree_delay_step     9
set tree_window         20
set tree_balance_rounds 6

# Each tile's clock pin leads the top's registers by the tile's own mean
# register latency, so that the registers of both levels are clocked
# together.
set tap_corner       FF
set macro_clock_lead {iskar_tile block}

# The lead is centred between these corners (cts_top.tcl) and trimmed at
# both (tile_leads.tcl).
set lead_corners     {FF SS}

# The routed branch to the tiles was 25 to 87 ps slower than its estimate
# at FF (run R29); the lead is built this much longer, the middle of
# that range, in ps.
set macro_clock_route_allowance 55

# On the routed wires the leads then came out 41 to 128 ps long (run
# R33), so the ECO stage trims each tile's lead by delay buffers of
# tree_delay_buffer ahead of its clock pin (lead_trim.tcl), and the
# closing ECO trims again on each extraction (tile_leads.tcl). The
# allowance keeps the built leads long, so that the first trim adds
# delay.
set eco_edit_scripts {flow/lead_trim.tcl}

set macro_leaf_buffer  BUFx8_ASAP7_75t_SL
set macro_delay_step   15
set max_clock_delay_buffers 40

set setup_margin     10
set hold_margin      10
set slew_margin      10
set repair_wire_um   150

# ================================================================
# Routing
# ================================================================

# At 0.15 the global route took 30 congestion iterations (35 minutes on
# 4 threads) to reach no overflow; at 0.05 it started from 279
# overflowing gcells instead of 859 and also reached none (run R19).
set route_adjustment 0.05

# The repair on the global route stopped at its first incremental
# reroute with GRT-0228, an edge usage underflow in the router (run R19),
# so the top leaves that repair to the ECO stage on the routed wires.
set groute_repair    0
# ================================================================
# ECO
# ================================================================

# Settings read by the ECO stage alone, so that a change here reruns
# that stage and no earlier one.
#
# On the routed wires of run R33 the top's registers were clocked 634 to
# 777 ps at SS, up to 86 ps from their mean, while the clock tree stage
# had built them within its 20 ps window on estimated wires. The ECO
# stage therefore balances the register tree first (register_trim.tcl),
# by delay buffers of tree_delay_buffer ahead of early branches and by
# taking delay buffers out of late ones, and then trims the tiles' leads
# against the registers so balanced. On a copy of R33's routed database
# (run R43t) the trim brought the registers to within 27 ps of their
# mean at both FF and SS, and the tiles then took 2 to 6 lead buffers in
# place of 5 to 9.
set eco_edit_scripts [linsert $eco_edit_scripts 0 flow/register_trim.tcl]

# The registers that the floorplan fixed (the tile result registers and
# the reset synchroniser) are released to the ECO's legalisation ahead of
# its repair (fixed_release.tcl): in run R49 four result registers,
# resized while fixed, overlapped their locked neighbours and the stage
# stopped with DPL-0033.
lappend eco_edit_scripts flow/fixed_release.tcl
# ================================================================
# Closing
# ================================================================

# Settings read by the closing ECO (close.tcl) and the final stage. On
# R52's final wires the ECO stage left 74 setup misses at SS, west
# inputs through up to eight hold buffers and merge paths (-91.8 ps),
# and four drivers over the slew limit; the closing ECO takes hold
# buffers out where hold at FF allows, sizes cells and steps up drivers,
# in rounds of route and extraction.
# Two rounds left one west input at -3.5 ps (run R53): the second
# round's reroute undid part of its own sizing.
set close_rounds 3
set final_input  6_close.odb

# The ECO stage's rounds move the register tree after its trim: on run
# R55 the east port registers came out 79.9 ps ahead of the registers'
# mean at SS, against the 44.4 ps allowed. The closing ECO's first
# round trims the register tree again (register_tree.tcl),
# where a branch's registers lie more than close_register_band ps from
# the mean: the trim within half a step alone put in or took out 130
# delay buffers on R55's final wires for a spread of 84.3 ps at SS, most
# of them for offsets of 5 to 10 ps that the reroute moves as much.
set close_register_trim 1
set close_register_band 15

# The flat timing of both levels takes the port budgets against the mean
# clock arrival over every register, the tiles' among them, and at FF
# the tiles' registers may be clocked up to 30 ps ahead of the top's
# (specification section 8). On R56, with the tiles 3.9 to 12.6 ps
# ahead, three west inputs to the skid registers held +9.6 ps at the top
# alone and -0.7 ps flat. The closing ECO therefore repairs hold on the
# paths from the input ports against a minimum input delay 20 ps below
# the budget's, so that with the hold margin they hold 30 ps at the top
# alone, where setup at SS keeps the setup margin (close.tcl, step 5).
# The skid registers' inputs had over 70 ps of setup slack at SS on
# R56; the main registers' (u_skid.beat_data), the top's worst setup
# paths, keep what they have.
set close_input_hold_allowance 20
set close_input_hold_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast scan_in*}
# ================================================================
# Fill
# ================================================================

# Settings read by the final stage alone. The top's west and east strips
# hold few cells, and the kit's plain fillers are one and two sites
# wide, so run R57 filled them with 7.9 million fillers of its 8.0
# million instances; the layout checks that hold every instance ran out
# of the machine's 47 GB there. The kit's widest spacer, its ten-fin
# decap (22 sites, no Liberty view, so no timing or power of its own),
# fills every free stretch of a row at least a margin from each cell
# first (finish.tcl). A trial on R57's closing database put 675,403 of
# them in, and left 1,237,914 instances in all.
set fill_wide_spacer DECAPx10_ASAP7_75t_L
set fill_wide_margin 1.08
