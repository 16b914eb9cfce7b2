# ============================================================================
# place.tcl : top placement with the lane's placed views
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_top_func.sdc"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]
set failures  {}

define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lane_views/bcm_lane_$corner.lib
}
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The derate comes first, so that the SDC's own derates win over it.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]

# Object queries are counted while the SDC is read, because a query that
# matches nothing is only a warning.
set sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list @ $command] {
    set result [sdc_@ {*}$args]
    if {[llength $result] == 0} { lappend ::sdc_misses "@ $args" }
    return $result
  }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ""
  rename sdc_$command $command
}
foreach miss $sdc_misses {
  puts "SDC query matches nothing: $miss"
  lappend failures "SDC query matches nothing: $miss"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(top) -clock $clock_layers(top)

# ----------------------------------------------------------------------------
# Scan swap and global placement
# ----------------------------------------------------------------------------

top_swap_scan_flops
global_connect

# Logic is kept in the strip: the channels and the edge bands are blocked
# during global placement and opened again for port buffers and repeaters.
set core    [$block getCoreArea]
set lanes   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcm_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $lanes]
set lane_box [[lindex $lanes 0] getBBox]
set blocks {}
lappend blocks [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$lane_box xMin] [$core yMax]]
lappend blocks [odb::dbBlockage_create $block [$lane_box xMax] [$core yMin] [$core xMax] [$core yMax]]
foreach pair {{0 1} {2 3}} {
  set low  [[lindex $lanes [lindex $pair 0]] getBBox]
  set high [[lindex $lanes [lindex $pair 1]] getBBox]
  lappend blocks [odb::dbBlockage_create $block [$core xMin] [$low yMax] [$core xMax] [$high yMin]]
}
set channel [expr {round($channel_width(top) * $dbu)}]
set strip_low  [[[lindex $lanes 1] getBBox] yMax]
set strip_high [[[lindex $lanes 2] getBBox] yMin]
lappend blocks [odb::dbBlockage_create $block [$core xMin] $strip_low [$core xMax] [expr {$strip_low + $channel}]]
lappend blocks [odb::dbBlockage_create $block [$core xMin] [expr {$strip_high - $channel}] [$core xMax] $strip_high]

global_placement -timing_driven -density $place_density(top)

foreach blockage $blocks { odb::dbBlockage_destroy $blockage }

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------

set rows_per_band  4
set divider_flops  {u_clk_div.div4_q* u_clk_div.count_q*}
top_stitch_scan_chains $scan_chains $rows_per_band u_lane3 $divider_flops
# The top's leaves drive fewer pins than the lane's, because its scan flops
# are spread wider and a leaf's slew reached 340 ps at SS with 24.
set top_scan_enable_fanout 16
top_buffer_scan_enable $top_scan_enable_fanout $scan_enable_buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build_dir/place_check.rpt
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint in $clock_sources} {
      continue
    }
    lappend failures "unconstrained endpoint $endpoint"
  }
}
puts $unconstrained

set core [$block getCoreArea]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX}} {
    lappend failures "macro [$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} { break }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/place_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cell_area 0.0
set count(cells)   0
set count(taps)    0
set count(flops)   0
set count(buffers) 0
set count(ports)   0
set count(scan_en) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { continue }
  incr count(cells)
  set name [$master getName]
  if {$name eq $tap_cell}            { incr count(taps) }
  if {[string match SDF* $name]} { incr count(flops) }
  if {[string match BUF* $name] || [string match HB* $name]} { incr count(buffers) }
  if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
    incr count(ports)
  }
  if {[string match scan_en_buffer* [$inst getName]]} { incr count(scan_en) }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {100.0 * $cell_area / $core_area}]

set report [open $build_dir/place.rpt w]
puts $report [format "%-28s %.3f x %.3f um" "die" \
                  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "%-28s %.3f x %.3f um" "core" \
                  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "%-28s %.1f %%" "utilization" $used]
puts $report [format "%-28s %d" "standard cells" $count(cells)]
puts $report [format "%-28s %d" "  taps and endcaps" $count(taps)]
puts $report [format "%-28s %d" "  scan flops" $count(flops)]
puts $report [format "%-28s %d" "  buffers" $count(buffers)]
puts $report [format "%-28s %d" "    port buffers" $count(ports)]
puts $report [format "%-28s %d" "    scan_en tree" $count(scan_en)]
puts $report [format "%-28s %d" "lanes and SRAMs" [llength $macros]]
puts $report ""
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -scene ss -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {[llength $paths] == 0} {
    puts $report [format "%-12s %10s %12s %10s" $name - - "no paths"]
    continue
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
}
close $report
puts [exec cat $build_dir/place.rpt]

report_checks -path_delay max -scene ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock > $build_dir/place_paths.rpt
report_checks -path_delay max -scene ss -group_path_count 50 -endpoint_path_count 1 \
  -format end > $build_dir/place_ends.rpt
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL $failure" }
  utl::error FLW 30 "[llength $failures] placement checks failed"
}
