# ----------------------------------------------------------------
# platform.tcl    ASAP7 views read at run time
# ----------------------------------------------------------------

# Plain Tcl, so that Yosys and OpenROAD can both source it after the
# level's settings file has set vt_list and corner.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ================================================================
# Physical views
# ================================================================

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram_256x64.lef]

set site_name   asap7sc7p5t
set site_width  0.054
set row_height  0.270

# ================================================================
# Timing views
# ================================================================

# corner is SS, TT or FF; the SRAMs have a typical view only
proc cell_libs {corner} {
    global platform_dir vt_list
    set libs {}
    foreach vt $vt_list {
        set dir $platform_dir/lib/NLDM
        lappend libs \
            $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}

set sram_libs [list \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib]

# ================================================================
# Cells by role
# ================================================================

set flop_vt    [lindex $vt_list 0]
set tap_cell   TAPCELL_ASAP7_75t_$flop_vt
set tie_high   [list TIEHIx1_ASAP7_75t_$flop_vt H]
set tie_low    [list TIELOx1_ASAP7_75t_$flop_vt L]
set buffer     [list BUFx2_ASAP7_75t_$flop_vt A Y]

# The platform bars the x1p and xp sizes for congestion. DFFHQx4 has
# no scan twin, so synthesis must map flops to DFFHQN, whose twin is
# SDFH, and leave the SDFH cells to the scan swap.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set synth_dont_use [concat $dont_use_cells SDF*]

set rc_script $platform_dir/setRC.tcl
