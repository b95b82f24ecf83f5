# ----------------------------------------------------------------
# iskar_tile_func.sdc    Tile constraints, functional mode
# ----------------------------------------------------------------

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 888 -waveform {0 444} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ================================================================
# On-chip variation
# ================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry 10% in
# place of the 5% of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ================================================================
# Mode
# ================================================================

# Functional operation holds scan_en low, so the scan inputs of the
# flops and the test enables of the clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# ================================================================
# Port drive and load
# ================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n scan_en scan_in* load_*}]
set_load 4 [get_ports {scan_out* res_* busy}]

# write_timing_model adds the clock driver to every arc of a view, so
# a session that writes the views sets ::timing_view to leave it out.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ================================================================
# Port budgets
# ================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# load bus and reset from the top's spine registers
set_input_delay {*}$outside -max 400 [get_ports {load_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {load_* rst_n}]

# results and busy to the top's channel registers
set_output_delay {*}$outside -max 400 [get_ports {res_* busy}]
set_output_delay {*}$outside -min 0 [get_ports {res_* busy}]

# scan, unused in this mode
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
