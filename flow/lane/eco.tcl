# ============================================================================
# eco.tcl : lane hold ECO on the routed database, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]
set corner    $::env(CORNER)
set input     $::env(INPUT_DB)
set output    $::env(OUTPUT_DB)
set label     [file rootname [file tail $sdc_file]]_$corner
set mode      $::env(MODE)
set scan_enable_case [expr {$mode eq "shift" ? 1 : 0}]

# The hold repair after the tree timed estimated wires. This round times the
# routed ones, from the parasitics that the previous round or the routing
# stage extracted, since extraction in this session would drop the router's
# patches before the database is written.
read_libs $lane_macros $corner
read_db $input

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
# The tap inputs need over 100 ps of hold each; a delay cell gives that in
# three cells instead of eight buffers.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set_routing_layers -signal $routing_layers(lane) -clock $clock_layers(lane)
set_signoff_parts -noise_cures 0

read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "Tap clock loop at %s (%s): %.1f ps" $corner [file tail $sdc_file] $loop_latency]
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the new buffers may move: the routed cells are locked around the
# legalization and set free again after it.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells_before [llength [$block getInsts]]

# Hold buffers load the flops' outputs, and the routed scan_en tree is
# slower than its estimate, so slews are repaired first in every round, with
# the case on scan_en lifted as in the routing stage.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis $scan_enable_case [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "ECO $label: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/eco_${label}_drc.rpt -verbose 1
# The router's own count is read from a fresh check of the whole block,
# because the return of detailed_route is not a violation count.
file delete -force $build_dir/eco_${label}_check.rpt
drt::check_drc -output_file $build_dir/eco_${label}_check.rpt
if {![file exists $build_dir/eco_${label}_check.rpt]} {
  utl::error FLW 61 "the router's check wrote no report at $label"
}
set file [open $build_dir/eco_${label}_check.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 60 "$violations router violations after the ECO at $label"
}

write_db $output
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
report_worst_slack -min
report_worst_slack -max
report_tns -min
