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
# chased about 900 misses that one corner alone does not have. The last
# round, which sets the hold delay of the out*_tready inputs only, loads both
# (CORNER ss+ff): those paths run from a clk_root port to a clk_root pin of a
# lane and pass no divider, so both corners time them right.
set corner_names [split $corner +]
define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach lib_corner $corner_names {
  read_liberty -corner $lib_corner $lane_views/bcm_lane_$lib_corner.lib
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

# The tree step balances the top's registers against the lanes and sets the
# common delay at the root on estimated wires, so the functional round at SS
# sets both chains again on the extracted wires. A lane's registers are
# predicted as its clk_root pin's arrival here plus the lane's own insertion
# from that pin, which the lane build measures on its routed wires
# (insertion_ss.rpt). The view's clock tree path can't stand in for it,
# because it gives only the latest path from the pin.
set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/bcm_lane"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set insertion_target 600
set most_added       4
# The top's divided registers are set 20 ps inside the range in which a
# divided sink may lie (600 ps as the clk_root sinks to 700 ps through a
# divider).
set divided_low      620
set divided_high     680

proc lane_insertion {file} {
  if {![file readable $file]} {
    utl::error FLW 91 "lane insertion figure missing: $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set figure [dict create]
  foreach key {sinks earliest mean latest} {
    if {![regexp -line "^$key +(\[-0-9.\]+)\$" $text -> value]} {
      utl::error FLW 92 "no '$key' figure in $file"
    }
    dict set figure $key $value
  }
  return $figure
}

proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    utl::error FLW 93 "no clk_root arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's clk_root sinks as flat timing counts them: no SRAM, no divider
# register and no clk_div4 register.
proc top_register_arrivals {} {
  set divided [dict create]
  foreach pin [all_registers -clock [get_clocks clk_div4] -edge_triggered -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
  set values {}
  foreach pin [all_registers -clock [get_clocks clk_root] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [$pin instance] is_macro] || [string match u_clk_div.* $name]} { continue }
    if {[dict exists $divided $name]} { continue }
    lappend values [mean_arrival $pin]
  }
  if {[llength $values] == 0} { utl::error FLW 94 "no clk_root register clock pins at the top" }
  return $values
}

# The top's own clk_div4 registers; the lanes' are behind their views.
proc top_divided_arrivals {} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk_div4] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    lappend values [mean_arrival $pin]
  }
  if {[llength $values] == 0} { utl::error FLW 110 "no clk_div4 register clock pins at the top" }
  return $values
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Lanes' registers from their pins and the lane's figure, and the top's own,
# as earliest, latest and mean, and the mean over the sinks of both levels
proc clock_balance {figure_file} {
  global lanes
  set figure [lane_insertion $figure_file]
  set pins [lmap lane $lanes { mean_arrival [get_pins $lane/clk_root] }]
  lassign [spread $pins] pin_low pin_high pin_mean
  set lane_low  [expr {$pin_low + [dict get $figure earliest]}]
  set lane_high [expr {$pin_high + [dict get $figure latest]}]
  set lane_mean [expr {$pin_mean + [dict get $figure mean]}]
  set lane_count [expr {[llength $lanes] * [dict get $figure sinks]}]
  set top_values [top_register_arrivals]
  set top_count [llength $top_values]
  lassign [spread $top_values] top_low top_high top_mean
  set mean [expr {($lane_count * $lane_mean + $top_count * $top_mean) / ($lane_count + $top_count)}]
  set lines [list \
    [format "  lane figure %s: %.1f to %.1f ps, mean %.1f" $figure_file \
       [dict get $figure earliest] [dict get $figure latest] [dict get $figure mean]] \
    [format "  lane pins %.1f to %.1f ps, mean %.1f" $pin_low $pin_high $pin_mean] \
    [format "  lane registers %.1f to %.1f ps, mean %.1f (target of the top's registers)" \
       $lane_low $lane_high $lane_mean] \
    [format "  top registers %.1f to %.1f ps, mean %.1f" $top_low $top_high $top_mean] \
    [format "  clk_root through both levels %.1f to %.1f ps, skew %.1f, mean %.1f (target %d at SS)" \
       [expr {min($top_low, $lane_low)}] [expr {max($top_high, $lane_high)}] \
       [expr {max($top_high, $lane_high) - min($top_low, $lane_low)}] $mean $::insertion_target]]
  return [dict create lines $lines lane_low $lane_low lane_high $lane_high lane_mean $lane_mean \
            top_low $top_low top_high $top_high top_mean $top_mean mean $mean \
            top_share [expr {double($top_count) / ($lane_count + $top_count)}]]
}

