# ============================================================================
# lane_insertion.tcl : lane clk_root insertion from its pin
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads

set corner   $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/bcm_lane/final/bcm_lane.def"}]
set out_file $::env(OUTPUT)

read_lefs $lane_macros
read_libs $lane_macros $corner
read_def $def_file

source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The top drives each lane pin from a strong trunk buffer, so the pin gets an
# ideal edge here, as in the lane's timing views, and not the SDC's BUFx2
# driver, which adds its own delay and a slow slew into the lane's root.
set ::env(SDC_TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc mean_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk_root \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_root arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The same clk_root sinks as flat timing counts: no SRAM, no divider
# register, and none of the divided clocks' registers, which the timer also
# lists under clk_root.
set divided_sinks [dict create]
foreach pin [all_registers -clock [get_clocks {clk_div2 clk_div4_i}] -edge_triggered -clock_pins] {
  dict set divided_sinks [get_full_name $pin] 1
}

set pin_arrival [mean_arrival [get_ports clk_root]]
set insertions {}
set unrouted {}
foreach pin [all_registers -clock [get_clocks clk_root] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $divided_sinks $name] || [string match u_clk_div.* $name]} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  if {[[$iterm getNet] getWire] eq "NULL"} { dict set unrouted [[$iterm getNet] getName] 1 }
  lappend insertions [expr {[mean_arrival $pin] - $pin_arrival}]
}
if {[llength $insertions] == 0} {
  error "no clk_root register clock pins in $def_file"
}

# The extractor gives an unrouted net no wire at all and only warns, so a
# placed lane would pass with short figures.
if {[dict size $unrouted] > 0} {
  error "[dict size $unrouted] clock nets without routed wires in $def_file, such as [lindex [dict keys $unrouted] 0]"
}

# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

set earliest [tcl::mathfunc::min {*}$insertions]
set latest   [tcl::mathfunc::max {*}$insertions]
set mean     [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]

set file [open $out_file.new w]
puts $file "# clk_root insertion (ps) from the lane's clk_root pin to its registers,"
puts $file "# ideal edge at the pin, mean of early and late, derates included"
puts $file "# written by scripts/lane_insertion.tcl from $def_file"
puts $file [format "%-10s %s"   corner   $corner]
puts $file [format "%-10s %d"   sinks    [llength $insertions]]
puts $file [format "%-10s %.1f" earliest $earliest]
puts $file [format "%-10s %.1f" mean     $mean]
puts $file [format "%-10s %.1f" latest   $latest]
close $file
file rename -force $out_file.new $out_file
puts [exec cat $out_file]
