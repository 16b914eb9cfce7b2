# ============================================================================
# cts.tcl : lane clock trees, SRAM clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]

define_corners {*}$corner_names
read_libs $lane_macros $corner_names
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
set ::clock_tree_built 0
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(lane) -clock $clock_layers(lane)

# The crosstalk cures buffer nets that no limit of the lane asks for.
set_signoff_parts -noise_cures 0

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Divider registers off the tree
# ----------------------------------------------------------------------------

# The registers behind the divided clocks are clocked from the clk_root pin
# itself, ahead of the tree, so that the divided trees can start early and
# end close to the clk_root sinks.
set root_net [[$block findBTerm clk_root] getNet]
set divider_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[string first / [get_full_name $source]] < 0} { continue }
    foreach start [get_fanin -to $source -startpoints_only] {
      set name [get_full_name $start]
      if {[string match */CLK $name]} {
        set iterm [sta::sta_to_db_pin $start]
        if {[$iterm getNet] eq $root_net && $iterm ni $divider_pins} { lappend divider_pins $iterm }
      }
    }
  }
}

# The bypass muxes' clk_root inputs stay on the pin as well. On the tree they
# would make every divided sink a whole clk_root insertion late in shift mode,
# where the muxes pass clk_root, and the shift paths into the divided domains
# would need hold buffers by the thousand.
set bypass_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[string first / [get_full_name $source]] < 0} { continue }
    foreach iterm [[[sta::sta_to_db_pin $source] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $root_net && $iterm ni $bypass_pins} {
        lappend bypass_pins $iterm
      }
    }
  }
}

foreach iterm $divider_pins {
  puts "divider register [[$iterm getInst] getName] on the clk_root pin"
  $iterm disconnect
}
foreach iterm $bypass_pins {
  puts "bypass mux [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the clk_root pin"
  $iterm disconnect
}

# The divider's registers and the gates up to the clock sources are made
# strong, since their delay counts into every divided sink and the tap loop.
proc swap_strong {inst} {
  global divider_cells
  set name [[$inst getMaster] getName]
  foreach {pattern strong} $divider_cells {
    if {[string match $pattern $name] && $name ne $strong} {
      $inst swapMaster [[ord::get_db] findMaster $strong]
      puts "  [$inst getName]: $name -> $strong"
    }
  }
}
foreach iterm $divider_pins {
  swap_strong [$iterm getInst]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[string first / [get_full_name $source]] < 0} { continue }
    foreach cell [get_fanin -to $source -only_cells -levels 3] {
      if {[get_full_name $cell] ne ""} { swap_strong [sta::sta_to_db_inst $cell] }
    }
  }
}

# ----------------------------------------------------------------------------
# Divider beside the clock pins
# ----------------------------------------------------------------------------

# The placer left the divider about 70 um east of the clk_root pin and 40 um
# east of clk_div4_o, so the tap clock loop ran that wire twice. Its
# registers, muxes and select inverters are moved between the two pins; the
# clk_div2 tree then starts a little further from its sinks, which costs
# less than the loop gains.
set root_pin_box [[$block findBTerm clk_root] getBBox]
set loop_pin_box [[$block findBTerm clk_div4_o] getBBox]
set divider_x    [expr {([$root_pin_box xMin] + [$loop_pin_box xMin]) / 2}]
set row_step     [[[ord::get_db] findMaster $tap_cell] getHeight]
set divider_y    [expr {[$root_pin_box yMin] - 2 * $row_step}]
set divider_pitch [expr {round(1.5 * $dbu)}]

set divider_group {}
foreach iterm $divider_pins { lappend divider_group [$iterm getInst] }
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[string first / [get_full_name $source]] < 0} { continue }
    set mux [[sta::sta_to_db_pin $source] getInst]
    lappend divider_group $mux
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match INV* [[[$other getInst] getMaster] getName]]} {
          lappend divider_group [$other getInst]
        }
      }
    }
  }
}
set slot 0
foreach inst [lsort -unique $divider_group] {
  $inst setLocation [expr {$divider_x + ($slot % 4) * $divider_pitch}] \
    [expr {$divider_y - ($slot / 4) * $row_step}]
  $inst setPlacementStatus PLACED
  puts "divider cell [$inst getName] beside the clock pins"
  incr slot
}

# ----------------------------------------------------------------------------
# Tap clock loop driver
# ----------------------------------------------------------------------------

