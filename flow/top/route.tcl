# ============================================================================
# route.tcl : top global and detailed routing on M1 to M7
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_top_func.sdc"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]

define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lane_views/bcm_lane_$corner.lib
}
read_db $build_dir/cts.odb
set block [ord::get_db_block]

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(top) -clock $clock_layers(top)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, so detailed routing
# never starts on an overflowed design.
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# As in the tree stage, tap hold is left to the lane while its view has no
# arc into clk_div4_o.
proc has_timing_arcs {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$at + 5}]]
  return [expr {$at >= 0 && [string first "timing()" [string range $text $at $next]] >= 0}]
}
if {![has_timing_arcs $lane_views/bcm_lane_ss.lib clk_div4_o]} {
  set_false_path -hold -to [get_pins u_lane*/tap_*]
}

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Worst setup and hold slack by clock, as the repairs saw them
set report [open $build_dir/route.rpt w]
puts $report [format "%-16s %-4s %10s %12s %8s %10s %12s %8s" clock corner \
                "setup (ps)" "TNS (ps)" failing "hold (ps)" "TNS (ps)" failing]
foreach corner $corner_names {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set row [list $name $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $name -scene $corner -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
      }
      lappend row $worst $total $failing
    }
    puts $report [format "%-16s %-4s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
  }
}
close $report
puts [exec cat $build_dir/route.rpt]
report_checks -path_delay max -scene ss -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $build_dir/route_paths.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

file delete -force $build_dir/route_check.rpt
drt::check_drc -output_file $build_dir/route_check.rpt
if {![file exists $build_dir/route_check.rpt]} {
  utl::error FLW 91 "the router's check wrote no report"
}
set file [open $build_dir/route_check.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file
puts "Router violations: $violations"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v

if {$violations > 0} {
  utl::error FLW 90 "$violations router violations remain"
}
