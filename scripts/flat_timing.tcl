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
# the mean of early and late, from the clk_root port. As in the lane's clock
# report, each register counts under one domain only: the timer also lists
# the divided registers under clk_root, whose bypass reaches them, and those
# are the divided clock's sinks.
# The insertion is a target, not a ceiling: the engines' tree clocks its
# flops 600 ps after the pin (700 ps behind a divider), and the port budgets
# count from the mean register. At SS the clk_root mean must lie within the
# tolerance of 600 ps. A divided sink must lie between the two targets,
# because each crossing pair must keep within 100 ps and the clk_root sinks
# stand around 600 ps. The skew and crossing limits hold at every corner.
# The tolerance is half a stage of the root's delay chain (about 13 ps at
# SS) and the 7 ps by which the ECO's prediction from the lane figure can
# differ from flat timing.
set target(clk_root) 600
set target(divided)  700
set tolerance        20
set target_corner    ss
set limit(skew)      100
set limit(crossing)  100
set clock_failing 0

array set sink_arrival {}
proc arrival_of {pin} {
  global sink_arrival
  set name [get_full_name $pin]
  if {![info exists sink_arrival($name)]} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      set sink_arrival($name) ""
    } else {
      set sink_arrival($name) [expr {($early + $late) / 2.0}]
    }
  }
  return $sink_arrival($name)
}

# SRAMs and the dividers' registers are clocked apart on purpose, as in the
# lane's own clock report.
proc is_sink {pin} {
  if {[get_property [$pin instance] is_macro]} { return 0 }
  if {[string match *u_clk_div.* [get_full_name $pin]]} { return 0 }
  return 1
}

# The clock pin of a path's register; empty for a port, an SRAM or a
# divider register
proc clock_pin_of {name} {
  if {[string first / $name] < 0} { return "" }
  set instance [file dirname $name]
  set found [get_pins -quiet $instance/CLK]
  if {$found eq "" || ![is_sink $found]} { return "" }
  # A clock gate's enable is no flop pair's capture
  if {[string match ICG* [get_property [get_cells $instance] ref_name]]} { return "" }
  return $found
}

