# ============================================================================
# flat_model.tcl : timing model of the flat top, one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set top_signoff  [setting TOP_SIGNOFF  build/signoff/bcm_top]
set lane_signoff [setting LANE_SIGNOFF build/signoff/bcm_lane]
set corner       [setting CORNER       ss]
set output_dir   [setting OUTPUT_DIR   build/bcm_top/views_flat]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$corner ni $corner_names} {
  error "CORNER must be one of $corner_names, not '$corner'"
}
set tag $corner_tag($corner)
set inputs [list $top_signoff/layout/final.v $lane_signoff/layout/final.v \
              $top_signoff/parasitics/$tag.spef $lane_signoff/parasitics/$tag.spef]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat model input missing or empty: $file"
  }
}

read_libs [concat $lane_macros $top_macros] $corner
read_verilog $lane_signoff/layout/final.v
read_verilog $top_signoff/layout/final.v
link_design bcm_top

read_spef $top_signoff/parasitics/$tag.spef
foreach lane $lanes {
  read_spef -path $lane $lane_signoff/parasitics/$tag.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {[Uu]nannotated[^0-9]*([0-9]+)} $annotation -> missing]} {
  error "parasitic annotation report not understood:\n$annotation"
}
if {$missing > 0} {
  error "$missing nets without parasitics: the netlists and the parasitics differ"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The same constraints as the top's views, without set_driving_cell, and
# each lane's clk_div2 from the lane's own constraints.
set ::env(SDC_TIMING_VIEWS) 1
read_sdc constraints/bcm_top_func.sdc
foreach lane $lanes {
  set index [string index $lane end]
  create_generated_clock -name clk_div2_lane$index -source [get_ports clk_root] -divide_by 2 \
    [get_pins $lane/u_clk_div.g_div2.u_div2_mux.u_clk_ao/Y]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name bcm_top_flat_$corner -cell_name bcm_top \
  $output_dir/bcm_top_flat_$corner.lib

# Forwarded clocks, measured as the view's added arcs are
set file [open $output_dir/forwarded_$corner.txt w]
foreach port {clk_div4_w clk_div4_n} {
  with_output_to_variable arrival {report_arrival -digits 3 [get_ports $port]}
  if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> rise_early rise_late]
      || ![regexp "\\($port v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> fall_early fall_late]} {
    close $file
    error "no $port arrival at its port: $arrival"
  }
  # The view's arc holds the later of rise and fall, the fall taken half a
  # divided period back.
  set half_period [expr {[get_property [get_clocks $port] period] / 2}]
  set rise [expr {($rise_early + $rise_late) / 2}]
  set fall [expr {($fall_early + $fall_late) / 2 - $half_period}]
  puts $file [format "%s %.3f" $port [expr {max($rise, $fall)}]]
}
close $file
