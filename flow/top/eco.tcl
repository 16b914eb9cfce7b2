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
# Clock balance through the hierarchy
# ----------------------------------------------------------------------------

# Every change from here on is routed incrementally.
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# The tree step balances the top's registers against the lanes on estimated
# wires and the lanes' views, which this session also reads, so it cannot
# see how the routed levels meet. Flat timing measures it, and this step
# removes stages of the delay chain at the top tree's root to match. With
# the LVT top tree of R11 it removed two. On the SLVT tree of R17 with no
# trim, and the M7 straps at 5.4 um of R18, flat timing read the top's
# registers at 540.0 to 611.7 ps (mean 575.0) against the lanes' 508.0 to
# 587.9 ps (means 533.5 to 554.8) at SS. One stage is removed. A new top
# tree needs the trim measured again with flat timing.
set top_clock_trim 1

proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk_root \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 98 "no clk_root arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^top_clock_delay_([0-9]+)$} [$inst getName] -> index]} { lappend chain [list $index $inst] }
}
set chain [lsort -integer -index 0 $chain]
if {$mode eq "func" && $corner eq "ss" && [llength $chain] == 0} {
  set balance "Clock balance: no top_clock_delay chain at the top tree's root, nothing removed"
  puts $balance
}
if {$mode eq "func" && $corner eq "ss" && [llength $chain] > 0} {
  # A chain no longer than the trim goes whole, and its input net then
  # drives the top tree's root.
  set trim [expr {min($top_clock_trim, [llength $chain])}]
  set chain_driver [[[[lindex $chain 0 1] findITerm A] getNet] getFirstOutput]
  set chain_start [get_pins [[$chain_driver getInst] getName]/[[$chain_driver getMTerm] getName]]
  set before [clock_arrival [get_pins [[lindex $chain end 1] getName]/Y]]
  # The last stages go: their loads move to the net ahead of them.
  for {set step 0} {$step < $trim} {incr step} {
    set inst    [lindex $chain end-$step 1]
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    # The tree step made the chain dont_touch; it stays so once trimmed.
    $inst setDoNotTouch 0
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $held
    }
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch 1
    if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
  }
  if {$trim < [llength $chain]} {
    set after [clock_arrival [get_pins [[lindex $chain end-$trim 1] getName]/Y]]
  } else {
    set after [clock_arrival $chain_start]
  }
  set balance [format "Clock balance: %d of %d top_clock_delay stages removed, chain end at %.1f ps, was %.1f ps" \
                 $trim [llength $chain] $after $before]
  puts $balance
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The routed scan_en tree is slower than its estimate (sign-off read up to
# 0.3 ps over the 320 ps limit at SS), so slews are repaired first in every
# round, with the case on scan_en lifted so that its tree is seen, as in the
# lane's rounds.
# The clock network stays out of it: unheld, the first such round sized the
# clk_root port's buffer down and strung four slew buffers behind it, which
# put about 150 ps on every clock sink.
proc hold_clock_network {} {
  set held {}
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  foreach name {scan_clk} { lappend nets [$block findNet $name] }
  foreach net $nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}
set held [hold_clock_network]
set scan_enable_case [expr {$mode eq "shift" ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis $scan_enable_case [get_ports scan_en]
foreach object $held { $object setDoNotTouch 0 }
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
if {[info exists balance]} { puts $report $balance }
puts $report "Router violations: $violations"
close $report
puts [exec cat $build_dir/eco_${mode}_${corner}.rpt]

write_db $output

if {$violations > 0} {
  utl::error FLW 97 "$violations router violations after the ECO"
}
