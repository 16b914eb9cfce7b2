# ============================================================================
# eco.tcl : routed top repair, one mode a session
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set mode       $::env(MODE)
set corner     $::env(CORNER)
set sdc_file   $::env(SDC)
set input      $::env(INPUT_DB)
set output     $::env(OUTPUT_DB)
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]

# One corner a session: with both loaded, the divided clocks take the slow
# corner's latency up to their dividers at the fast one too, and hold repair
# chased about 900 misses that one corner alone does not have.
set corner_names [list $corner]
define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lane_views/bcm_lane_$corner.lib
}
read_db $input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(top) -clock $clock_layers(top)
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
set ::clock_tree_built 1

proc worst_slacks {label} {
  global corner_names
  set row [list $label]
  foreach corner $corner_names {
    foreach delay {max min} {
      set paths [find_timing_paths -scene $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend row [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "-"}]
    }
  }
  return $row
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

# The earlier stages repaired the functional mode on estimated wires. The
# functional round repairs setup on the extracted ones. In shift mode the
# register port's inputs and the lanes' outputs reach registers whose clock
# comes through the divider bypass and the root mux, which asks a few tens of
# ps more hold, so the shift round adds hold buffers.
set rows {}
# Extracted parasitics go to the timer through a SPEF file.
proc extract {file} {
  global platform_dir corner_names
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner $corner_names { read_spef -corner $corner $file }
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract $build_dir/eco_${mode}_${corner}_before.spef
lappend rows [worst_slacks "$mode, routed"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
global_route -start_incremental
# The hold margin covers what sign-off's extraction reads above this one's,
# which was up to 12 ps on these paths.
if {$mode eq "func" && $corner eq "ss"} {
  repair_timing -setup -setup_margin 5
}
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_${mode}_${corner}_drc.rpt -verbose 1
set added [expr {[llength [$block getInsts]] - $cells_before}]

extract $build_dir/eco_${mode}_${corner}_after.spef
lappend rows [worst_slacks "$mode, after"]

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

file delete -force $build_dir/eco_${mode}_${corner}_check.rpt
drt::check_drc -output_file $build_dir/eco_${mode}_${corner}_check.rpt
if {![file exists $build_dir/eco_${mode}_${corner}_check.rpt]} {
  utl::error FLW 96 "the router's check wrote no report"
}
set file [open $build_dir/eco_${mode}_${corner}_check.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file

set report [open $build_dir/eco_${mode}_${corner}.rpt w]
puts $report "Worst slack (ps) on extracted wires, all clocks, $mode mode at $corner"
puts $report [format "%-16s %10s %10s" "" "setup" "hold"]
foreach row $rows { puts $report [format "%-16s %10s %10s" {*}$row] }
puts $report ""
puts $report "Cells added: $added"
puts $report "Router violations: $violations"
close $report
puts [exec cat $build_dir/eco_${mode}_${corner}.rpt]

write_db $output

if {$violations > 0} {
  utl::error FLW 97 "$violations router violations after the ECO"
}
