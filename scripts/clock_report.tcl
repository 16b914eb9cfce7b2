# ============================================================================
# clock_report.tcl : lane clock insertion, skew and crossing skew check
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads

set corner   $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_lane_func.sdc"}]
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/bcm_lane/final/bcm_lane.def"}]
set out_dir  [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : [file dirname $def_file]}]

# Figures in ps, from the lane's clk_root pin. The insertion targets count
# from the top's pin, and the top's trunk and root delay make up the rest,
# so the lane's share must stay below the clk_root target. The top moves
# all of the lane's sinks alike, so each divided clock's lag behind
# clk_root, as built here, must lie between zero and the targets' difference.
set limit(root_insertion)    600
set limit(divided_insertion) 700
set limit(skew)              80
set limit(crossing)          100
if {[info exists ::env(CLOCK_LIMITS)]} {
  array set limit $::env(CLOCK_LIMITS)
}
set divided_lag [expr {$limit(divided_insertion) - $limit(root_insertion)}]

read_lefs $lane_macros
read_libs $lane_macros $corner
read_def $def_file

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
source $platform_dir/setRC.tcl
if {[catch {extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "unrouted design ($message): estimated wires"
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set failures 0
proc verdict {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# Mean of early and late rising arrival at a register clock pin, source
# latency included
array set sink_arrival {}
proc arrival_of {pin} {
  global sink_arrival
  set name [get_full_name $pin]
  if {![info exists sink_arrival($name)]} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at $name"
    }
    set sink_arrival($name) [expr {($early + $late) / 2}]
  }
  return $sink_arrival($name)
}

# The clock pin of a path's register or SRAM; empty for a port
proc clock_pin_of {name} {
  if {[string first / $name] < 0} { return "" }
  set instance [file dirname $name]
  foreach pin {CLK clk} {
    set found [get_pins -quiet $instance/$pin]
    if {$found ne ""} { return $found }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Clock gates, SRAMs and the divider's registers are no sinks of the tree, as
# in sign-off's own count. The registers are found behind the generated
# clocks' source pins. The SRAMs are clocked early on purpose, for their
# input hold.
set divider_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[string first / [get_full_name $source]] < 0} { continue }
    foreach start [get_fanin -to $source -startpoints_only] {
      lappend divider_pins [get_full_name $start]
    }
  }
}
proc is_divider {pin} {
  global divider_pins
  if {[get_full_name $pin] in $divider_pins} { return 1 }
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} { return 1 }
  }
  return 0
}

# The timer also lists clk_div2's registers under clk_root, whose arrival
# reaches them through the divider register. They are that clock's sinks, not
# the clk_root tree's, and are counted there alone.
set divided {clk_div2 clk_div4_i}
set divided_sinks [dict create]
foreach pin [all_registers -clock [get_clocks $divided] -edge_triggered -clock_pins] {
  dict set divided_sinks [get_full_name $pin] 1
}
foreach clock [concat clk_root $divided] {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[is_divider $pin] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
    if {$clock eq "clk_root" && [dict exists $divided_sinks [get_full_name $pin]]} { continue }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    verdict 0 "$clock: no register clock pins"
    continue
  }
  set times [lmap pin $pins { arrival_of $pin }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$clock eq "clk_root"} {
    set root_mean $mean
    verdict [expr {$high < $limit(root_insertion)}] \
      [format "insertion %-10s %s: mean %6.1f, largest %6.1f ps, %6.1f ps left to the top (target %d), %d sinks" \
         $clock $corner $mean $high [expr {$limit(root_insertion) - $mean}] $limit(root_insertion) [llength $pins]]
  } elseif {![info exists root_mean]} {
    verdict 0 "lag       $clock $corner: no clk_root mean to count from"
  } else {
    set lag [expr {$mean - $root_mean}]
    verdict [expr {$lag >= 0 && $lag <= $divided_lag}] \
      [format "lag       %-10s %s: mean %6.1f, largest %6.1f ps, %6.1f ps after clk_root (0 to %d), %d sinks" \
         $clock $corner $mean $high $lag $divided_lag [llength $pins]]
  }
  verdict [expr {$high - $low <= $limit(skew)}] [format "skew      %-10s %s: %6.1f ps, %6.1f to %6.1f (limit %d)" \
      $clock $corner [expr {$high - $low}] $low $high $limit(skew)]
}

# ----------------------------------------------------------------------------
# Crossing skew, per flop pair
# ----------------------------------------------------------------------------

set pairs [open $out_dir/clock_pairs_$corner.tsv w]
puts $pairs "launch_clock\tcapture_clock\tlaunch\tcapture\tlaunch_ps\tcapture_ps\tskew_ps"
foreach {from to} {clk_root clk_div2 clk_div2 clk_root clk_root clk_div4_i clk_div4_i clk_root \
                   clk_div4_i clk_div2} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1000]
  set worst 0.0
  set worst_pair "-"
  set count 0
  set seen {}
  foreach path $paths {
    set start   [clock_pin_of [get_full_name [$path startpoint]]]
    set capture [clock_pin_of [get_full_name [$path endpoint]]]
    if {$start eq "" || $capture eq "" || [is_divider $start] || [is_divider $capture]} { continue }
    set key "[get_full_name $start] [get_full_name $capture]"
    if {[dict exists $seen $key]} { continue }
    dict set seen $key 1
    set launch_time  [arrival_of $start]
    set capture_time [arrival_of $capture]
    set skew [expr {abs($capture_time - $launch_time)}]
    puts $pairs [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $from $to [get_full_name $start] \
                   [get_full_name $capture] $launch_time $capture_time $skew]
    incr count
    if {$skew > $worst} {
      set worst $skew
      set worst_pair $key
    }
  }
  verdict [expr {$count > 0 && $worst <= $limit(crossing)}] [format "crossing  %-10s -> %-10s %s: %d pairs, worst %6.1f ps (limit %d) %s" \
      $from $to $corner $count $worst $limit(crossing) $worst_pair]
}
close $pairs

puts "$failures clock checks failed at $corner"
if {$failures > 0} {
  exit 1
}
