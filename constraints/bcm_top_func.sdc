# ============================================================================
# bcm_top_func.sdc : top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_root
# ----------------------------------------------------------------------------

create_clock -name clk_root -period 1250 [get_ports clk_root]

# ----------------------------------------------------------------------------
# Divided clocks
# ----------------------------------------------------------------------------

# The top's own clk_div4, on the AO22 of its bypass mux, one gate after the
# divider register, because a generated clock on a register output stops the
# tree builder. The register is the only live input of the mux in this mode.
create_generated_clock -name clk_div4 -source [get_ports clk_root] -divide_by 4 \
    [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y]

# Each lane's clk_div4 leaves on its clk_div4_o pin and returns through the
# channel into clk_div4_i, which clocks the lane's tap capture.
foreach lane {0 1 2 3} {
    # Lane divider output, a pin of the hardened lane.
    create_generated_clock -name clk_div4_lane$lane -source [get_ports clk_root] -divide_by 4 \
        [get_pins u_lane$lane/clk_div4_o]
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# clk_div4 forwarded to the MACs (west) and the register master (north).
create_generated_clock -name clk_div4_w -source [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y] \
    -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_w]
create_generated_clock -name clk_div4_n -source [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y] \
    -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_n]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the root mux passes clk_root and the divider bypasses pass
# the divider registers.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: no shift, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set div4_clocks [get_clocks {clk_div4 clk_div4_lane* clk_div4_w clk_div4_n}]

set_clock_uncertainty -setup 37.5 [get_clocks clk_root]
set_clock_uncertainty -setup 150  $div4_clocks
set_clock_uncertainty -hold  8    [all_clocks]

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
# Taps (west, each lane's clk_div4)
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    set tap_clock [at_mean_arrival clk_div4_lane$lane]
    set tap_ports [get_ports tap${lane}_*]
    set_input_delay {*}$tap_clock -max 2500 $tap_ports
    set_input_delay {*}$tap_clock -min 0    $tap_ports
}

# ----------------------------------------------------------------------------
# Merged outputs (east, clk_root)
# ----------------------------------------------------------------------------

set root_clock [at_mean_arrival clk_root]
set out_ports  [get_ports {out*_tvalid out*_tdata* out*_tkeep* out*_tlast out*_tid out*_tuser*}]

set_output_delay {*}$root_clock -max 550 $out_ports
set_output_delay {*}$root_clock -min 0   $out_ports

set_input_delay {*}$root_clock -max 550 [get_ports out*_tready]
set_input_delay {*}$root_clock -min 0   [get_ports out*_tready]

# ----------------------------------------------------------------------------
# Register port (north, clk_div4)
# ----------------------------------------------------------------------------

set reg_clock [at_mean_arrival clk_div4]
set reg_in    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_out   [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clock -max 2000 $reg_in
set_input_delay  {*}$reg_clock -min 0    $reg_in
set_output_delay {*}$reg_clock -max 2000 $reg_out
set_output_delay {*}$reg_clock -min 0    $reg_out

# ----------------------------------------------------------------------------
# Reset and scan (north, clk_root)
# ----------------------------------------------------------------------------

set_input_delay  {*}$root_clock -max 625 [get_ports {rst scan_in*}]
set_input_delay  {*}$root_clock -min 0   [get_ports {rst scan_in*}]
set_output_delay {*}$root_clock -max 625 [get_ports scan_out*]
set_output_delay {*}$root_clock -min 0   [get_ports scan_out*]

# scan_in drives only lane 0's scan_in pins, whose timing view keeps the
# SI setup arc that scan_en = 0 disables inside the lane. Setup from these
# ports is cut and hold is kept. The equivalence checks prove the netlist
# equal to the RTL, which reads no scan_in, with scan_en = 0.
set_false_path -setup -from [get_ports scan_in*]
