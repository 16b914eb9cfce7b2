# ============================================================================
# picture.tcl : picture of the final top layout
# ============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                        : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set lane_views   [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $lane_views/bcm_lane.lef
read_def $build_dir/final/bcm_top.def

gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1400 $build_dir/final.png
