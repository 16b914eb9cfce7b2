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

# ----------------------------------------------------------------------------
# Divider arc
# ----------------------------------------------------------------------------

# The model has no arc from clk_root to clk_div4_o, so the top's generated
# clocks on that pin would start with no latency, a whole lane insertion and
# divider early. The arc is added as a clock-to-output arc with the delay and
# slew measured here, so that the top propagates the lane's divided clock.
with_output_to_variable arrival {report_arrival -digits 3 [get_ports clk_div4_o]}
if {![regexp {\(clk_div4_o \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> rise_early rise_late]
    || ![regexp {\(clk_div4_o v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $arrival -> fall_early fall_late]} {
  utl::error FLW 41 "no clk_div4_o arrival at its port: $arrival"
}
# The falling edge follows a later clk_root edge, half the divided period on.
set half_period [expr {[get_property [get_clocks clk_div4_o] period] / 2}]
set rise_delay  [expr {($rise_early + $rise_late) / 2}]
set fall_delay  [expr {($fall_early + $fall_late) / 2 - $half_period}]
set rise_slew  [get_property [get_ports clk_div4_o] slew_max_rise]
set fall_slew  [get_property [get_ports clk_div4_o] slew_max_fall]
puts [format "clk_root to clk_div4_o at %s: rise %.1f ps, fall %.1f ps, slew %.1f and %.1f ps" \
        $corner $rise_delay $fall_delay $rise_slew $fall_slew]

set arc [format {      timing() {
        related_pin : "clk_root";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(scalar) {
          values("%.3f");
        }
        cell_fall(scalar) {
          values("%.3f");
        }
        rise_transition(scalar) {
          values("%.3f");
        }
        fall_transition(scalar) {
          values("%.3f");
        }
      }
} $rise_delay $fall_delay $rise_slew $fall_slew]

set file [open $views_dir/bcm_lane_$corner.lib]
set text [read $file]
close $file
set start [string first {pin("clk_div4_o") } $text]
set limit [string first "max_capacitance" $text $start]
set end   [string first "\n" $text $limit]
if {$start < 0 || $limit < 0 || $end < 0} {
  utl::error FLW 42 "no clk_div4_o pin in the written view"
}
set file [open $views_dir/bcm_lane_$corner.lib w]
puts -nonewline $file "[string range $text 0 $end]$arc[string range $text [expr {$end + 1}] end]"
close $file

# The LEF does not depend on the corner; the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bcm_lane.lef
}
