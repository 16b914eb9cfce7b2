# ============================================================================
# abstract.tcl : lane routed LEF and timing view, one corner
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]
set corner    $::env(CORNER)
if {$corner ni $view_corners} {
  utl::error FLW 40 "CORNER must be one of $view_corners"
}
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session: with several loaded, every view would carry the slow
# clock-to-output and hide hold at the top.
read_libs $lane_macros $corner
read_db $build_dir/final/bcm_lane.odb

source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The SDC leaves out set_driving_cell under SDC_TIMING_VIEWS, because the
# model would count the clock port's driver into every arc. The tap clock's
# loop stays out of the view as well (no ::clock_tree_built), since the top
# times the loop through its own channel.
set ::env(SDC_TIMING_VIEWS) 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_timing_model -library_name bcm_lane_$corner -cell_name bcm_lane $views_dir/bcm_lane_$corner.lib

# The LEF does not depend on the corner; the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bcm_lane.lef
}
