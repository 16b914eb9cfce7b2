# ============================================================================
# abstract.tcl : top routed LEF and timing view, one corner
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_top_func.sdc"}]
set corner     $::env(CORNER)
if {$corner ni $view_corners} {
  utl::error FLW 50 "CORNER must be one of $view_corners"
}
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session, with the lane's view of the same corner: with
# several loaded, the fast view would carry the slow clock-to-output.
read_libs $top_macros $corner
read_liberty $lane_views/bcm_lane_$corner.lib
read_db $build_dir/final/bcm_top.odb

source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# SDC_TIMING_VIEWS drops set_driving_cell, which the model would count into
# every arc through the clock port.
set ::env(SDC_TIMING_VIEWS) 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_timing_model -library_name bcm_top_$corner -cell_name bcm_top $views_dir/bcm_top_$corner.lib

# ----------------------------------------------------------------------------
# Forwarded clock arcs
# ----------------------------------------------------------------------------

# The model has no arc from clk_root to the forwarded clocks clk_div4_w and
# clk_div4_n, so a chip's generated clocks on them would start a whole
# insertion and divider early. Each gets a clock-to-output arc with the delay
# and slew measured here, as the lane's clk_div4_o does.
proc forwarded_clock_arc {port corner} {
  with_output_to_variable arrival {report_arrival -digits 3 [get_ports $port]}
  if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> rise_early rise_late]
      || ![regexp "\\($port v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> fall_early fall_late]} {
    utl::error FLW 51 "no $port arrival at its port: $arrival"
  }
  # The falling edge follows a later clk_root edge, half the divided period on.
  set half_period [expr {[get_property [get_clocks $port] period] / 2}]
  set rise_delay  [expr {($rise_early + $rise_late) / 2}]
  set fall_delay  [expr {($fall_early + $fall_late) / 2 - $half_period}]
  set rise_slew   [get_property [get_ports $port] slew_max_rise]
  set fall_slew   [get_property [get_ports $port] slew_max_fall]
  puts [format "clk_root to %s at %s: rise %.1f ps, fall %.1f ps, slew %.1f and %.1f ps" \
          $port $corner $rise_delay $fall_delay $rise_slew $fall_slew]
  return [format {      timing() {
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
}

set file [open $views_dir/bcm_top_$corner.lib]
set text [read $file]
close $file
foreach port {clk_div4_w clk_div4_n} {
  set arc   [forwarded_clock_arc $port $corner]
  set start [string first "pin(\"$port\") " $text]
  set limit [string first "max_capacitance" $text $start]
  set end   [string first "\n" $text $limit]
  if {$start < 0 || $limit < 0 || $end < 0} {
    utl::error FLW 52 "no $port pin in the written view"
  }
  set text "[string range $text 0 $end]$arc[string range $text [expr {$end + 1}] end]"
}
set file [open $views_dir/bcm_top_$corner.lib w]
puts -nonewline $file $text
close $file

# The LEF does not depend on the corner; the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bcm_top.lef
}
