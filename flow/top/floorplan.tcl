# ============================================================================
# floorplan.tcl : top die, lanes, table strip, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set netlist    [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/bcm_top/synth/bcm_top.v"}]
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]
file mkdir $build_dir

read_lefs $top_macros
read_lef $lane_views/bcm_lane.lef
read_libs $top_macros ss
read_liberty $lane_views/bcm_lane_ss.lib
read_verilog $netlist
link_design bcm_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Size from the lanes, the strip and the netlist
# ----------------------------------------------------------------------------

set lanes {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bcm_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $lanes] != 4 || [llength $srams] != 8} {
  utl::error FLW 50 "expected 4 lanes and 8 SRAMs, found [llength $lanes] and [llength $srams]"
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set halo        $macro_halo(top)

# A strip row holds two banks, each a pair of SRAMs around its logic, with a
# logic column between the banks as wide as a bank's own.
set bank_width  [expr {2 * $sram_width + $bank_logic_width(top)}]
set row_width   [expr {2 * $bank_width + $bank_logic_width(top)}]

# The strip's free area must hold the top's cells at the placement density,
# grown by the top's own terms. The two SRAM rows stand at its edges.
set grown_area  [expr {$cell_area * (1 + $growth(top,repair) + $growth(top,hold) + $growth(top,scan))}]
set inner_width [expr {max($lane_width, $row_width)}]
set strip_min   [expr {2 * ($sram_height + 2 * $halo)}]
set free_in_rows [expr {2 * ($sram_height + 2 * $halo) * ($inner_width - 4 * ($sram_width + 2 * $halo))}]
set middle      [expr {max(4 * $row_height, $strip_gap(top), ($grown_area / $place_density(top) - $free_in_rows) / $inner_width)}]
set strip_height [expr {ceil(($strip_min + $middle) / $row_height) * $row_height}]

set margin      $core_margin(top)
set band        $edge_band(top)
set channel     $channel_width(top)
set top_width  [expr {ceil((2 * $band + $inner_width) / $site_width) * $site_width}]
# Each lane may move up to 0.192 um to put its pins on track (below).
set top_height [expr {ceil((4 * $lane_height + 4 * $channel + $strip_height + 4 * 0.192) / $row_height) * $row_height}]

puts "Top size from the lanes and the strip"
puts [format "  %-40s %10.3f x %.3f um" "lane outline"                  $lane_width $lane_height]
puts [format "  %-40s %10.3f x %.3f um" "SRAM"                          $sram_width $sram_height]
puts [format "  %-40s %10.3f um"        "strip row (4 SRAMs, 3 logic columns)" $row_width]
puts [format "  %-40s %10.1f um2"       "top cells, grown"              $grown_area]
puts [format "  %-40s %10.3f um"        "strip height"                  $strip_height]
puts [format "  %-40s %10.3f um"        "channel width"                 $channel]
puts [format "  %-40s %10.3f um"        "edge band"                     $band]
puts [format "  %-40s %10.3f x %.3f um" "core"                          $top_width $top_height]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set die_width  [expr {$top_width + 2 * $margin}]
set die_height [expr {$top_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $top_width}] [expr {$margin + $top_height}]]
make_level_tracks
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Lanes and strip
# ----------------------------------------------------------------------------

# South to north: lane 0 and lane 1 upright, the strip, lane 2 and lane 3
# mirrored, so that every lane's north edge faces the strip.
set lane_x [expr {$margin + round(($top_width - $lane_width) / 2 / $site_width) * $site_width}]
set y $margin
set lane_y {}
foreach index {0 1} {
  lappend lane_y $y
  set y [expr {$y + $lane_height + $channel}]
}
set strip_y $y
set y [expr {$y + $strip_height + $channel}]
foreach index {2 3} {
  lappend lane_y $y
  set y [expr {$y + $lane_height + $channel}]
}
# A lane's edge pins stay on the top's tracks only at some origins: the
# nearest one at or above the planned place is searched in database units.
proc on_track {value offset pitch} {
  expr {($value - $offset) % $pitch == 0}
}
proc lane_origin {x y orient height} {
  global dbu m6_track_offset
  set m4 [expr {round(0.012 * $dbu)}]
  set m6 [expr {round($m6_track_offset * $dbu)}]
  set x [expr {round($x * $dbu)}]
  while {$x % round(0.048 * $dbu) != 0} { incr x }
  set y [expr {round($y * $dbu)}]
  set h [expr {round($height * $dbu)}]
  for {set step 0} {$step < round(0.192 * $dbu)} {incr step} {
    if {$orient eq "R0"} {
      set pin_m4 [expr {$y + $m4}]
      set pin_m6 [expr {$y + $m6}]
    } else {
      set pin_m4 [expr {$y + $h - $m4}]
      set pin_m6 [expr {$y + $h - $m6}]
    }
    if {[on_track $pin_m4 $m4 [expr {round(0.048 * $dbu)}]] &&
        [on_track $pin_m6 $m6 [expr {round(0.064 * $dbu)}]]} {
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    incr y
  }
  utl::error FLW 52 "no on-track origin for a lane in $orient"
}

foreach inst $lanes y $lane_y orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [lane_origin $lane_x $y $orient $lane_height] \
    -orientation $orient -exact
}

# Banks are told apart by the hierarchy above their SRAMs, in name order;
# banks 0 and 1 form the south row, 2 and 3 the north row.
set banks [dict create]
foreach inst $srams {
  set name [string map {\\ ""} [$inst getName]]
  dict lappend banks [regsub {\.g_ram\[[0-9]+\]\..*$} $name ""] $inst
}
if {[dict size $banks] != 4} {
  utl::error FLW 51 "SRAMs fall into [dict size $banks] banks: [dict keys $banks]"
}
set row_x [expr {$margin + round(($top_width - $row_width) / 2 / $site_width) * $site_width}]
set row_y [list [expr {$strip_y + $halo}] \
                [expr {$strip_y + $strip_height - $halo - $sram_height}]]
set index 0
foreach bank [lsort [dict keys $banks]] {
  set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $bank]]
  set x [expr {$row_x + ($index % 2) * ($bank_width + $bank_logic_width(top))}]
  set y [lindex $row_y [expr {$index / 2}]]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] -location \
    [list [expr {$x + $sram_width + $bank_logic_width(top)}] $y] -orientation R0
  incr index
}

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $lanes $srams] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  puts [format "  %-40s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Standard cells stay off the lanes; repeaters and clock buffers use the
# channels, which the placement script opens after global placement.
foreach inst $lanes {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each lane's taps and outputs face its own rows.
foreach inst $lanes index {0 1 2 3} {
  set box [$inst getBBox]
  set low  [um [$box yMin]]
  set high [um [$box yMax]]
  set_io_pin_constraint -pin_names [get_ports tap${index}_*] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports out${index}_*] -region right:$low-$high
}
set_io_pin_constraint -pin_names [get_ports clk_div4_w] \
  -region left:[expr {$strip_y}]-[expr {$strip_y + $strip_height}]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_root scan_clk rst scan_* clk_div4_n}] -region top:*
place_pins -hor_layers $pin_layers_hor(top) -ver_layers $pin_layers_ver(top) \
  -corner_avoidance $pin_corner_keepout -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
