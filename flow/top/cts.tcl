# ============================================================================
# cts.tcl : top clock tree, lane trunk, SRAM clocks, repair
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set func_sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bcm_top_func.sdc"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]
set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/bcm_lane"}]

define_corners {*}$corner_names
read_libs $top_macros $corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lane_views/bcm_lane_$corner.lib
}
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
read_sdc $func_sdc

source $platform_dir/setRC.tcl
# The platform prices clock wires as M2; the tree runs on M4 to M7.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $routing_layers(top) -clock $clock_layers(top)

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set root_mux [$block findInst u_root_mux.u_clk_ao]
set root_net [[$root_mux findITerm Y] getNet]
set lanes {}
foreach index {0 1 2 3} { lappend lanes [$block findInst u_lane$index] }
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $top_macros} { lappend srams $inst }
}

# The root mux stands in the lane 2 to lane 3 channel under the clk_root
# pin, where the trunk starts, at a size that the repairs keep.
set clock_port [[$block findBTerm clk_root] getBBox]
set channel_23 [expr {([[[lindex $lanes 2] getBBox] yMax] + [[[lindex $lanes 3] getBBox] yMin]) / 2}]
set lane_pin_x [[[[lindex $lanes 3] findITerm clk_root] getBBox] xCenter]
$root_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
$root_mux setLocation [$clock_port xCenter] $channel_23
set_dont_touch [get_cells u_root_mux.u_clk_ao]

# A mux's select inverter stands beside it, or its long wire breaks the slew
# limit at the mux in both modes.
proc move_select_inverter {mux} {
  foreach pin {A2 B2} {
    set net [[$mux findITerm $pin] getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation {*}[$mux getLocation]
      }
    }
  }
}
move_select_inverter $root_mux

# The lanes' clk_div4 loops stay plain wires.
set loop_nets {}
foreach lane $lanes {
  lappend loop_nets [[[$lane findITerm clk_div4_o] getNet] getName]
}
set_cts_config -skip_nets $loop_nets

# ----------------------------------------------------------------------------
# Lane and SRAM pins off the tree
# ----------------------------------------------------------------------------

# The builder would put SRAMs and lanes on a macro tree of their own, far
# from the registers. SRAMs go back on the register tree after it is built,
# and the lanes get a trunk of their own.
foreach sram $srams { [$sram findITerm clk] disconnect }
foreach lane $lanes { [$lane findITerm clk_root] disconnect }

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr root_only
set_propagated_clock [all_clocks]

# Nets of buffers added by hand are clock nets, so that estimates price
# them as such and the router keeps them on the clock layers.
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# ----------------------------------------------------------------------------
# Root mux drive
# ----------------------------------------------------------------------------

# No row lies between the clk_root pin and lane 3, so the builder's buffer
# on the port net stood in the west port band, 88 um off the pin, and the
# clock ran out to it and back before it crossed lane 3 to the mux (52 ps
# in the buffer). The port drives the mux over lane 3 on its own.
set clock_port_net [[$block findBTerm clk_root] getNet]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} { continue }
  set buffered_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$buffered_net getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  puts "port buffer [$inst getName] ([[$inst getMaster] getName]) removed, [llength $loads] loads on the pin"
  set held {}
  foreach load $loads {
    if {[[$load getInst] isDoNotTouch]} {
      lappend held [$load getInst]
      [$load getInst] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffered_net
  foreach load $loads { $load connect $clock_port_net }
  foreach cell $held { $cell setDoNotTouch 1 }
}

# The AO22 drove the trunk, the register tree and their wires itself (89 ps
# at SS, 76 ps of slew). One strong buffer beside it takes every load.
set root_box     [[$root_mux findITerm Y] getBBox]
set root_x       [$root_box xCenter]
set root_y       [$root_box yCenter]
set mux_net      $root_net
set mux_loads    {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} { lappend mux_loads $iterm }
}
set root_net [add_buffer BUFx24_ASAP7_75t_SL clock_root_driver $mux_net $root_x $root_y]
foreach iterm $mux_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# One strong buffer in the channel above the lanes' clk_root pins feeds the
# lane branches and the divider, so that the root driver sees a single load
# besides the register tree. A hub one lane further down starts the branches
# of lanes 0 to 2. The trunk's stations are SLVT, on a double-width rule.
set lane_driver  BUFx24_ASAP7_75t_SL
set repeater     BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L
set strip_high   [[[lindex $lanes 2] getBBox] yMin]
set half_channel [dbu [expr {$channel_width(top) / 2}]]
set channel_s2   [expr {$strip_high - $half_channel}]
set trunk_net    [add_buffer $lane_driver lane_clock_root $root_net $lane_pin_x $channel_23]
set hub_net      [add_buffer $lane_driver lane_clock_hub $trunk_net $lane_pin_x $channel_s2]

proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk_root \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_latencies {clock corner} {
  set values {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  return $values
}

proc mean_register_latency {clock corner} {
  set values [register_latencies $clock $corner]
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# ----------------------------------------------------------------------------
# Divider on an early tap
# ----------------------------------------------------------------------------

# The divided clock passes the divider register and its mux before its own
# tree, so the divider's registers get a tap of their own off the trunk,
# ahead of the register tree. They stand with the inverter and the mux at
# the root of the divided tree, so that its sinks land near the clk_root
# registers and the crossings keep within the skew.
set div_mux  [$block findInst u_clk_div.u_div4_mux.u_clk_ao]
set div_inv  ""
foreach iterm [[[$div_mux findITerm A1] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set div_inv [$iterm getInst] }
}
set div_flops {}
foreach pattern {u_clk_div.div4_q* u_clk_div.count_q*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend div_flops $inst }
  }
}
set div_root $div_mux
foreach iterm [[[$div_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    set div_root [$iterm getInst]
  }
}
set div_place [$div_root getLocation]
foreach inst [concat $div_flops [list $div_inv $div_mux]] {
  $inst setLocation {*}$div_place
}
move_select_inverter $div_mux
set div_tap [add_buffer $repeater divider_clock_tap $trunk_net {*}$div_place]
foreach flop $div_flops {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $div_tap
}

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Register that drives a pin, through buffers and inverters at most.
proc source_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { return $inst }
    if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The nearest net above a tree net that no clock gate lies ahead of. An SRAM
# on a gated branch would miss the accesses made while its gate is shut.
proc ungated_net {net} {
  set found $net
  set current $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} { return $found }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set found [[$inst findITerm CLK] getNet]
      set current $found
    } elseif {[string match BUF* $name]} {
      set current [[$inst findITerm A] getNet]
    } else {
      return $found
    }
  }
  return $found
}

# Each SRAM is clocked from the net one stage ahead of the leaf that clocks
# most of its input registers, so that it captures before they launch. Only
# buffers lie between that net and the SRAM's own clock in the netlist.
set sram_nets {}
foreach sram $srams {
  set votes {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {^(addr_in|ce_in|we_in|wd_in|w_mask_in)} [[$iterm getMTerm] getName]]} { continue }
    set flop [source_register $iterm]
    if {$flop eq ""} { continue }
    dict incr votes [[[$flop findITerm CLK] getNet] getName]
  }
  set target $root_net
  if {[dict size $votes] > 0} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf_driver [driver_of [$block findNet $best]]
    if {$leaf_driver ne ""} {
      set leaf [$leaf_driver getInst]
      set master_name [[$leaf getMaster] getName]
      if {[string match BUF* $master_name]} {
        set target [[$leaf findITerm A] getNet]
      } elseif {[string match ICG* $master_name]} {
        set target [[$leaf findITerm CLK] getNet]
      }
    }
  }
  # Above the gates the edge comes earlier, so delay buffers follow until it
  # reaches the gated net's arrival again, which the SRAM's read paths
  # were timed for.
  set pin_box [[$sram findITerm clk] getBBox]
  set index [llength $sram_nets]
  set gated $target
  set target [ungated_net $gated]
  if {$target ne $gated && [driver_of $gated] ne ""} {
    estimate_parasitics -placement
    set gated_driver [driver_of $gated]
    set gated_pin [get_pins [[$gated_driver getInst] getName]/[[$gated_driver getMTerm] getName]]
    set want [arrival $gated_pin ss]
    for {set step 0} {$step < 8 && $want ne ""} {incr step} {
      set driver [driver_of $target]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} { break }
      set have [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ss]
      if {$have eq "" || $have >= $want - 10} { break }
      set target [add_buffer $delay_buffer sram_clock_delay_${index}_$step $target \
                    [$pin_box xCenter] [$pin_box yCenter]]
      estimate_parasitics -placement
    }
  }

  # A buffer of its own keeps the SRAM's clock load off the register leaves.
  set net [add_buffer BUFx8_ASAP7_75t_L sram_clock_$index $target [$pin_box xCenter] [$pin_box yCenter]]
  [$sram findITerm clk] connect $net
  lappend sram_nets [list [$sram getName] [$target getName]]
}
foreach pair $sram_nets { puts [format "  SRAM clock %-50s on %s" {*}$pair] }

