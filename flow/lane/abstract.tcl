# ============================================================================
# abstract.tcl : lane placed-stage LEF and timing view, one corner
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
read_db $build_dir/place.odb

# The SDC leaves out set_driving_cell under SDC_TIMING_VIEWS, because the
# model would count the clock port's driver into every arc.
set ::env(SDC_TIMING_VIEWS) 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bcm_lane_$corner -cell_name bcm_lane $views_dir/bcm_lane_$corner.lib

# The LEF does not depend on the corner; the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bcm_lane.lef
}