# The port buffer of clk_div4_o goes next to its pin, because the loop's
# wire then runs once from the divider to the pin. It is a strong buffer,
# and the builder puts no root buffer of its own ahead of it, which had
# added a stage to a net with a single load.
set loop_port [$block findBTerm clk_div4_o]
foreach iterm [[$loop_port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set pin_box [$loop_port getBBox]
    set driver [$iterm getInst]
    puts "  [$driver getName]: [[$driver getMaster] getName] -> $loop_driver"
    $driver swapMaster [[ord::get_db] findMaster $loop_driver]
    $driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [[$driver getMaster] getHeight]}]
    $driver setPlacementStatus PLACED
    set_cts_config -skip_nets [list [[[$driver findITerm A] getNet] getName]]
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Every tree is built as short as it can be: the trees are evened out by
# delay at their roots below, not by the builder. BUFx16f joins the buffer
# list to keep the tap tree shallow, because its latency is repaired as hold
# on each of the 1,293 tap inputs.
clock_tree_synthesis -buf_list [concat $clock_buffers BUFx16f_ASAP7_75t_SL] -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -useful_skew 0 -apply_ndr half -no_tree_balance
report_cts -out_file $build_dir/cts_tree.rpt

# The divider registers and the bypass muxes hang on one buffer of their own
# beside them, behind the pin. On the pin itself they load the port's driver,
# whose slew at their clock pins broke the clock-pin limit.
set divider_clock_buffer BUFx12f_ASAP7_75t_SL
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_clock_buffer] \
                      divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $root_net
[$divider_buffer findITerm Y] connect $divider_net
set sum_x 0
set sum_y 0
foreach iterm $divider_pins {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
$divider_buffer setLocation [expr {$sum_x / [llength $divider_pins]}] [expr {$sum_y / [llength $divider_pins]}]
$divider_buffer setPlacementStatus PLACED
foreach iterm [concat $divider_pins $bypass_pins] {
  $iterm connect $divider_net
}

# ----------------------------------------------------------------------------
# Tree insertion
# ----------------------------------------------------------------------------

# The SDC measures the tap clock's loop, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean latency at SS over about 400 of the clock's register pins. The timer
# lists clk_div2's registers under clk_root too, behind the divider register,
# so the registers of the clocks named in others are left out.
proc mean_latency {clock {others {}}} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $others] > 0} {
    set skip [dict create]
    foreach pin [all_registers -clock [get_clocks $others] -edge_triggered -clock_pins] {
      dict set skip [get_full_name $pin] 1
    }
    set kept {}
    foreach pin $pins {
      if {![dict exists $skip [get_full_name $pin]]} { lappend kept $pin }
    }
    set pins $kept
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [rise_arrival [lindex $pins $index]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Delay buffers go in ahead of a tree's root buffer, one at a time, until
# its input is late enough.
proc delay_root {root_input delay name} {
  global clock_delay_buffer
  set start [rise_arrival $root_input]
  set count 0
  while {[rise_arrival $root_input] - $start < $delay - 8.0 && $count < 20} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_input \
      -buffer_name ${name}_delay -net_name ${name}_delay
    estimate_parasitics -placement
    incr count
  }
  return $count
}

proc root_input {clock} {
  set net [get_nets -of_objects [lindex [get_property $clock sources] 0]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match clkbuf_0_* [get_full_name $pin]]} { return $pin }
  }
  error "no root buffer on [get_full_name $net]"
}

set root_mean [mean_latency clk_root {clk_div2 clk_div4_i}]
set div2_mean [mean_latency clk_div2]
set tap_mean  [mean_latency clk_div4_i]
puts [format "Tree latency at SS before insertion: clk_root %.1f, clk_div2 %.1f, clk_div4_i %.1f ps" \
        $root_mean $div2_mean $tap_mean]

