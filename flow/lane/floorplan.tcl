# ============================================================================
# floorplan.tcl : lane die, SRAM row, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/bcm_lane/synth/bcm_lane.v"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_lane"}]
file mkdir $build_dir

read_lefs $lane_macros
read_libs $lane_macros ss
read_verilog $netlist
link_design bcm_lane

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Size from the netlist
# ----------------------------------------------------------------------------

set cell_area     0.0
set cell_count    0
set flop_count    0
set scan_area     0.0
set srams         {}
set sram_inputs   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr sram_inputs
      }
    }
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$master getName]
  foreach {plain scan} $scan_map {
    if {[string match "${plain}_*" $name]} {
      set scan_master [$db findMaster [string map [list $plain $scan] $name]]
      set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
      incr flop_count
    }
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 1 "expected 4 SRAMs in the lane, found [llength $srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area   [expr {4 * $sram_width * $sram_height}]

set port_bits 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { incr port_bits }
}
set buffer_area  [master_area [$db findMaster $port_buffer]]
set hold_area    [master_area [$db findMaster $hold_buffer]]
set port_area    [expr {$port_bits * $buffer_area}]
set repair_area  [expr {$growth(lane,repair) * $cell_area}]
set hold_cells   [expr {$growth(lane,hold) * $cell_area + $sram_inputs * $sram_hold_buffers * $hold_area}]

set grown_area   [expr {$cell_area + $scan_area + $port_area + $repair_area + $hold_cells}]

# Taps are staggered, one every two tap_distance in a row, and each row
# segment has two endcaps. The SRAM row cuts most rows into segments, some
# of which are too short to keep, so the endcaps are counted as measured.
set rows         [expr {round($core_height(lane) / $row_height)}]
set tap_area     [master_area [$db findMaster $tap_cell]]
set core_area    [expr {($grown_area + $sram_area) / $utilization(lane)}]
set core_width   [expr {$core_area / $core_height(lane)}]
set taps         [expr {$rows * (ceil($core_width / $tap_distance / 2) + $tap_endcaps_per_row)}]
set core_area    [expr {($grown_area + $sram_area + $taps * $tap_area) / $utilization(lane)}]
set sites        [expr {int(ceil($core_area / $core_height(lane) / $site_width))}]
set core_width   [expr {$sites * $site_width}]

set placed_area  [expr {$cell_area + $scan_area + $port_area + $repair_area + $taps * $tap_area + $sram_area}]

puts "Lane size from the netlist"
puts [format "  %-40s %10d"        "standard cells"                      $cell_count]
puts [format "  %-40s %10.1f um2"  "standard-cell area"                  $cell_area]
puts [format "  %-40s %10.1f um2"  "scan flops ($flop_count swapped)"    $scan_area]
puts [format "  %-40s %10.1f um2"  "port buffers ($port_bits ports)"     $port_area]
puts [format "  %-40s %10.1f um2"  "repair and clock tree ([expr {100 * $growth(lane,repair)}]%)" $repair_area]
puts [format "  %-40s %10.1f um2"  "hold buffers ([expr {100 * $growth(lane,hold)}]%, $sram_inputs SRAM inputs)" $hold_cells]
puts [format "  %-40s %10.1f um2"  "taps (about [expr {int($taps)}])"    [expr {$taps * $tap_area}]]
puts [format "  %-40s %10.1f um2"  "SRAMs (4 x $sram_width x $sram_height)" $sram_area]
puts [format "  %-40s %10.1f %%"   "target utilization"                  [expr {100 * $utilization(lane)}]]
puts [format "  %-40s %10.1f um2"  "core area"                           [expr {$core_width * $core_height(lane)}]]
puts [format "  %-40s %10.3f um"   "core height ($rows rows)"            $core_height(lane)]
puts [format "  %-40s %10.3f um"   "core width ($sites sites)"           $core_width]
puts [format "  %-40s %10.1f %%"   "expected utilization after placement" \
          [expr {100 * $placed_area / ($core_width * $core_height(lane))}]]
puts [format "  %-40s %10.1f %%"   "expected utilization after routing" \
          [expr {100 * ($grown_area + $sram_area + $taps * $tap_area) / ($core_width * $core_height(lane))}]]

set sram_band [expr {$sram_height + 2 * $macro_halo(lane) + 4 * $row_height}]
if {$core_height(lane) < $sram_band} {
  utl::error FLW 2 "core height $core_height(lane) um is below the SRAM band of $sram_band um"
}
puts [format "  %-40s %10.3f um"   "SRAM, halos and two rows each side"  $sram_band]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set margin $core_margin(lane)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height(lane) + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height(lane)}]]
make_level_tracks
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# West to east: client low (MY), channel, client high (R0), server low (MY),
# channel, server high (R0). MY turns the west pin edge to the east, so both
# pin edges of a pair face their channel.
set row_width [expr {4 * $sram_width + 2 * $pin_channel(lane) + $back_gap(lane)}]
set x [expr {$margin + floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]

# The row starts on a site that is also an M5 track, which puts every SRAM's
# pin edge under an M5 track as on the first outline. With the client pair's
# low SRAM half a track off, the router left 648 violations around that pair.
set m5_offset 0.012
set m5_pitch  0.048
while {(round($x * $dbu) - round($m5_offset * $dbu)) % round($m5_pitch * $dbu) != 0} {
  set x [expr {$x - $site_width}]
}
set y [expr {$margin + round(($core_height(lane) - $sram_height) / 2 / $row_height) * $row_height}]

foreach direction {client server} {
  set pair {}
  foreach pattern $sram_pair($direction) {
    set found {}
    foreach inst $srams {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      utl::error FLW 3 "SRAM pattern $pattern matches [llength $found] instances"
    }
    lappend pair [lindex $found 0]
  }
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $sram_width + $pin_channel(lane)}]
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $sram_width + $back_gap(lane)}]
}

set halo [expr {round($macro_halo(lane) * $dbu)}]
foreach inst $srams {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "  %-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set half [expr {$die_height / 2}]
set top  [expr {$die_height - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [get_ports tap_c_*] -region left:$half-$top
set_io_pin_constraint -pin_names [get_ports tap_s_*] -region left:$pin_corner_keepout-$half
set_io_pin_constraint -pin_names [get_ports out_*]   -region right:*
set_io_pin_constraint -pin_names [get_ports {tbl_* rbus_* clk_root rst srst srst_busy scan_*}] \
  -region top:*

# The tap clock leaves on clk_div4_o and comes back on clk_div4_i through the
# channel. Both pins stand side by side over the tap registers, so that the
# loop is inside the lane but for a short channel wire.
lassign $tap_clock_pins(lane) west east
set_io_pin_constraint -pin_names [get_ports {clk_div4_o clk_div4_i}] -region top:$west-$east
place_pins -hor_layers $pin_layers_hor(lane) -ver_layers $pin_layers_ver(lane) \
  -corner_avoidance $pin_corner_keepout -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo(lane) -halo_width_y $macro_halo(lane)

# Short rows beside an SRAM can be dropped or left without a tap, so every
# row segment is checked for one.
set tap_master [$db findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
    }
  }
  if {!$covered} {
    utl::error FLW 4 "row [$row getName] has no tap"
  }
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
