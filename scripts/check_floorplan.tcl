# ============================================================================
# check_floorplan.tcl : placed lane against its floorplan and scan targets
# ============================================================================

# Reads a placed lane DEF (CHECK_DEF, default build/bcm_lane/place.def) and the
# flow's settings, prints PASS or FAIL for each item and exits 1 on any FAIL.
# Runs in openroad or the router.

# The routed lane is sized for 53%. The tree and hold repair still add 3 to
# 6 points after placement, so a placed lane must lie 6 points below to 1
# point above the target.
set target_utilization 53.0
set placed_below       6.0
set placed_above       1.0
set target_chains      8
set top_layer          M6
set lane_layers        {M1 M2 M3 M4 M5 M6}

set results {}
proc record {item ok detail} {
  global results
  lappend results [list $item $ok $detail]
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/bcm_lane/place.def"}]
set config   [file join [file dirname [info script]] .. flow config.tcl]

if {[catch {
  source $config
  if {![file exists $def_file]} { error "no DEF at $def_file" }
  read_lefs $lane_macros
  read_def $def_file
} message]} {
  record input 0 $message
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set placed_low  [expr {$target_utilization - $placed_below}]
set placed_high [expr {$target_utilization + $placed_above}]
record utilization [expr {$used >= $placed_low && $used <= $placed_high}] \
  [format "%.1f %% of the core, placed window %.0f to %.0f for a routed %.0f" \
     $used $placed_low $placed_high $target_utilization]
record setting:utilization [expr {abs(100 * $utilization(lane) - $target_utilization) < 0.01}] \
  "flow sizes the core for [expr {100 * $utilization(lane)}] %"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
record sram:count [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"

# Each pair's first SRAM is turned MY and stands west of its channel, the
# second is R0 and stands east of it, so both pin edges face the channel.
set pair_boxes {}
foreach direction {client server} {
  set pair {}
  foreach pattern $sram_pair($direction) {
    foreach inst $srams {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend pair $inst }
    }
  }
  if {[llength $pair] != 2} {
    record sram:$direction 0 "patterns $sram_pair($direction) match [llength $pair] SRAMs"
    continue
  }
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
                && [$west_box xMax] < [$east_box xMin]}]
  record sram:$direction $ok [format "%s %s at %s, %s %s at %s, channel %s um" \
      [$west getName] [$west getOrient] [um [$west_box xMin]] \
      [$east getName] [$east getOrient] [um [$east_box xMin]] \
      [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
  lappend pair_boxes $west_box $east_box
}

if {[llength $srams] > 0} {
  set low  [[[lindex $srams 0] getBBox] yMin]
  set west [[[lindex $srams 0] getBBox] xMin]
  set east [[[lindex $srams 0] getBBox] xMax]
  set one_row 1
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] != $low} { set one_row 0 }
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  set centre [expr {($west + $east) / 2.0}]
  set ok [expr {$one_row && $centre > [$die xMin] + [$die dx] / 3.0
                && $centre < [$die xMin] + 2.0 * [$die dx] / 3.0}]
  record sram:row $ok "one row: $one_row, centre at [um $centre] um of [um [$die dx]] um"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_min [expr {round($macro_halo(lane) * $dbu)}]
set ok 1
set detail ""
foreach inst $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set ok 0
    append detail "[$inst getName] has no halo; "
    continue
  }
  if {[$halo xMin] < $halo_min || [$halo yMin] < $halo_min ||
      [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
    set ok 0
    append detail "[$inst getName] halo under [um $halo_min] um; "
  }
}
record keepout:halo $ok [expr {$ok ? "every SRAM has a halo of at least [um $halo_min] um" : $detail}]

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach sram $srams {
    set sbox [$sram getBBox]
    if {[$box xMin] < [$sbox xMax] + $halo_min && [$box xMax] > [$sbox xMin] - $halo_min &&
        [$box yMin] < [$sbox yMax] + $halo_min && [$box yMax] > [$sbox yMin] - $halo_min} {
      incr intruders
      if {$intruders <= 5} { puts "     [$inst getName] lies in the keep-out of [$sram getName]" }
    }
  }
}
record keepout:cells [expr {$intruders == 0}] "$intruders standard cells inside SRAM keep-outs"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return none
}

set groups {
  tap_c_*    west  {M4 M6}
  tap_s_*    west  {M4 M6}
  out_*      east  {M4 M6}
  tbl_*      north {M5}
  rbus_*     north {M5}
  clk_*      north {M5}
  rst        north {M5}
  srst*      north {M5}
  scan_*     north {M5}
}
set grouped {}
foreach {pattern side layers} $groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]]} { continue }
    lappend grouped [$bterm getName]
    incr count
    if {[pin_side $bterm] ne $side || [pin_layer $bterm] ni $layers} {
      lappend wrong "[$bterm getName] [pin_side $bterm] [pin_layer $bterm]"
    }
  }
  set ok [expr {$count > 0 && [llength $wrong] == 0}]
  record pins:$pattern $ok [expr {$ok ? "$count on the $side edge on $layers" \
                                      : "$count pins, misplaced: [lrange $wrong 0 4]"}]
}

