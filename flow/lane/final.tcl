# ============================================================================
# final.tcl : lane fill, final DEF, netlist and GDS
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set input     [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "$build_dir/route.odb"}]
set final_dir $build_dir/final
file mkdir $final_dir

read_libs $lane_macros ss
read_db $input

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $final_dir/check_placement.rpt

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $final_dir/bcm_lane.odb
write_def     $final_dir/bcm_lane.def
write_verilog $final_dir/bcm_lane.v
write_verilog -include_pwr_gnd $final_dir/bcm_lane.pg.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the technology LEF relative to the DEF's folder, so it gets
# a run-time copy of the platform's technology file with absolute paths.
set tech_in  [open $platform_dir/KLayout/asap7.lyt]
set tech     [read $tech_in]
close $tech_in
set lefs "<lef-files>$tech_lef</lef-files>"
foreach flavor $vt_flavors {
  append lefs "<lef-files>$platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef</lef-files>"
}
foreach macro $lane_macros {
  append lefs "<lef-files>$platform_dir/lef/$macro.lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lefs tech
set tech_out [open $final_dir/asap7.lyt w]
puts $tech_out $tech
close $tech_out

set cell_gds {}
foreach flavor $vt_flavors {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# fakeram_256x128 has no drawn view; it stays an empty cell in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec $::env(KLAYOUT) -zz -rd design_name=bcm_lane -rd in_def=$final_dir/bcm_lane.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
  -rd tech_file=$final_dir/asap7.lyt -rd out_file=$final_dir/bcm_lane.gds \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# OpenROAD can't read this database, so it draws the picture from the DEF.
set picture [open $final_dir/picture.tcl w]
puts $picture "read_lef $tech_lef"
foreach flavor $vt_flavors {
  puts $picture "read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
}
foreach macro $lane_macros {
  puts $picture "read_lef $platform_dir/lef/$macro.lef"
}
puts $picture "read_def $final_dir/bcm_lane.def"
puts $picture "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $picture "save_image -resolution 0.1 $final_dir/bcm_lane.png"
close $picture
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit $final_dir/picture.tcl >@ stdout 2>@ stderr
