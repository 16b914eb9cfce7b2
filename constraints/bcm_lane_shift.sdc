# ============================================================================
# bcm_lane_shift.sdc : lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# The top drives scan_clk into clk_root and, through this lane's divider
# bypass and the channel, back into clk_div4_i. One clock on both ports keeps
# the chain segments through the tap registers in one domain.
create_clock -name scan_clk -period 10000 [get_ports {clk_root clk_div4_i}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the divider bypass muxes pass clk_root, so every flop is on
# scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: the scan flops take scan_in and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# Left out when the timing views are written (SDC_TIMING_VIEWS set), because
# the abstract would count the clock port's driver into every arc.
if {![info exists ::env(SDC_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]
set data_in    [all_inputs -no_clocks]
set data_in    [delete_from_list $data_in [get_ports {scan_mode scan_en}]]

# clk_div4_o carries scan_clk through the divider bypass and is bounded like
# the data outputs.
set data_out   [all_outputs]

set_input_delay  {*}$scan_clock -max 5000 $data_in
set_input_delay  {*}$scan_clock -min 0    $data_in
set_output_delay {*}$scan_clock -max 5000 $data_out
set_output_delay {*}$scan_clock -min 0    $data_out
