# ============================================================================
# hold.tcl : lane hold repair at one corner and mode
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]
set corner    $::env(CORNER)
set input     $::env(INPUT_DB)
set output    $::env(OUTPUT_DB)
set label     [file rootname [file tail $sdc_file]]_$corner

# One corner a session: the SDC measures the tap clock's loop at it, and the
# loop is shorter at FF than at SS. The mode is the SDC's, so the shift
# sessions load the shift SDC.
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

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Tap clock loop at %s (%s): %.1f ps" $corner [file tail $sdc_file] $loop_latency]

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/hold_${label}_check.rpt
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns -min

write_db $output
if {[info exists ::env(OUTPUT_DEF)]} {
  write_def $::env(OUTPUT_DEF)
}