if {$mode eq "func"} {
  set divided_sinks [dict create]
  set domains {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne "clk_root"} {
      lappend domains $name
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set divided_sinks [get_full_name $pin] $name
      }
    }
  }
  set domains [concat clk_root $domains]

  puts $report ""
  if {$corner eq $target_corner} {
    puts $report [format "Insertion targets at %s: clk_root mean %d +/- %d ps, divided sinks %d to %d ps; skew %d ps" \
                    $corner $target(clk_root) $tolerance $target(clk_root) $target(divided) $limit(skew)]
  } else {
    puts $report "Insertion targets apply at $target_corner only; at $corner the skew limit of $limit(skew) ps"
  }
  puts $report [format "%-16s %-4s %7s %10s %10s %10s %8s" clock corner sinks earliest latest mean skew]
  set sinks_found 0
  foreach name $domains {
    set values {}
    array unset part_values
    foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
      if {![is_sink $pin]} { continue }
      if {$name eq "clk_root" && [dict exists $divided_sinks [get_full_name $pin]]} { continue }
      set value [arrival_of $pin]
      if {$value ne ""} {
        lappend values $value
        set part [expr {[regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane] ? $lane : "top"}]
        lappend part_values($part) $value
      }
    }
    if {[llength $values] == 0} { continue }
    incr sinks_found [llength $values]
    set values [lsort -real $values]
    set low  [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set misses {}
    if {$high - $low > $limit(skew)} { lappend misses skew }
    if {$corner eq $target_corner} {
      if {$name eq "clk_root"} {
        if {abs($mean - $target(clk_root)) > $tolerance} { lappend misses "mean off target" }
      } elseif {$low < $target(clk_root) || $high > $target(divided)} {
        lappend misses "outside targets"
      }
    }
    if {[llength $misses]} { incr clock_failing }
    puts $report [format "%-16s %-4s %7d %10.1f %10.1f %10.1f %8.1f %s" $name $corner [llength $values] \
                    $low $high $mean [expr {$high - $low}] \
                    [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]]
    # Where a domain spans the levels, each level's share, for the reader
    if {[array size part_values] > 1} {
      foreach part [lsort [array names part_values]] {
        set part_list $part_values($part)
        puts $report [format "  %-14s %-4s %7d %10.1f %10.1f %10.1f %8.1f" $part $corner [llength $part_list] \
                        [tcl::mathfunc::min {*}$part_list] [tcl::mathfunc::max {*}$part_list] \
                        [expr {[tcl::mathop::+ {*}$part_list] / [llength $part_list]}] \
                        [expr {[tcl::mathfunc::max {*}$part_list] - [tcl::mathfunc::min {*}$part_list]}]]
      }
    }
  }
  if {$sinks_found == 0} {
    close $report
    error "no register clock pins with a clock arrival"
  }

  # Crossing skew per flop pair, for every pair of domains of different
  # divider outputs that has paths between registers, within a lane, within
  # the top and between the levels. The lanes' copies and the forwarded
  # clocks count as the clock of their divider.
  proc base_clock {name} {
    if {![regexp {^(clk_root|clk_div2|clk_div4)} $name -> base]} {
      error "clock $name is none of clk_root, clk_div2 and clk_div4"
    }
    return $base
  }

  puts $report ""
  puts $report [format "%-16s %-16s %-4s %7s %8s  %s" launch capture corner pairs worst "worst pair"]
  set pair_file [open [file rootname $report_file]_pairs.tsv w]
  puts $pair_file "launch_clock\tcapture_clock\tlaunch\tcapture\tlaunch_ps\tcapture_ps\tskew_ps\tcorner\tcapture_pins"
  set crossings 0
  set pairs_written 0
  set endpoint_cap 1000
  set capped_endpoints {}
  foreach from $domains {
    foreach to $domains {
      if {$from eq $to || [base_clock $from] eq [base_clock $to]} { continue }
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count $endpoint_cap]
      set worst_skew 0.0
      set worst_pair "-"
      set count 0
      set seen [dict create]
      set per_endpoint [dict create]
      set pair_times [dict create]
      foreach path $paths {
        dict incr per_endpoint [get_full_name [$path endpoint]]
        set start   [clock_pin_of [get_full_name [$path startpoint]]]
        set capture [clock_pin_of [get_full_name [$path endpoint]]]
        if {$start eq "" || $capture eq ""} { continue }
        set key "[get_full_name $start] [get_full_name $capture]"
        set data_pin [file tail [get_full_name [$path endpoint]]]
        if {[dict exists $seen $key]} {
          if {$data_pin ni [dict get $seen $key]} { dict lappend seen $key $data_pin }
          continue
        }
        dict set seen $key [list $data_pin]
        set launch_time  [arrival_of $start]
        set capture_time [arrival_of $capture]
        if {$launch_time eq "" || $capture_time eq ""} {
          close $report
          error "no clock arrival at a crossing pair: $key"
        }
        set skew [expr {abs($capture_time - $launch_time)}]
        dict set pair_times $key [list $launch_time $capture_time $skew]
        incr count
        incr pairs_written
        if {$skew > $worst_skew} {
          set worst_skew $skew
          set worst_pair $key
        }
      }
      # The capture pins show a pair that is timed through a scan link only
      dict for {key times} $pair_times {
        puts $pair_file [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $from $to {*}$key \
                           {*}$times $corner [join [lsort [dict get $seen $key]] ,]]
      }

      # An endpoint with as many paths as the search returns may have
      # launching registers beyond them, so its pairs are incomplete.
      dict for {endpoint found} $per_endpoint {
        if {$found >= $endpoint_cap} { lappend capped_endpoints "$from $to $endpoint" }
      }
      if {$count == 0} { continue }
      incr crossings
      set ok [expr {$worst_skew <= $limit(crossing)}]
      if {!$ok} { incr clock_failing }
      puts $report [format "%-16s %-16s %-4s %7d %8.1f  %s %s" $from $to $corner $count $worst_skew \
                      $worst_pair [expr {$ok ? "PASS" : "FAIL"}]]
    }
  }
  # The pair file ends on its count, so that a reader can tell a cut file
  puts $pair_file "# end of pairs: $pairs_written"
  close $pair_file
  if {$crossings == 0} {
    close $report
    error "no crossing between clk_root and a divided clock found"
  }
  if {[llength $capped_endpoints] > 0} {
    puts $report ""
    foreach capped $capped_endpoints {
      puts $report "INCOMPLETE pairs at $capped: $endpoint_cap paths or more"
    }
    incr clock_failing [llength $capped_endpoints]
  }

  # Forwarded clocks at their pins, rising edge, early and late
  puts $report ""
  puts $report [format "%-16s %-20s %-4s %10s %10s" "forwarded clock" pin corner early late]
  set forwarded [list clk_div4_w [get_ports clk_div4_w] clk_div4_n [get_ports clk_div4_n]]
  foreach lane $lanes {
    lappend forwarded clk_div4_lane[string index $lane end] [get_pins $lane/clk_div4_o]
  }
  foreach {name pin} $forwarded {
    with_output_to_variable arrival { report_arrival -digits 1 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      close $report
      error "no rising $name arrival at [get_full_name $pin]: $arrival"
    }
    puts $report [format "%-16s %-20s %-4s %10.1f %10.1f" $name [get_full_name $pin] $corner $early $late]
  }

  # Port paths of the latency budget, each lane's worst at this corner: from
  # the west tap ports to the tap registers, and from the output registers to
  # the east ports. Times are from the clock's edge at its source pin.
  proc path_times {text} {
    set times [dict create]
    foreach line [split $text \n] {
      set fields [regexp -all -inline {\S+} $line]
      foreach {key pattern index} {start {input external delay} 1 clock {clock network delay} 1
                                  arrival {data arrival time} 0} {
        if {[string first $pattern $line] >= 0 && ![dict exists $times $key]} {
          dict set times $key [lindex $fields $index]
        }
      }
      if {[regexp {^\s*(\S+)\s+slack} $line -> value]} { dict set times slack $value }
      if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set times startpoint $name }
      if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set times endpoint $name }
    }
    return $times
  }

  puts $report ""
  puts $report [format "%-12s %-4s %10s %10s %10s %10s  %s" "port path" corner "start" arrival path slack "register"]
  foreach lane $lanes {
    set index [string index $lane end]
    foreach {side selection needed} [list west [list -from [get_ports tap${index}_*]] {start arrival slack endpoint} \
                                         east [list -to [get_ports out${index}_*]] {clock arrival slack startpoint}] {
      with_output_to_variable text {
        report_checks {*}$selection -path_delay max -group_path_count 1 -format full -digits 1
      }
      set times [path_times $text]
      foreach key $needed {
        if {![dict exists $times $key] || ($key ni {endpoint startpoint} && ![string is double -strict [dict get $times $key]])} {
          close $report
          error "port path $side of $lane at $corner: no '$key' in the path report:\n$text"
        }
      }
      set start [dict get $times [expr {$side eq "west" ? "start" : "clock"}]]
      set register [dict get $times [expr {$side eq "west" ? "endpoint" : "startpoint"}]]
      puts $report [format "%-12s %-4s %10.1f %10.1f %10.1f %10.1f  %s" "$side $lane" $corner $start \
                      [dict get $times arrival] [expr {[dict get $times arrival] - $start}] \
                      [dict get $times slack] $register]
    }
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