set lost {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $grouped} {
    lappend lost [$bterm getName]
  }
}
record pins:grouped [expr {[llength $lost] == 0}] \
  [expr {[llength $lost] ? "ports in no group: [lrange $lost 0 9]" : "every signal port is in a group"}]

set client_low  1e12
set server_high -1e12
foreach bterm [$block getBTerms] {
  set y [[$bterm getBBox] yMin]
  if {[string match tap_c_* [$bterm getName]]} { set client_low  [expr {min($client_low, $y)}] }
  if {[string match tap_s_* [$bterm getName]]} { set server_high [expr {max($server_high, $y)}] }
}
record pins:client_above [expr {$client_low > $server_high}] \
  "lowest client tap pin at [um $client_low] um, highest server tap pin at [um $server_high] um"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $lane_layers && $layer ni $high} { lappend high $layer }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $lane_layers && $layer ni $high} { lappend high $layer }
    }
  }
}
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  if {$layer ni $lane_layers && $layer ni $high} { lappend high "$layer (pin [$bterm getName])" }
}
record layers:design [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "shapes above $top_layer: $high" : "wires and pins on M1 to $top_layer"}]

set top_setting [lindex [split $routing_layers(lane) -] end]
set top_clock   [lindex [split $clock_layers(lane) -] end]
set grid_top    [expr {[lsearch $pin_layers_hor(lane) M7] < 0 && [lsearch $pin_layers_ver(lane) M7] < 0}]
record layers:settings [expr {$top_setting eq $top_layer && $top_clock eq $top_layer && $grid_top}] \
  "signal $routing_layers(lane), clock $clock_layers(lane), pins $pin_layers_hor(lane) $pin_layers_ver(lane)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} { lappend flops $inst }
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain $inst
  }
}
# Only the divider's clock-generating registers may stay plain flops
# (specification section 3.5), and no more of them than the divider has.
set non_scan_registers {u_clk_div.*}
set non_scan_limit     2
set divider {}
set others  {}
foreach inst $plain {
  set allowed 0
  foreach pattern $non_scan_registers {
    if {[string match $pattern [$inst getName]]} { set allowed 1 }
  }
  if {$allowed} { lappend divider $inst } else { lappend others $inst }
}
record scan:swapped [expr {[llength $others] == 0 && [llength $divider] <= $non_scan_limit \
                             && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $divider] divider registers without scan, [llength $others] others without scan"
record setting:chains [expr {$scan_chains == $target_chains}] "flow stitches $scan_chains chains"

# A chain is followed from scan_in[k] through SI and QN to scan_out[k]; a
# buffer between QN and the next SI, or before the port, is passed.
proc next_on_chain {net} {
  set sink ""
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set sink $inst
      incr count
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set onward [next_on_chain [[$inst findITerm Y] getNet]]
      if {[lindex $onward 0] ne ""} {
        set sink [lindex $onward 0]
        incr count [lindex $onward 1]
      }
    }
  }
  return [list $sink $count]
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
      set onward [[[$iterm getInst] findITerm Y] getNet]
      if {$onward ne "NULL" && [reaches_port $onward $port]} { return 1 }
    }
  }
  return 0
}

array set seen {}
set chains 0
set lengths {}
for {set k 0} {$k < $target_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    record scan:chain$k 0 "no scan_in\[$k\] net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set status ""
  while {1} {
    lassign [next_on_chain $net] flop fanout
    if {$fanout > 1} { set status "forks after $length flops"; break }
    if {$flop eq ""} { break }
    if {[info exists seen($flop)]} { set status "meets [$flop getName] twice"; break }
    set seen($flop) $k
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { set status "ends unconnected after $length flops"; break }
  }
  if {$status eq "" && ![reaches_port $net "scan_out\[$k\]"]} {
    set status "does not reach scan_out\[$k\] after $length flops"
  }
  if {$status eq "" && $length == 0} { set status "holds no flop" }
  record scan:chain$k [expr {$status eq ""}] [expr {$status eq "" ? "$length flops" : $status}]
  if {$status eq ""} { incr chains }
  lappend lengths $length
}
record scan:chains [expr {$chains == $target_chains}] "$chains of $target_chains chains run from scan_in to scan_out"

set missing 0
foreach flop $flops {
  if {![info exists seen($flop)]} {
    incr missing
    if {$missing <= 5} { puts "     [$flop getName] is on no chain" }
  }
}
record scan:coverage [expr {$missing == 0 && [llength $flops] > 0}] \
  "[expr {[llength $flops] - $missing}] of [llength $flops] scan flops on a chain, lengths $lengths"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
foreach result $results {
  if {![lindex $result 1]} { incr failed }
}
puts "[llength $results] items, $failed failed"
exit [expr {$failed > 0}]
