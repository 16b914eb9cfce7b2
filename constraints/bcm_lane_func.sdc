# ============================================================================
# bcm_lane_func.sdc : lane partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_root
# ----------------------------------------------------------------------------

create_clock -name clk_root -period 1250 [get_ports clk_root]

# ----------------------------------------------------------------------------
# Divided clocks
# ----------------------------------------------------------------------------

# Defined on the AO22 of each bypass mux, one gate after the divider
# register, because a generated clock on a register output stops the tree
# builder. The register is the only live input of the mux in this mode.
create_generated_clock -name clk_div2 -source [get_ports clk_root] -divide_by 2 \
    [get_pins u_clk_div.g_div2.u_div2_mux.u_clk_ao/Y]

# Same as above, for the divide-by-4 output that leaves on clk_div4_o.
create_generated_clock -name clk_div4 -source [get_ports clk_root] -divide_by 4 \
    [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y]

# clk_div4 forwarded to the channel, so that the lane's port is a clock output
# with its own clock and no data endpoint.
create_generated_clock -name clk_div4_o -source [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y] \
    -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_o]

# ----------------------------------------------------------------------------
# Tap clock
# ----------------------------------------------------------------------------

# clk_div4_i is clk_div4 back from clk_div4_o through the channel, a loop that
# has no path inside the lane. It is a primary clock in clk_div4's phase, and
# its source latency is the loop: clk_div4_o's arrival at its port plus the
# channel wire, measured below at the session's first corner once the tree
# is built. The tap to gearbox crossing is then timed with the tap registers'
# real clock instead of one that starts at the port a divider's latency early,
# which would ask for hold buffers on every tap bit. A generated clock can't
# carry a source latency of its own, so the sign-off configuration declares
# clk_div4_i related to clk_root. Early and late take the mean arrival,
# because flat timing gives the shared root and divider path its CRPR credit.
create_clock -name clk_div4_i -period 5000 -waveform {0 2500} [get_ports clk_div4_i]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the bypass muxes pass the divider registers.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: no shift, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 37.5 [get_clocks clk_root]
set_clock_uncertainty -setup 75   [get_clocks clk_div2]
set_clock_uncertainty -setup 150  [get_clocks {clk_div4 clk_div4_i clk_div4_o}]
set_clock_uncertainty -hold  8    [all_clocks]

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
# Tap clock loop
# ----------------------------------------------------------------------------

# Measured after the case analysis and the port load, which both set
# clk_div4_o's arrival.
set channel_delay 5
set loop_latency  0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_root clk_div2 clk_div4 clk_div4_o}]
    set port_pin [sta::get_port_pin [get_ports clk_div4_o]]
    if {[info commands ::clock_arrival::at_vertex] ne ""} {
        # OpenSTA: the helper's vertex walk, at the session's own corner,
        # once the arrivals are up to date
        sta::worst_slack_cmd max
        set found [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise 1]
        if {![dict exists $found clk_div4_o]} {
            error "no rising clk_div4_o arrival at its port"
        }
        set seconds [lindex [dict get $found clk_div4_o] 1]
        set early [sta::time_sta_ui $seconds]
        set late  $early
    } else {
        set scene_option {}
        if {[llength [sta::scenes]] > 1} {
            set scene_option [list -scene [[lindex [sta::scenes] 0] name]]
        }
        with_output_to_variable arrival {report_arrival {*}$scene_option -digits 3 [get_ports clk_div4_o]}
        if {![regexp {\(clk_div4_o \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            error "no rising clk_div4_o arrival at its port: $arrival"
        }
    }
    set loop_latency [expr {($early + $late) / 2 + $channel_delay}]
}
set_clock_latency -source $loop_latency [get_clocks clk_div4_i]

# ----------------------------------------------------------------------------
# Taps (west, clk_div4_i)
# ----------------------------------------------------------------------------

set tap_clock [at_mean_arrival clk_div4_i]
set tap_ports [get_ports {tap_c_* tap_s_*}]

set_input_delay {*}$tap_clock -max 2600 $tap_ports
# The top sees the lane through its timing view, whose registers are the
# clk_div4_i pin, so the tap hold must also hold from the pin's own edge.
# The minimum delay therefore counts back from the mean to the pin by the
# lane's tap tree, which makes the view's tap hold arcs about zero.
# With several corners loaded, the session's first one, as for the loop.
if {[catch {mean_clock_arrival clk_div4_i} tap_mean]} {
    set tap_mean [mean_clock_arrival clk_div4_i [[lindex [sta::scenes] 0] name]]
}
set tap_tree [expr {$tap_mean - $loop_latency}]
set_input_delay {*}$tap_clock -min [expr {-max(0.0, $tap_tree)}] $tap_ports

# ----------------------------------------------------------------------------
# Output stream (east, clk_root)
# ----------------------------------------------------------------------------

set root_clock [at_mean_arrival clk_root]
set out_ports  [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tid out_tuser*}]

set_output_delay {*}$root_clock -max 1050 $out_ports
set_output_delay {*}$root_clock -min 0    $out_ports

set_input_delay {*}$root_clock -max 650 [get_ports out_tready]
set_input_delay {*}$root_clock -min 0   [get_ports out_tready]

# ----------------------------------------------------------------------------
# Table, register bus, resets, scan (north, clk_root)
# ----------------------------------------------------------------------------

set north_in  [get_ports {tbl_req_c_ready tbl_req_s_ready tbl_rsp_* rbus_req rbus_we rbus_addr* \
                          rbus_wdata* rst srst scan_in*}]
set north_out [get_ports {tbl_req_c_valid tbl_req_c_data* tbl_req_s_valid tbl_req_s_data* \
                          rbus_ack rbus_rdata* srst_busy scan_out*}]

set_input_delay  {*}$root_clock -max 625 $north_in
set_input_delay  {*}$root_clock -min 0   $north_in
set_output_delay {*}$root_clock -max 625 $north_out
set_output_delay {*}$root_clock -min 0   $north_out
