# ============================================================================
# final.tcl : top fill, checks and final views
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]
set route_db   [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$build_dir/eco.odb"}]
set final_dir  $build_dir/final
file mkdir $final_dir

define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lane_views/bcm_lane_$corner.lib
}
read_db $route_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The lane's fill list, decaps up to DECAPx10 first: with two-site fillers
# only, the top's empty rows took 1.4 million instances, and the database
# that sign-off builds from the DEF grew to 416 MB.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/final_check.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
file delete -force $build_dir/final_drc.rpt
drt::check_drc -output_file $build_dir/final_drc.rpt
if {![file exists $build_dir/final_drc.rpt]} {
  lappend failures "the router's check wrote no report"
} else {
  set file [open $build_dir/final_drc.rpt]
  set markers [regexp -all -line {violation type} [read $file]]
  close $file
  if {$markers > 0} { lappend failures "$markers router markers" }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/final_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $final_dir/bcm_top.odb
write_def     $final_dir/bcm_top.def
write_verilog $final_dir/bcm_top.v

if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL $failure" }
  utl::error FLW 95 "[llength $failures] final checks failed"
}