# ----------------------------------------------------------------------------
# Lane trunk
# ----------------------------------------------------------------------------

# The lane's clk_root insertion from its pin to its registers, which the
# lane build measures on its routed wires at an ideal edge.
proc lane_insertion {file {key mean}} {
  if {![file readable $file]} {
    utl::error FLW 80 "lane insertion figure missing: $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key +(\[-0-9.\]+)\$" $text -> value]} {
    utl::error FLW 81 "no '$key' figure in $file"
  }
  return $value
}
set lane_figure  $lane_build/insertion_ss.rpt
set lane_latency [lane_insertion $lane_figure]
set lane_sinks   [lane_insertion $lane_figure sinks]
estimate_parasitics -placement
set top_latency  [mean_register_latency [get_clocks clk_root] ss]
puts [format "Top registers at %.1f ps, lane registers %.1f ps after the pin (%s)" \
        $top_latency $lane_latency $lane_figure]

set strip_low    [[[lindex $lanes 1] getBBox] yMax]
set channel_01   [expr {([[[lindex $lanes 0] getBBox] yMax] + [[[lindex $lanes 1] getBBox] yMin]) / 2}]
set channel_1s   [expr {$strip_low + $half_channel}]
set strip_middle [expr {($strip_high + $strip_low) / 2}]

# Each lane pin gets a branch of its own: delay buffers where it starts,
# then repeater stations about 100 um apart, the last of which drives the
# pin.
set lane_start(3) $trunk_net
set lane_hops(3)  [list $channel_23]
set lane_start(2) $hub_net
set lane_hops(2)  [list $channel_s2]
set lane_start(1) $hub_net
set lane_hops(1)  [list $strip_middle $channel_1s]
set lane_start(0) $hub_net
set lane_hops(0)  [list $strip_middle $channel_1s $channel_01]

proc build_branch {index delays} {
  global lanes lane_hops lane_start root_x root_y repeater lane_driver delay_buffer block
  set lane [lindex $lanes $index]
  set pin  [$lane findITerm clk_root]
  set pin_x [[$pin getBBox] xCenter]
  set net $lane_start($index)
  set start_box [[[driver_of $net] getInst] getBBox]
  for {set step 0} {$step < $delays} {incr step} {
    set net [add_buffer $delay_buffer "lane${index}_clock_delay_$step" $net \
               [$start_box xMin] [$start_box yMin]]
  }
  set hops $lane_hops($index)
  set step 0
  foreach hop $hops {
    set master [expr {$step == [llength $hops] - 1 ? $lane_driver : $repeater}]
    set net [add_buffer $master "lane${index}_clock_$step" $net $pin_x $hop]
    incr step
  }
  $pin connect $net
}

