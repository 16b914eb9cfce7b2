# ============================================================================
# scan.tcl : top scan flops, chains after lane 3, scan_en tree
# ============================================================================

proc top_scan_master {master_name} {
  foreach {plain scan} $::scan_map {
    if {[string match "${plain}_*" $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

proc top_is_register {master_name} {
  foreach pattern {DFF* SDF* DHL* DLL*} {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}

proc top_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# odb can't swap masters whose pins differ, so each flop is rebuilt under its
# own name on the same clock, data and QN nets.
proc top_swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![top_is_register $master_name] || [string match SDF* $master_name]} { continue }
    set scan_name [top_scan_master $master_name]
    if {$scan_name eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    incr swapped
  }
  if {[llength $refused] > 0} {
    foreach line [lrange $refused 0 19] { puts "  no scan flop for $line" }
    utl::error FLW 70 "[llength $refused] top registers have no scan equivalent"
  }
  puts "Top scan flops swapped: $swapped"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A flop whose D comes from a port or another register, through buffers at
# most, may be a synchronizer's first stage and must not end a chain, since
# the scan_out port would then load it.
proc top_may_be_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return 0 }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[top_is_register $master_name]} { return 1 }
    if {![string match BUF* $master_name] && ![string match HB* $master_name]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc top_x {inst} { return [[$inst getBBox] xCenter] }
proc top_y {inst} { return [[$inst getBBox] yCenter] }

proc top_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chain k leaves the last lane's scan_out[k] pin, threads the top's flops and
# ends on the scan_out[k] port, so that the lanes keep the chain order of the
# RTL and only the top's SI pins and the scan_out ports are rewired.
# The flops are cut into one horizontal band per chain, north to south, and
# each band into rows. Both pins stand at about the same x, north of the
# strip, so a chain starts in the band's row nearest them at that x, runs
# east and back through the rows on one side, then west and back on the
# other, and ends beside its start. The long wires then run straight north
# over the lanes.
# The divider's registers follow each other in one chain, its clock register
# first, because the clock tree clocks them early together. The register
# after them is then the only one that sees the early launch, and its hold
# can be padded; the clock register's own output is a clock net, which
# repair does not pad.
proc top_stitch_scan_chains {chains rows_per_band lane_name {group {}}} {
  set block [ord::get_db_block]
  set lane  [$block findInst $lane_name]
  if {$rows_per_band % 2} { utl::error FLW 75 "rows_per_band must be even, not $rows_per_band" }
  set grouped {}
  foreach pattern $group {
    foreach flop [top_scan_flops] {
      if {[string match $pattern [$flop getName]] && [lsearch -exact $grouped $flop] < 0} {
        lappend grouped $flop
      }
    }
  }
  set flops {}
  foreach flop [top_scan_flops] {
    if {[lsearch -exact [lrange $grouped 1 end] $flop] < 0} { lappend flops $flop }
  }
  set count [expr {[llength $flops] + max(0, [llength $grouped] - 1)}]
  foreach flop $flops {
    if {![$flop isPlaced]} { utl::error FLW 71 "scan flop [$flop getName] is not placed" }
  }
  if {$count < $chains * $rows_per_band} {
    utl::error FLW 72 "$count scan flops for $chains chains"
  }

  set by_y [lsort -decreasing -command {apply {{a b} {expr {[top_y $a] - [top_y $b]}}}} $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set size_all [llength $by_y]
    set band [lrange $by_y [expr {$k * $size_all / $chains}] [expr {($k + 1) * $size_all / $chains - 1}]]

    set source [$lane findITerm "scan_out\[$k\]"]
    set port   [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL" || $source eq "NULL"} {
      utl::error FLW 73 "scan_out\[$k\] is missing on the top or on $lane_name"
    }
    set pivot_x [expr {([[$source getBBox] xCenter] + [[$port getBBox] xCenter]) / 2}]
    set pivot_y [expr {([[$source getBBox] yCenter] + [[$port getBBox] yCenter]) / 2}]

    set rows {}
    set size [llength $band]
    for {set row 0} {$row < $rows_per_band} {incr row} {
      lappend rows [lrange $band [expr {$row * $size / $rows_per_band}] \
                      [expr {($row + 1) * $size / $rows_per_band - 1}]]
    }
    if {$pivot_y < [top_y [lindex $band [expr {$size / 2}]]]} { set rows [lreverse $rows] }

    # The east side runs from the first row to the last, out from the pivot
    # on even rows and back on odd ones. The west side then runs from the
    # last row back to the first, out on odd rows and back on even ones.
    set east_side {}
    set west_side {}
    set row 0
    foreach members $rows {
      set members [lsort -command {apply {{a b} {expr {[top_x $a] - [top_x $b]}}}} $members]
      set east {}
      set west {}
      foreach flop $members {
        if {[top_x $flop] >= $pivot_x} { lappend east $flop } else { lappend west $flop }
      }
      if {$row % 2} {
        lappend east_side [lreverse $east]
        lappend west_side [lreverse $west]
      } else {
        lappend east_side $east
        lappend west_side $west
      }
      incr row
    }
    set order [concat {*}$east_side {*}[lreverse $west_side]]

    if {[llength $grouped] > 1} {
      set at [lsearch -exact $order [lindex $grouped 0]]
      if {$at >= 0} { set order [linsert $order [expr {$at + 1}] {*}[lrange $grouped 1 end]] }
    }

    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![top_may_be_first_stage [lindex $order $tail]]} { break }
    }
    if {$tail < 0} {
      utl::error FLW 74 "every flop of chain $k may be a synchronizer's first stage"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # The lane's scan_out[k] pin leaves the port's net for the head of the
    # top's chain.
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
      $port connect $port_net
    }
    if {[$source getNet] ne "NULL"} { $source disconnect }
    if {[llength [$port_net getITerms]] > 0} {
      utl::error FLW 76 "scan_out\[$k\] has loads or drivers besides $lane_name"
    }
    set previous [odb::dbNet_create $block "scan_head_$k"]
    $source connect $previous
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [top_output_net [$flop findITerm QN] "scan_chain${k}_[$flop getId]"]
    }

    # The tail's QN may drive logic, so the port hangs on a buffer.
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_tail_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  puts "Top scan chains: $chains, lengths $lengths, $count flops, each after $lane_name"
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Sinks are cut into groups of at most fanout along a serpentine over
# columns, each group gets a buffer at its centre, and the buffers are
# grouped again until the port drives at most fanout of them.
proc top_pin_x {iterm} { return [[$iterm getBBox] xCenter] }
proc top_pin_y {iterm} { return [[$iterm getBBox] yCenter] }

# Every scan_en pin is a sink: the scan flops', the clock gates' test
# enables and the lanes'. Buffers that synthesis put on the net are taken
# out, because repair leaves a net under case analysis as it stands.
proc top_buffer_scan_enable {fanout buffer_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set root   [[$block findBTerm scan_en] getNet]

  set sinks {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match ICG* $name]} {
      lappend sinks [$inst findITerm SE]
    } elseif {$name eq "bcm_lane"} {
      lappend sinks [$inst findITerm scan_en]
    }
  }
  set stale {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend stale $inst }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  foreach inst $stale {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set level 0
  set total 0
  while {[llength $sinks] > $fanout} {
    set groups  [expr {int(ceil(double([llength $sinks]) / $fanout))}]
    set columns [expr {max(1, int(ceil(sqrt($groups))))}]
    set by_x [lsort -command {apply {{a b} {expr {[top_pin_x $a] - [top_pin_x $b]}}}} $sinks]
    set per_column [expr {int(ceil(double([llength $sinks]) / $columns))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set sorted [lsort -command {apply {{a b} {expr {[top_pin_y $a] - [top_pin_y $b]}}}} $members]
      if {$column % 2} { set sorted [lreverse $sorted] }
      set ordered [concat $ordered $sorted]
    }

    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set index [llength $next]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        set sum_x [expr {$sum_x + [top_pin_x $iterm]}]
        set sum_y [expr {$sum_y + [top_pin_y $iterm]}]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    incr total [llength $next]
    puts "scan_en level $level: [llength $next] buffers for [llength $sinks] sinks"
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $root
    }
  }
  return $total
}