# Scores compare item by item, the first one that differs deciding
proc ranks_before {score other} {
  foreach new $score old $other {
    if {$new < $old - 1e-6} { return 1 }
    if {$new > $old + 1e-6} { return 0 }
  }
  return 0
}

proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk_root \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 98 "no clk_root arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc delay_chain {prefix} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> index]} { lappend chain [list $index $inst] }
  }
  return [lsort -integer -index 0 $chain]
}

# Mean delay of one stage, from the net ahead of the chain to its end
proc stage_delay {chain} {
  set driver [[[[lindex $chain 0 1] findITerm A] getNet] getFirstOutput]
  set start [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set end [clock_arrival [get_pins [[lindex $chain end 1] getName]/Y]]
  return [expr {($end - [clock_arrival $start]) / [llength $chain]}]
}

# The last stages go: their loads move to the net ahead of them. A chain no
# longer than the count goes whole, and its input net then drives what the
# chain drove.
proc remove_stages {chain count} {
  for {set step 0} {$step < $count} {incr step} {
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
}

# Added stages follow an instance and take over its output's loads, at its
# place until the legalizer moves them.
proc append_stages {last prefix next_index count} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set out_net [[$last findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set name "${prefix}[expr {$next_index + $step}]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $out_net setDoNotTouch 0
    [$inst findITerm A] connect $out_net
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $load setDoNotTouch $held
    }
    $inst setLocation {*}[$last getLocation]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    $out_net setDoNotTouch 1
    if {[$out_net getWire] ne "NULL"} { odb::dbWire_destroy [$out_net getWire] }
    set last $inst
  }
}

# A buffer ahead of one load, at its driver's place until the legalizer
# moves it, and its removal
proc insert_ahead {load master name {at driver}} {
  set block [ord::get_db_block]
  set in_net [$load getNet]
  set driver [$in_net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 107 "no driver ahead of [$load getName]" }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  set sink [$load getInst]
  set held [$sink isDoNotTouch]
  set net_held [$in_net isDoNotTouch]
  $sink setDoNotTouch 0
  $in_net setDoNotTouch 0
  $load disconnect
  $load connect $net
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  $in_net setDoNotTouch $net_held
  $sink setDoNotTouch $held
  set place [expr {$at eq "load" ? $sink : [$driver getInst]}]
  $inst setLocation {*}[$place getLocation]
  $inst setPlacementStatus PLACED
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
  return $inst
}

proc remove_ahead {inst load} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set lane [$load getInst]
  set held [$lane isDoNotTouch]
  $lane setDoNotTouch 0
  set net_held [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  $load disconnect
  $load connect $in_net
  $in_net setDoNotTouch $net_held
  $lane setDoNotTouch $held
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set chain      [delay_chain top_clock_delay_]
set root_chain [delay_chain clock_root_delay_]

# At FF the balance is only logged.
if {$mode eq "func" && $corner ne "ss"} {
  set figures [clock_balance $lane_build/insertion_$corner.rpt]
  set balance [join [concat [list "Clock balance at $corner, top chain of [llength $chain] and root chain of\
                                   [llength $root_chain] stages kept:"] \
                       [dict get $figures lines]] \n]
  puts $balance
}

if {$mode eq "func" && $corner eq "ss"} {
  set figures [clock_balance $lane_build/insertion_$corner.rpt]
  set lines [dict get $figures lines]
  set div_before [top_divided_arrivals]

  # Each count, from four stages added to the whole chain removed, moves the
  # top's registers by that many stages. The count taken gives the least
  # skew through both levels, then the fewest changes.
  set trim 0
  set stage 0.0
  if {[llength $chain] > 0} {
    set stage [stage_delay $chain]
    set best ""
    for {set count -$most_added} {$count <= [llength $chain]} {incr count} {
      set shift [expr {$count * $stage}]
      set low   [expr {min([dict get $figures top_low] - $shift, [dict get $figures lane_low])}]
      set high  [expr {max([dict get $figures top_high] - $shift, [dict get $figures lane_high])}]
      set score [list [expr {$high - $low}] [expr {abs($count)}]]
      if {$best eq "" || [ranks_before $score [lindex $best 1]]} {
        set best [list $count $score $low $high]
      }
    }
    lassign $best trim score predicted_low predicted_high
    if {$trim > 0} {
      remove_stages $chain $trim
    } elseif {$trim < 0} {
      append_stages [lindex $chain end 1] top_clock_delay_ [expr {[lindex $chain end 0] + 1}] [expr {-$trim}]
    }
    lappend lines [format "  top chain of %d stages of %.1f ps: %s %d, predicted clk_root %.1f to %.1f ps, skew %.1f" \
                     [llength $chain] $stage [expr {$trim < 0 ? "added" : "removed"}] [expr {abs($trim)}] \
                     $predicted_low $predicted_high [expr {$predicted_high - $predicted_low}]]
  } else {
    lappend lines "  no top chain: the top's registers are left where they are"
  }

  # The root chain moves every sink of both levels alike, so it takes the
  # mean through both levels to the target once the balance is set.
  set predicted [expr {[dict get $figures mean] - $trim * $stage * [dict get $figures top_share]}]
  set root_stage [expr {[llength $root_chain] ? [stage_delay $root_chain] : $stage}]
  if {$root_stage > 0} {
    set best ""
    for {set count -[llength $root_chain]} {$count <= $most_added} {incr count} {
      set mean  [expr {$predicted + $count * $root_stage}]
      set score [list [expr {abs($mean - $insertion_target)}] [expr {abs($count)}]]
      if {$best eq "" || [ranks_before $score [lindex $best 1]]} {
        set best [list $count $score $mean]
      }
    }
    lassign $best root_count score root_mean
    if {$root_count < 0} {
      remove_stages $root_chain [expr {-$root_count}]
    } elseif {$root_count > 0} {
      if {[llength $root_chain]} {
        set last [lindex $root_chain end 1]
        set next_index [expr {[lindex $root_chain end 0] + 1}]
      } else {
        set last [$block findInst u_root_mux.u_clk_ao]
        set next_index 0
      }
      append_stages $last clock_root_delay_ $next_index $root_count
    }
    lappend lines [format "  root chain of %d stages of %.1f ps: %s %d, predicted mean %.1f ps (target %d)" \
                     [llength $root_chain] $root_stage [expr {$root_count < 0 ? "removed" : "added"}] \
                     [expr {abs($root_count)}] $root_mean $insertion_target]
  } else {
    utl::warn FLW 95 "no delay chain to measure a stage by: the root chain is left as it is"
    lappend lines "  no chain to measure a stage by: root chain left as it is"
    set root_count 0
  }

  # The top's own clk_div4 registers hang behind the divider's tap, which
  # follows the top chain, so trimming that chain for the clk_root balance
  # moves them too (R31: 579.1 to 609.3 ps at SS in flat timing, under the
  # 600 ps at which a divided sink may start). Delay buffers ahead of the
  # tap set them apart from the clk_root registers: the fewest that bring
  # them 20 ps inside the range of 600 to 700 ps.
  lassign [spread $div_before] div_low div_high div_mean
  set div_chain [delay_chain divider_clock_delay_]
  set div_shift [expr {-$trim * $stage + $root_count * $root_stage}]
  # A chain of one stage is measured with the wire from the top chain to it,
  # which a stage added at the tap does not have (R34: 56.0 ps against about
  # 28 ps, and the registers came 55 ps short), so it takes the top chain's
  # stage instead.
  set div_stage [expr {[llength $div_chain] > 1 ? [stage_delay $div_chain] : ($stage > 0 ? $stage : $root_stage)}]
  set best ""
  for {set count -[llength $div_chain]} {$count <= $most_added + 4} {incr count} {
    set low  [expr {$div_low  + $div_shift + $count * $div_stage}]
    set high [expr {$div_high + $div_shift + $count * $div_stage}]
    set outside [expr {max(0.0, $divided_low - $low) + max(0.0, $high - $divided_high)}]
    set score [list $outside [expr {abs($count)}]]
    if {$best eq "" || [ranks_before $score [lindex $best 1]]} {
      set best [list $count $score $low $high]
    }
  }
  lassign $best div_count score div_low_predicted div_high_predicted
  if {$div_count < 0} {
    remove_stages $div_chain [expr {-$div_count}]
  } elseif {$div_count > 0} {
    set tap_input [[$block findInst divider_clock_tap] findITerm A]
    for {set step 0} {$step < $div_count} {incr step} {
      set index [expr {[llength $div_chain] ? [lindex $div_chain end 0] + 1 + $step : $step}]
      set inst [insert_ahead $tap_input $clock_delay_buffer divider_clock_delay_$index load]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  lappend lines [format "  top clk_div4 registers %.1f to %.1f ps, mean %.1f, before the change" $div_low $div_high $div_mean]
  lappend lines [format "  divider chain of %d stages of %.1f ps: %s %d, predicted clk_div4 registers %.1f to %.1f ps (range %d to %d)" \
                   [llength $div_chain] $div_stage [expr {$div_count < 0 ? "removed" : "added"}] [expr {abs($div_count)}] \
                   $div_low_predicted $div_high_predicted $divided_low $divided_high]

  set after_figures [clock_balance $lane_build/insertion_$corner.rpt]
  set balance [join [concat [list "Clock balance at $corner:"] $lines \
                       [list "  after the change, before routing:"] [lrange [dict get $after_figures lines] 3 end]] \n]
  puts $balance
}

# ----------------------------------------------------------------------------
# Port hold budgets through both levels
# ----------------------------------------------------------------------------

# The SDC counts the clk_root port budgets from the register nearest the mean
# clk_root arrival. Here the lanes are timing views whose registers are not
# seen, so that register is one of the top's, and a top register that drives
# an output shares most of its clock path with it: reconvergence pessimism
# then gives back about 24 ps of hold at FF. In flat timing the lanes'
# registers make the mean, the reference is a lane register, and the shared
# path ends at the root (R24: scan_out[0] at FF, -7.2 ps flat against +30.6
# ps here). In the functional rounds the outputs timed against clk_root are
# therefore also held against the lane's clk_root pin nearest the lanes'
# mean, with the lane's own insertion from the lane build's figure at its
# late derate, as flat timing sees them.
set port_budget ""
if {$mode eq "func"} {
  set figure [lane_insertion $lane_build/insertion_$corner.rpt]
  set pins [lmap lane $lanes { get_pins $lane/clk_root }]
  set arrivals [lmap pin $pins { mean_arrival $pin }]
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set reference ""
  foreach pin $pins arrival $arrivals {
    if {$reference eq "" || abs($arrival - $pin_mean) < $nearest} {
      set reference $pin
      set nearest [expr {abs($arrival - $pin_mean)}]
    }
  }
  set inside [expr {[dict get $figure mean] * (1.0 + $ocv_derate)}]
  set budget_ports [get_ports {out*_tvalid out*_tdata* out*_tkeep* out*_tlast out*_tid out*_tuser* scan_out*}]
  if {[llength $budget_ports] == 0} {
    utl::error FLW 99 "no clk_root output ports found for the hold budget"
  }
  set_output_delay -clock clk_root -reference_pin $reference -min -add_delay [expr {-$inside}] $budget_ports
  set port_budget [format "Output hold budget at %s: also against %s (%.1f ps) and %.1f ps of the lane's insertion" \
                     $corner [get_full_name $reference] [mean_arrival $reference] $inside]
  puts $port_budget
  lappend rows [worst_slacks "$mode, budget"]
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
# ----------------------------------------------------------------------------
# The out*_tready inputs
# ----------------------------------------------------------------------------

# Each out*_tready port drives one lane's out_tready pin through buffers
# only. Its hold is closest at FF in shift mode and its setup at SS in the
# functional mode, and a session of one corner sees only one of the two:
# in R31 the functional FF round put four hold buffers on out0_tready (49 ps
# at FF, 128 ps at SS) after the SS round, and sign-off missed setup there by
# 14.0 ps. The mode rounds therefore leave these paths out of hold repair and
# record their hold slack at FF; the last round loads both corners and gives
# each path the delay that its hold asks for, as far as its setup at SS
# allows.
set hold_margin 12
set ready_setup_margin 10
set ready_cell BUFx2_ASAP7_75t_R

# Nets and buffers from one port to its lane pin, and that pin
proc ready_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 100 "no port $port" }
  set net [$bterm getNet]
  set nets {}
  set insts {}
  while {1} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 101 "$port: net [$net getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $nets $insts $load]
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [$load getMTerm] ne [[$inst findITerm A] getMTerm]} {
      utl::error FLW 102 "$port: [$inst getName] on the way to the lane is not a buffer"
    }
    lappend insts $inst
    set net [[$inst findITerm Y] getNet]
  }
}

set ready_ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
  if {![string match out*_tready [$bterm getName]]} { continue }
  $bterm getName
}]]
if {[llength $ready_ports] != 4} {
  utl::error FLW 103 "found [llength $ready_ports] out*_tready ports, not 4"
}

