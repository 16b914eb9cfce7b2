# ============================================================================
# bcm_top_shift.sdc : top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# Through the root mux and every divider bypass, scan_clk reaches every flop.
# The lanes' timing views carry no bypass arc, so scan_clk also starts at each
# lane's clk_div4_o pin, from where the channel takes it back into
# clk_div4_i.
create_clock -name scan_clk -period 10000 \
    [concat [get_ports scan_clk] [get_pins {u_lane0/clk_div4_o u_lane1/clk_div4_o u_lane2/clk_div4_o u_lane3/clk_div4_o}]]

# The forwarded clock outputs carry scan_clk through the top divider's bypass,
# so they are clocks of their own, as in functional mode.
create_generated_clock -name scan_clk_w -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_ports clk_div4_w]
create_generated_clock -name scan_clk_n -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_ports clk_div4_n]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the root mux passes scan_clk and the divider bypasses pass the
# root clock, so every flop is on scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: the scan flops take scan_in and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_w scan_clk_n}]
set_clock_uncertainty -hold  8   [get_clocks {scan_clk scan_clk_w scan_clk_n}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Sign-off counts the lane's abstracts as typical-only views too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */bcm_lane]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */bcm_lane]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# Left out when timing views are written (SDC_TIMING_VIEWS set), because an
# abstract would count the clock port's driver into every arc.
if {![info exists ::env(SDC_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]
set data_in    [delete_from_list [all_inputs -no_clocks] [get_ports {clk_root scan_mode scan_en}]]

set data_out   [delete_from_list [all_outputs] [get_ports {clk_div4_w clk_div4_n}]]

set_input_delay  {*}$scan_clock -max 5000 $data_in
set_input_delay  {*}$scan_clock -min 0    $data_in
set_output_delay {*}$scan_clock -max 5000 $data_out
set_output_delay {*}$scan_clock -min 0    $data_out
