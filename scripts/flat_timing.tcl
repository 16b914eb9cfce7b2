# ============================================================================
# flat_timing.tcl : flat timing of the top and its four lanes
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
# Each level's netlist and parasitics come from one sign-off run, so that
# they belong to the same layout.
set mode          [setting MODE          func]
set top_signoff   [setting TOP_SIGNOFF   build/signoff/bcm_top]
set lane_signoff  [setting LANE_SIGNOFF  build/signoff/bcm_lane]
set top_netlist   $top_signoff/layout/final.v
set lane_netlist  $lane_signoff/layout/final.v
set top_spef_dir  $top_signoff/parasitics
set lane_spef_dir $lane_signoff/parasitics
set corner        [setting CORNER        ss]
set report_file   [setting REPORT        build/bcm_top/flat_timing_${mode}_$corner.rpt]
set lanes         {u_lane0 u_lane1 u_lane2 u_lane3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every input must be there: a missing netlist or parasitics file stops the
# run with an error rather than timing on estimates.
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not '$mode'"
}

# One corner a session: with several loaded, a generated clock's latency
# mixes the corners.
if {$corner ni $corner_names} {
  error "CORNER must be one of $corner_names, not '$corner'"
}
set corner_names [list $corner]
set inputs [list $top_netlist $lane_netlist constraints/bcm_top_$mode.sdc]
foreach corner $corner_names {
  lappend inputs $top_spef_dir/$corner_tag($corner).spef $lane_spef_dir/$corner_tag($corner).spef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat timing input missing or empty: $file"
  }
}

define_corners {*}$corner_names
read_libs [concat $lane_macros $top_macros] $corner_names
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bcm_top

foreach corner $corner_names {
  set tag $corner_tag($corner)
  read_spef -corner $corner $top_spef_dir/$tag.spef
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $lane_spef_dir/$tag.spef
  }
}

# A net that the parasitics miss would be timed on no wire at all.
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

# The top's constraints, with the clocks that the lanes' own constraints
# make inside each lane, under the lane's name.
set ::clock_tree_built 1

# The shift constraints start scan_clk again at each lane's clk_div4_o pin,
# because the lane's view has no path through its bypass. The flat netlist
# has that path, so those pins are dropped as sources here.
rename create_clock sdc_create_clock
proc create_clock {args} {
  set kept {}
  foreach object [lindex $args end] {
    if {![string match u_lane*/clk_div4_o [get_full_name $object]]} { lappend kept $object }
  }
  sdc_create_clock {*}[lrange $args 0 end-1] $kept
}
read_sdc constraints/bcm_top_$mode.sdc
rename create_clock ""
rename sdc_create_clock create_clock
if {$mode eq "func"} {
  foreach lane $lanes {
    set index [string index $lane end]
    create_generated_clock -name clk_div2_lane$index -source [get_ports clk_root] -divide_by 2 \
      [get_pins $lane/u_clk_div.g_div2.u_div2_mux.u_clk_ao/Y]
    set_clock_uncertainty -setup 75 [get_clocks clk_div2_lane$index]
    set_clock_uncertainty -hold  8  [get_clocks clk_div2_lane$index]
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc worst {paths} {
  if {[llength $paths] == 0} { return "" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set failing 0
set report [open $report_file w]
puts $report "Flat timing, mode $mode"
puts $report "  top:   $top_netlist, $top_spef_dir"
puts $report "  lanes: $lane_netlist, $lane_spef_dir"
puts $report ""
puts $report [format "%-16s %-4s %12s %12s" clock corner "setup (ps)" "hold (ps)"]
foreach corner $corner_names {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set row {}
    foreach delay {max min} {
      set slack [worst [find_timing_paths -path_group $name -scene $corner -path_delay $delay \
                          -group_path_count 1 -sort_by_slack]]
      if {$slack ne "" && $slack < 0} { incr failing }
      lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    }
    puts $report [format "%-16s %-4s %12s %12s" $name $corner {*}$row]
  }
}

# The tap pins carry each lane's widest crossing, from the west ports into
# the tap capture registers behind the clk_div4 loop.
puts $report ""
puts $report [format "%-16s %-4s %12s %12s" "tap pins" corner "setup (ps)" "hold (ps)"]
set tap_pins [get_pins u_lane*/tap_*]
if {[llength $tap_pins] == 0} {
  close $report
  error "no tap pins found on the lanes"
}
foreach lane $lanes {
  foreach corner $corner_names {
    set row {}
    foreach delay {max min} {
      set slack [worst [find_timing_paths -through [get_pins $lane/tap_*] -scene $corner \
                          -path_delay $delay -group_path_count 1 -sort_by_slack]]
      if {$slack eq ""} {
        close $report
        error "no timed path through $lane/tap_* at $corner"
      }
      if {$slack < 0} { incr failing }
      lappend row [format %.1f $slack]
    }
    puts $report [format "%-16s %-4s %12s %12s" $lane $corner {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion and skew through the hierarchy
# ----------------------------------------------------------------------------

# Arrival at every register clock pin of a clock, the lanes' included, as
# the mean of early and late, from the clk_root port. The limits are the
# specification's: 600 ps to clk_root sinks, 700 ps to divided sinks, and
# 100 ps of skew within a domain across the levels.
set limit(clk_root) 600
set limit(divided)  700
set limit(skew)     100
set clock_failing 0
if {$mode eq "func"} {
  puts $report ""
  puts $report [format "%-16s %-4s %7s %10s %10s %10s %8s" clock corner sinks earliest latest mean skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set values {}
    foreach pin $pins {
      # SRAMs and the dividers' registers are clocked apart on purpose, as in
      # the lane's own clock report.
      if {[get_property [$pin instance] is_macro]} { continue }
      if {[string match *u_clk_div.* [get_full_name $pin]]} { continue }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} { continue }
      lappend values [expr {($early + $late) / 2.0}]
    }
    if {[llength $values] == 0} { continue }
    set values [lsort -real $values]
    set low  [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set insertion_limit [expr {$name eq "clk_root" ? $limit(clk_root) : $limit(divided)}]
    set ok [expr {$high <= $insertion_limit && $high - $low <= $limit(skew)}]
    if {!$ok} { incr clock_failing }
    puts $report [format "%-16s %-4s %7d %10.1f %10.1f %10.1f %8.1f %s" $name $corner [llength $values] \
                    $low $high $mean [expr {$high - $low}] [expr {$ok ? "PASS" : "FAIL"}]]
  }
}
close $report

file delete -force [file rootname $report_file]_paths.rpt
foreach corner $corner_names {
  report_checks -path_delay max -scene $corner -group_path_count 3 -format full_clock \
    >> [file rootname $report_file]_paths.rpt
  report_checks -path_delay min -scene $corner -group_path_count 3 -format full_clock \
    >> [file rootname $report_file]_paths.rpt
}
puts [exec cat $report_file]

if {$failing > 0 || $clock_failing > 0} {
  puts "FAIL $failing negative slacks and $clock_failing clock limits missed in flat timing, mode $mode"
  exit 1
}
