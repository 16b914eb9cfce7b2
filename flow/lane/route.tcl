# ============================================================================
# route.tcl : lane global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]

define_corners {*}$corner_names
read_libs $lane_macros $corner_names
read_db $build_dir/cts.odb

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(lane) -clock $clock_layers(lane)
set_signoff_parts -noise_cures 0

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack $build_dir/route_global.rpt

# Setup only: hold was repaired at each corner after the tree, and the
# tap clock's loop is that of the session's first corner. Buffer removal is
# off because it can take out a port buffer and leave logic on the port.
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Setup repair moves and resizes cells, clock gates too, so slews are
# repaired again on the routes. The case on scan_en is lifted for it, as
# after the tree, and a tenth of each limit is kept for the extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $build_dir/route_check.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_slack $build_dir/route_global_repaired.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set violations [detailed_route -check_only]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/route.odb
write_def $build_dir/route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
report_stage_slack $build_dir/route.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock > $build_dir/route_paths.rpt
report_design_area
