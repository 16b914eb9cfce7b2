# ============================================================================
# bcm_lane_shift.sdc : lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# The top drives scan_clk into clk_root and, through this lane's divider
# bypass and the channel, back into clk_div4_i. As clk_div4_i in the
# functional mode, the returning clock is a primary clock of its own,
# scan_clk_i, in scan_clk's phase, whose source latency is the loop (below).
# The sign-off configuration declares it related to scan_clk, so that the
# chain segments through the tap registers are timed as one domain.
create_clock -name scan_clk   -period 10000 [get_ports clk_root]
create_clock -name scan_clk_i -period 10000 [get_ports clk_div4_i]

# scan_clk forwarded to the channel through the clk_div4 bypass. The port is
# a clock output, as in the functional mode: timed as data, its falling edge
# would be checked against the next rising edge as if it were a launch.
create_generated_clock -name scan_clk_div4_o -source [get_pins u_clk_div.u_div4_mux.u_clk_ao/Y] \
    -master_clock scan_clk -divide_by 1 [get_ports clk_div4_o]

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

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_i scan_clk_div4_o}]
set_clock_uncertainty -hold  8   [get_clocks {scan_clk scan_clk_i scan_clk_div4_o}]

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

# scan_clk comes back on clk_div4_i through the same loop as clk_div4 in the
# functional mode, so scan_clk_i takes the loop as its source latency:
# scan_clk_div4_o's arrival at its port plus the channel wire, measured at the
# session's first corner once the tree is built. Without it the tap registers
# would launch a whole loop early into the gearbox.
set channel_delay 5
set loop_latency  0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {scan_clk scan_clk_div4_o}]
    set port_pin [sta::get_port_pin [get_ports clk_div4_o]]
    if {[info commands ::clock_arrival::at_vertex] ne ""} {
        # OpenSTA: the helper's vertex walk, at the session's own corner,
        # once the arrivals are up to date
        sta::worst_slack_cmd max
        set found [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise 1]
        if {![dict exists $found scan_clk_div4_o]} {
            error "no rising scan_clk_div4_o arrival at its port"
        }
        set seconds [lindex [dict get $found scan_clk_div4_o] 1]
        set early [sta::time_sta_ui $seconds]
        set late  $early
    } else {
        set scene_option {}
        if {[llength [sta::scenes]] > 1} {
            set scene_option [list -scene [[lindex [sta::scenes] 0] name]]
        }
        with_output_to_variable arrival {report_arrival {*}$scene_option -digits 3 [get_ports clk_div4_o]}
        if {![regexp {\(scan_clk_div4_o \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            error "no rising scan_clk_div4_o arrival at its port: $arrival"
        }
    }
    set loop_latency [expr {($early + $late) / 2 + $channel_delay}]
}
set_clock_latency -source $loop_latency [get_clocks scan_clk_i]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

# The taps are captured on scan_clk_i, as on clk_div4_i in the functional
# mode, and count from its mean arrival; the other inputs from scan_clk's.
set scan_clock [at_mean_arrival scan_clk]
set tap_clock  [at_mean_arrival scan_clk_i]
set tap_ports  [get_ports {tap_c_* tap_s_*}]
set data_in    [all_inputs -no_clocks]
set data_in    [delete_from_list $data_in [get_ports {scan_mode scan_en}]]
set data_in    [delete_from_list $data_in $tap_ports]

set_input_delay  {*}$tap_clock  -max 5000 $tap_ports
# As in the functional mode, the tap hold also holds from the clk_div4_i
# pin's own edge, which the top's view of the lane takes as the register.
# With several corners loaded, the session's first one, as for the loop.
if {[catch {mean_clock_arrival scan_clk_i} tap_mean]} {
    set tap_mean [mean_clock_arrival scan_clk_i [[lindex [sta::scenes] 0] name]]
}
set tap_tree [expr {$tap_mean - $loop_latency}]
set_input_delay  {*}$tap_clock  -min [expr {-max(0.0, $tap_tree)}] $tap_ports
set data_out   [delete_from_list [all_outputs] [get_ports clk_div4_o]]

set_input_delay  {*}$scan_clock -max 5000 $data_in
set_input_delay  {*}$scan_clock -min 0    $data_in
set_output_delay {*}$scan_clock -max 5000 $data_out
set_output_delay {*}$scan_clock -min 0    $data_out