proc remove_branch {index} {
  set block [ord::get_db_block]
  set lane [$block findInst u_lane$index]
  [$lane findITerm clk_root] disconnect
  foreach inst [$block getInsts] {
    if {[string match "lane${index}_clock_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# The lanes are evened out to the latest of them. The top's own tree then
# waits behind delay buffers at its root until its registers' mean reaches
# the lanes' registers' mean, the lane pins' mean arrival plus the lane's
# own insertion; cts.rpt shows both.
set natural {}
foreach index {0 1 2 3} { build_branch $index 0 }
estimate_parasitics -placement
foreach index {0 1 2 3} { lappend natural [arrival u_lane$index/clk_root ss] }
set pin_target [tcl::mathfunc::max {*}$natural]

set branch_report {}
foreach index {0 1 2 3} {
  set delays 0
  set pin_arrival [lindex $natural $index]
  while {$pin_arrival < $pin_target - 15 && $delays < 16} {
    remove_branch $index
    incr delays
    build_branch $index $delays
    estimate_parasitics -placement
    set pin_arrival [arrival u_lane$index/clk_root ss]
  }
  lappend branch_report [list $index $delays $pin_arrival]
}

set top_delays 0
set top_root ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} { set top_root $iterm }
}
set chain_net $root_net
set pin_arrivals [lmap row $branch_report { lindex $row 2 }]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set lane_registers [expr {$pin_mean + $lane_latency}]

# The chain stops at the first length at or past the target, and the routed
# ECO sets it again on extracted wires. Estimates put the lane pins about
# 50 ps and the top's registers about 20 ps later than the routed layout of
# R18, so that ECO removes a stage there rather than adding cells to a
# routed tree.
while {$top_latency < $lane_registers && $top_delays < 24 && $top_root ne ""} {
  $top_root disconnect
  set chain_net [add_buffer $delay_buffer "top_clock_delay_$top_delays" $chain_net $root_x $root_y]
  $top_root connect $chain_net
  incr top_delays
  estimate_parasitics -placement
  set top_latency [mean_register_latency [get_clocks clk_root] ss]
}
puts [format "Top tree behind %d delay buffers, registers at %.1f ps, lane registers at %.1f ps (pins %.1f + lane %.1f)" \
        $top_delays $top_latency $lane_registers $pin_mean $lane_latency]

# The divider's tap follows the top's tree behind the same delay, and more
# delay buffers until the divided registers come within 30 ps of the
# clk_root registers.
set tap_input [[$block findInst divider_clock_tap] findITerm A]
set tap_box   [[$block findInst divider_clock_tap] getBBox]
$tap_input disconnect
$tap_input connect $chain_net
set div_delays 0
set div_net $chain_net
estimate_parasitics -placement
set div_latency [mean_register_latency [get_clocks clk_div4] ss]
while {$div_latency < $top_latency - 30 && $div_delays < 8} {
  $tap_input disconnect
  set div_net [add_buffer $delay_buffer "divider_clock_delay_$div_delays" $div_net \
                 [$tap_box xMin] [$tap_box yMin]]
  $tap_input connect $div_net
  incr div_delays
  estimate_parasitics -placement
  set div_latency [mean_register_latency [get_clocks clk_div4] ss]
}
puts [format "Divider tap behind %d delay buffers, clk_div4 registers at %.1f ps" $div_delays $div_latency]
foreach row $branch_report {
  puts [format "  lane %d: %2d delay buffers, clk_root pin at %.1f ps" {*}$row]
}

# ----------------------------------------------------------------------------
# Common delay at the root
# ----------------------------------------------------------------------------

# The clk_root sinks of both levels are built to the engines' insertion of
# 600 ps, so that the port budgets, which count from the mean register,
# count from the engines' edge. Delay buffers between the root mux and the
# root driver move every sink of both levels and both dividers alike, so
# the skew and the crossings stay as balanced above. The routed ECO sets the
# chain again on extracted wires.
set insertion_target 600

# Mean over the clk_root registers of both levels, each lane's counted as
# its pin's arrival plus the lane's own mean
proc insertion_mean {} {
  global lane_latency lane_sinks
  set top [register_latencies [get_clocks clk_root] ss]
  set pins [lmap index {0 1 2 3} { arrival u_lane$index/clk_root ss }]
  set lane_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $lane_latency}]
  set lane_count [expr {[llength $pins] * $lane_sinks}]
  return [expr {([tcl::mathop::+ 0.0 {*}$top] + $lane_count * $lane_mean) / ([llength $top] + $lane_count)}]
}

set driver_input [[$block findInst clock_root_driver] findITerm A]
set root_chain   $mux_net
set root_delays  0
set insertion    [insertion_mean]
set first_insertion $insertion
while {$root_delays < 8} {
  set stage_name "clock_root_delay_$root_delays"
  $driver_input disconnect
  set stage_net [add_buffer $delay_buffer $stage_name $root_chain $root_x $root_y]
  $driver_input connect $stage_net
  estimate_parasitics -placement
  set next [insertion_mean]
  if {abs($next - $insertion_target) >= abs($insertion - $insertion_target)} {
    $driver_input disconnect
    odb::dbInst_destroy [$block findInst $stage_name]
    odb::dbNet_destroy $stage_net
    $driver_input connect $root_chain
    break
  }
  set root_chain $stage_net
  set insertion  $next
  incr root_delays
}
estimate_parasitics -placement
set root_line [format "Root behind %d delay buffers: clk_root mean through both levels %.1f ps, %.1f ps without, target %d ps" \
                 $root_delays $insertion $first_insertion $insertion_target]