# Worst slack through a port at one corner, in ps
proc port_slack {port delay corner} {
  set paths [find_timing_paths -scene $corner -through [get_ports $port] -path_delay $delay \
               -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { utl::error FLW 104 "no $delay path through $port at $corner" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Held nets and buffers stay as they are in hold repair
proc hold_ready_paths {} {
  global ready_ports
  set held {}
  foreach port $ready_ports {
    lassign [ready_chain $port] nets insts
    foreach object [concat $nets $insts] {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
  }
  return $held
}

# ----------------------------------------------------------------------------
# Repair in the mode rounds
# ----------------------------------------------------------------------------

if {$mode ne "ready"} {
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
  set held [hold_ready_paths]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  foreach object $held { $object setDoNotTouch 0 }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_${mode}_${corner}_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Hold delay of the out*_tready inputs in the last round
# ----------------------------------------------------------------------------

# Delay buffers go in ahead of the lane pin, one at a time, while the hold
# slack at FF lies under its target and the setup slack at SS stays at or
# above 10 ps; a buffer that takes setup under that comes out again. The
# target is the hold margin plus what shift mode at FF reads under the
# functional mode on the same path in the recorded rounds, since the buffers
# add the same delay to both.
proc read_ready_record {file} {
  if {![file readable $file]} { utl::error FLW 105 "no record of the ready inputs' hold: $file" }
  set handle [open $file]
  set record [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 106 "unparsed line in $file: $line"
    }
    dict set record {*}$line
  }
  close $handle
  return $record
}

set ready_lines {}
if {$mode eq "ready"} {
  set func_record  [read_ready_record $build_dir/eco_ready_func_ff.tsv]
  set shift_record [read_ready_record $build_dir/eco_ready_shift_ff.tsv]
  foreach port $ready_ports {
    foreach record [list $func_record $shift_record] {
      if {![dict exists $record $port]} { utl::error FLW 108 "no recorded hold slack for $port" }
    }
    set shift_below [expr {max(0.0, [dict get $func_record $port] - [dict get $shift_record $port])}]
    set target [expr {$hold_margin + $shift_below}]
    set load [lindex [ready_chain $port] 2]
    set hold_before  [port_slack $port min ff]
    set setup_before [port_slack $port max ss]
    set hold  $hold_before
    set setup $setup_before
    set stages 0
    set stop "hold target met"
    while {$hold < $target} {
      set inst [insert_ahead $load $ready_cell "ready_hold_${port}_$stages"]
      set new_hold  [port_slack $port min ff]
      set new_setup [port_slack $port max ss]
      if {$new_setup < $ready_setup_margin} {
        remove_ahead $inst $load
        set stop [format "stopped by setup at SS (%.1f ps with one more)" $new_setup]
        utl::warn FLW 109 "$port: hold slack at FF $hold ps under its target of $target ps, setup at SS allows no more delay"
        break
      }
      set hold $new_hold
      set setup $new_setup
      incr stages
      if {$stages >= 12} {
        set stop "stopped at 12 buffers"
        break
      }
    }
    lappend ready_lines [format "  %-12s hold FF %6.1f -> %6.1f (target %.1f = %d + shift mode %.1f lower), setup SS %6.1f -> %6.1f; %d buffers, %s" \
                           $port $hold_before $hold $target $hold_margin $shift_below $setup_before $setup $stages $stop]
  }
  puts [join $ready_lines \n]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_${mode}_${corner}_drc.rpt -verbose 1
}
set added [expr {[llength [$block getInsts]] - $cells_before}]

extract $build_dir/eco_${mode}_${corner}_after.spef
lappend rows [worst_slacks "$mode, after"]
# The fast rounds record each ready input's hold slack for the last round.
if {$mode ne "ready" && $corner eq "ff"} {
  set handle [open $build_dir/eco_ready_${mode}_${corner}.tsv w]
  foreach port $ready_ports {
    puts $handle [format "%s %.2f" $port [port_slack $port min $corner]]
  }
  close $handle
}
if {$mode eq "ready"} {
  lappend ready_lines "  on the extracted wires after routing:"
  foreach port $ready_ports {
    lappend ready_lines [format "  %-12s hold FF %6.1f, setup SS %6.1f" $port \
                           [port_slack $port min ff] [port_slack $port max ss]]
  }
}
if {$mode eq "func"} {
  set routed_figures [clock_balance $lane_build/insertion_$corner.rpt]
  set routed_balance [join [concat [list "Clock balance at $corner on the extracted wires after the ECO:"] \
                              [lrange [dict get $routed_figures lines] 1 end]] \n]
}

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
set line [format "%-16s" ""]
foreach name $corner_names { append line [format " %10s %10s" "setup $name" "hold $name"] }
puts $report $line
foreach row $rows {
  set line [format "%-16s" [lindex $row 0]]
  foreach value [lrange $row 1 end] { append line [format " %10s" $value] }
  puts $report $line
}
puts $report ""
puts $report "Cells added: $added"
if {[llength $ready_lines]} { puts $report "Ready inputs:\n[join $ready_lines \n]" }
if {[info exists balance]} { puts $report $balance }
if {[info exists routed_balance]} { puts $report $routed_balance }
if {$port_budget ne ""} { puts $report $port_budget }
puts $report "Router violations: $violations"
close $report
puts [exec cat $build_dir/eco_${mode}_${corner}.rpt]

write_db $output

if {$violations > 0} {
  utl::error FLW 97 "$violations router violations after the ECO"
}