# clk_root's sinks end a lag ahead of the divided ones. The tap tree is left
# as built, ahead of clk_div2: a delay at its root would be held on every tap
# input, where the gearbox crossing pays it on half as many word registers,
# behind their half select.
set divided_mean [expr {max($div2_mean, $tap_mean)}]
foreach {clock mean} [list clk_div2 $div2_mean clk_root [expr {$root_mean + $divided_clock_lag}]] {
  set delay [expr {$divided_mean - $mean}]
  if {$delay > 8.0} {
    set added [delay_root [root_input [get_clocks $clock]] $delay $clock]
    puts [format "%s: %d delay buffers for %.1f ps" $clock $added $delay]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM takes the tree net, within reach of its clock pin, whose arrival
# is closest to the lead before the mean of the registers that drive its
# inputs. The lead gives the SRAM's 50 ps of input hold.
# An SRAM's clock pin loads as much as fifty flops, so each net takes one
# SRAM at most and its driver is made a strong buffer. Two SRAMs on one BUFx4
# held the branch below it back by 100 ps.
set sram_clock_nets {}
foreach {inst root_net} $sram_clocks {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $clock_pin} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      set time [rise_arrival $start]
      if {$time ne ""} { lappend arrivals $time }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]

  set best ""
  set best_gap 1e30
  foreach buffer [$block getInsts] {
    if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
    set box [$buffer getBBox]
    if {hypot([$box xCenter] - $x, [$box yCenter] - $y) / $dbu > $sram_clock_reach} { continue }
    set output [get_pins [$buffer getName]/Y]
    if {![sta::is_clock $output]} { continue }
    if {[[$buffer findITerm Y] getNet] in $sram_clock_nets} { continue }
    set time [rise_arrival $output]
    if {$time eq ""} { continue }
    set gap [expr {abs($time - $target)}]
    if {$gap >= $best_gap} { continue }

    # Only the ungated clk_root tree, like the net that the pin left: no clock
    # gate or divider may stand between the buffer and the pin.
    set ungated 1
    foreach cell [get_fanin -to [get_pins [$buffer getName]/A] -only_cells] {
      set master [get_property $cell ref_name]
      if {![string match BUF* $master] && ![string match INV* $master] && [get_full_name $cell] ne ""} {
        set ungated 0
      }
    }
    set starts [get_fanin -to [get_pins [$buffer getName]/A] -startpoints_only]
    if {$ungated && [llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq [$root_net getName]} {
      set best [[$buffer findITerm Y] getNet]
      set best_gap $gap
      set best_time $time
    }
  }
  if {$best eq ""} {
    utl::warn FLW 50 "no tree net within reach of [$inst getName]; it goes back on [$root_net getName]"
    set best $root_net
    set best_time 0
  }
  $clock_pin connect $best
  if {$best ne $root_net} {
    lappend sram_clock_nets $best
    foreach iterm [$best getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[lsearch -exact [concat $clock_root_buffer [lrange $clock_buffers end end]] \
             [[$driver getMaster] getName]] < 0} {
        puts "  [$driver getName]: [[$driver getMaster] getName] -> [lindex $clock_buffers end]"
        $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
      }
    }
  }
  puts [format "SRAM %s: inputs from %d registers at %.1f ps, clock on %s at %.1f ps" \
          [$inst getName] [llength $arrivals] [expr {$target + $sram_clock_lead}] [$best getName] $best_time]
}

# ----------------------------------------------------------------------------
# Divider reset branch
# ----------------------------------------------------------------------------

# The divider's registers capture ahead of the tree, so the rst paths into
# them have the least setup of all rst loads. Their gates take rst from a
# port buffer of their own: behind the shared one, hold buffers for the
# other rst loads had added 113 ps to these paths.
set reset_net [[$block findBTerm rst] getNet]
set divider_gates {}
foreach iterm $divider_pins {
  foreach cell [get_fanin -to [get_pins [[$iterm getInst] getName]/D] -only_cells -levels 3] {
    lappend divider_gates [sta::sta_to_db_inst $cell]
  }
}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set shared_net [[[$iterm getInst] findITerm Y] getNet]
  if {$shared_net eq "NULL"} { continue }
  set moved {}
  foreach load [$shared_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] in $divider_gates} { lappend moved $load }
  }
  if {[llength $moved] == 0} { continue }
  set reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] divider_reset_buffer]
  set reset_branch [odb::dbNet_create $block divider_reset]
  [$reset_buffer findITerm A] connect $reset_net
  [$reset_buffer findITerm Y] connect $reset_branch
  $reset_buffer setLocation {*}[[[lindex $moved 0] getInst] getLocation]
  $reset_buffer setPlacementStatus PLACED
  foreach load $moved {
    $load disconnect
    $load connect $reset_branch
  }
  puts "divider reset: [llength $moved] gate inputs on divider_reset_buffer"
  break
}

# The tap clock's loop and the port budgets follow the final trees.
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Tree latency at SS: clk_root %.1f, clk_div2 %.1f, clk_div4_i %.1f ps" \
        [mean_latency clk_root {clk_div2 clk_div4_i}] [mean_latency clk_div2] [mean_latency clk_div4_i]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_stage_slack $build_dir/cts_before_repair.rpt
# Hold is repaired one corner at a time by hold.tcl, because the tap clock's
# loop takes the session's first corner.

# The tree builder and timing repair move clock gates away from the scan_en
# buffers placed for them, and repair_design passes a net under case analysis
# by, so the case on scan_en is lifted while it runs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# No buffer removal, which can take out a port buffer
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose -report_file_name $build_dir/cts_check.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage_slack $build_dir/cts.rpt
report_clock_latency
report_checks -path_delay max -scene ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $build_dir/cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock >> $build_dir/cts_paths.rpt
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/cts_setup.odb
