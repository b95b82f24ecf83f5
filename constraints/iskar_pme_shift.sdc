# ----------------------------------------------------------------
# iskar_pme_shift.sdc    Top constraints, scan shift mode
# ----------------------------------------------------------------

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ================================================================
# On-chip variation
# ================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ================================================================
# Mode
# ================================================================

# Shift holds scan_en high, so every flop takes its scan input and
# every clock gate is open. Capture is timed as the functional mode,
# and scan_en itself changes only between the two at the tester's pace.
# OpenSTA passes no edge through an ICG whose SE is held at 1, so a
# flow session leaves gated registers untimed here. Sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# ================================================================
# Port drive and load
# ================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en scan_in* s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_load 4 [get_ports {scan_out* s_axis_tready m_axis_*}]

# ================================================================
# Port budgets
# ================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west stream from the NPU
set_input_delay {*}$outside -max 400 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# east stream to the upsampler
set_output_delay {*}$outside -max 355 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# scan chains from and to the tester
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ================================================================
# Reset
# ================================================================

# rst_n is asynchronous at the pin and enters the two-flop synchroniser
# alone. Its path is bounded without clock latency, so the first stage
# sits beside the pin and sees the edge within the cycle it arrives.
# The zero input delay only stops check_setup reporting the port.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]

# A hold check against clk means nothing for an asynchronous edge, and
# the synchroniser absorbs an edge that lands inside the window.
set_false_path -hold -from [get_ports rst_n]