puts $root_line

# ----------------------------------------------------------------------------
# Legalize and repair
# ----------------------------------------------------------------------------

# The trunk's long runs take twice the width and spacing, which halves
# their resistance on M4 to M7.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets [list $clock_port_net $root_net $trunk_net $hub_net]
foreach inst [$block getInsts] {
  if {[regexp {^lane[0-3]_clock_[0-9]+$} [$inst getName]]} { lappend trunk_nets [[$inst findITerm Y] getNet] }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [$clock_port_net getName]]

foreach inst [$block getInsts] {
  if {[regexp {^(clock_root_driver|clock_root_delay_|lane._clock_|lane_clock_root|lane_clock_hub|top_clock_delay_|divider_clock_|sram_clock_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
detailed_placement
global_connect

# The SDC counts the port budgets from the mean register arrival once the
# tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Without an arc from clk_root to clk_div4_o in the lane's view, each
# lane's tap clock starts at that pin with no latency, while the lane's
# tap registers sit behind its clk_div4_i tree, so every tap bit reads
# about 100 ps short of hold. Padding that here would cost over 10,000
# buffers for a miss that the view makes, so the tap pins are left out of
# hold repair in this session only; the constraints and reports keep them.
proc has_timing_arcs {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$at + 5}]]
  return [expr {$at >= 0 && [string first "timing()" [string range $text $at $next]] >= 0}]
}
if {![has_timing_arcs $lane_views/bcm_lane_ss.lib clk_div4_o]} {
  puts "Lane views without a clk_div4_o arc: tap hold against clk_div4_laneN is not repaired"
  set_false_path -hold -to [get_pins u_lane*/tap_*]
}

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose -report_file_name $build_dir/cts_check.rpt
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The divider's registers sit on their early tap on purpose and are shown
# apart.
proc clock_row {report clock corner {skip {}}} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    if {[lsearch -exact $skip [get_full_name [$pin instance]]] >= 0} { continue }
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend latencies $early $late
    }
  }
  if {[llength $latencies] == 0} { return }
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-10s %-4s %8d %10.1f %10.1f %10.1f" [get_name $clock] $corner \
                  [expr {[llength $latencies] / 2}] $low $high [expr {$high - $low}]]
}

set report [open $build_dir/cts.rpt w]
puts $report "Register clock arrival (ps), early and late, derates included"
puts $report [format "%-10s %-4s %8s %10s %10s %10s" clock corner sinks earliest latest spread]
set div_names [lmap flop $div_flops { string map {\\ ""} [$flop getName] }]
foreach corner $corner_names {
  clock_row $report [get_clocks clk_root] $corner $div_names
  clock_row $report [get_clocks clk_div4] $corner
}
puts $report ""
puts $report "Divider registers on the early tap (ps)"
foreach corner $corner_names {
  foreach flop $div_flops {
    set pin [string map {[ \\[ ] \\]} [$flop getName]]/CLK
    with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_pins $pin] }
    regexp {\(clk_root \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $report [format "  %-32s %-4s %8s %8s" [$flop getName] $corner $early $late]
  }
}
puts $report ""
puts $report $root_line
puts $report ""
puts $report "Lane clk_root pins (ps), lane registers $lane_latency ps after the pin ($lane_figure)"
foreach corner $corner_names {
  foreach index {0 1 2 3} {
    puts $report [format "  u_lane%d/clk_root %-4s %8.1f" $index $corner [arrival u_lane$index/clk_root $corner]]
  }
}
puts $report ""
puts $report [format "%-12s %-4s %10s %12s %10s %10s" clock corner "WNS (ps)" "TNS (ps)" failing "hold (ps)"]
foreach corner $corner_names {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [find_timing_paths -path_group $name -scene $corner -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set hold  [find_timing_paths -path_group $name -scene $corner -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $setup] == 0} { continue }
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $setup {
      set slack [expr {[$path slack] * 1e12}]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    }
    set hold_slack [expr {[llength $hold] ? [[lindex $hold 0] slack] * 1e12 : 0.0}]
    puts $report [format "%-12s %-4s %10.1f %12.1f %10d %10.1f" $name $corner $worst $total $failing $hold_slack]
  }
}
close $report
puts [exec cat $build_dir/cts.rpt]

report_checks -path_delay max -scene ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $build_dir/cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $build_dir/cts_paths.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
