# ============================================================================
# scan.tcl : scan flop swap, chain stitching and scan_en tree
# ============================================================================

# Sourced by the placement script after config.tcl. The swap runs on the
# unplaced netlist, the stitch after the first global placement.

proc scan_master_of {master_name} {
  global scan_map
  foreach {plain scan} $scan_map {
    if {[string match "${plain}_*" $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

proc is_register {master_name} {
  foreach pattern {DFF* SDF* DHL* DLL*} {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The divider's clock-generating registers stay plain flops, outside every
# chain. They are clocked from the clk_root pin ahead of the tree, so a scan
# link out of them would miss hold at every later flop, and in shift mode the
# bypass muxes take them out of the clock paths anyway. They are the lane's
# only non-scan flops. The SDC must be read, since they are found behind the
# generated clocks' source pins.
proc divider_registers {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[string first / [get_full_name $source]] < 0} { continue }
      foreach start [get_fanin -to $source -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
          set name [[[sta::sta_to_db_pin $start] getInst] getName]
          if {$name ni $found} { lappend found $name }
        }
      }
    }
  }
  return $found
}

proc swap_scan_flops {{keep {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register $master_name] || [string match SDF* $master_name]} { continue }
    if {[$inst getName] in $keep} {
      puts "  non-scan flop [$inst getName] ($master_name)"
      continue
    }
    set scan_name [scan_master_of $master_name]
    if {$scan_name eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set scan_master [$db findMaster $scan_name]

    # odb can't swap masters whose pins differ, so the flop is rebuilt under
    # its own name with the same clock, data and QN nets.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    incr swapped
  }
  if {[llength $refused] > 0} {
    foreach line [lrange $refused 0 19] { puts "  no scan flop for $line" }
    utl::error FLW 20 "[llength $refused] registers have no scan equivalent"
  }
  puts "Scan flops swapped: $swapped"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A flop whose D comes straight (through buffers at most) from a port or from
# another register may be a synchronizer's first stage, which must not end a
# chain: the scan_out port would load it.
proc may_be_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return 0 }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[is_register $master_name]} { return 1 }
    if {![string match BUF* $master_name] && ![string match HB* $master_name]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }
proc pin_x {iterm} { return [[[$iterm getInst] getBBox] xCenter] }
proc pin_y {iterm} { return [[[$iterm getInst] getBBox] yCenter] }

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL drives scan_out from a constant. Its driver is cut off, and cells
# left without loads are removed.
proc free_output_port {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set dead {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $dead] > 0} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
            && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} { continue }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        $iterm disconnect
        foreach other [$input_net getITerms] {
          if {[$other isOutputSignal]} { lappend dead [$other getInst] }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
        $iterm disconnect
        if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
          odb::dbNet_destroy $output_net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        utl::error FLW 21 "scan flop [$inst getName] is not placed"
      }
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set root_net [[$block findBTerm clk_root] getNet]
  if {$count < $chains} {
    utl::error FLW 22 "$count scan flops for $chains chains"
  }

  # Chain k threads one slice of the core, west to east in the order of the
  # scan_in pins, down its west half and back up its east half, so that it
  # starts and ends near the north edge.
  set inputs {}
  for {set k 0} {$k < $chains} {incr k} {
    set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
    lappend inputs [list $k [$box xMin]]
  }
  set chain_order {}
  foreach pair [lsort -integer -index 1 $inputs] { lappend chain_order [lindex $pair 0] }

  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set lengths {}
  for {set slice 0} {$slice < $chains} {incr slice} {
    set first [expr {$slice * $count / $chains}]
    set last  [expr {($slice + 1) * $count / $chains - 1}]
    set members [lrange $by_x $first $last]
    set middle [expr {[llength $members] / 2}]
    set west [lsort -decreasing -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} \
                [lrange $members 0 [expr {$middle - 1}]]]
    set east [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} \
                [lrange $members $middle end]]
    set order [concat $west $east]

    # scan_out is timed against clk_root in the functional mode too, so a
    # chain ends on a flop clocked straight from clk_root where it can.
    set tail -1
    foreach root_only {1 0} {
      for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
        set flop [lindex $order $tail]
        if {[may_be_first_stage $flop]} { continue }
        if {!$root_only || [[$flop findITerm CLK] getNet] eq $root_net} { break }
      }
      if {$tail >= 0} { break }
    }
    if {$tail < 0} {
      utl::error FLW 23 "every flop of slice $slice may be a synchronizer's first stage"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set k [lindex $chain_order $slice]
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$k\]"]
      [$block findBTerm "scan_in\[$k\]"] connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net [$flop findITerm QN] "scan_chain${k}_[llength $lengths]_[$flop getId]"]
    }
    set out_net [free_output_port "scan_out\[$k\]"]
    set last_flop [lindex $order end]
    set qn [$last_flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect $out_net
    } else {
      # QN already drives logic, so the port is fed by a buffer from it.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_out_buffer_$k"]
      [$buffer findITerm A] connect [$qn getNet]
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[$last_flop getLocation]
      $buffer setPlacementStatus PLACED
    }
    lappend lengths [llength $order]
  }
  puts "Scan chains: $chains, lengths $lengths, $count flops"
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Sinks are cut into groups of at most fanout along a serpentine over
# columns, each group gets a buffer at its centre, and the buffers are
# grouped again until the port drives at most fanout of them.
# Loads of a net behind buffers and inverters, each with its polarity
proc enable_loads {net inverted loads_var buffers_var} {
  upvar $loads_var loads $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      lappend buffers $inst
      enable_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master_name]}] \
        loads buffers
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}

proc buffer_scan_enable {fanout buffer_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set root   [[$block findBTerm scan_en] getNet]

  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set se [$inst findITerm SE]
      if {[$se getNet] ne "NULL" && [$se getNet] ne $root} { $se disconnect }
      lappend sinks $se
    }
  }

  # Timing-driven placement has already buffered the clock gates' SE pins,
  # and no later repair mends that net while scan_en is under case analysis.
  # Those buffers are removed, so that every SE pin hangs on this tree.
  set loads {}
  set buffers {}
  enable_loads $root 0 loads buffers
  foreach load $loads {
    lassign $load iterm inverted
    if {$inverted} {
      utl::error FLW 24 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    }
    if {[lsearch -exact $sinks $iterm] < 0} {
      $iterm disconnect
      lappend sinks $iterm
    }
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  if {[llength $buffers] > 0} {
    puts "scan_en: [llength $buffers] placement buffers removed ahead of the tree"
  }

  set level 0
  while {[llength $sinks] > $fanout} {
    set groups [expr {int(ceil(double([llength $sinks]) / $fanout))}]
    set columns [expr {max(1, int(ceil(sqrt($groups))))}]
    set by_x [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $sinks]
    set per_column [expr {int(ceil(double([llength $sinks]) / $columns))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set sorted [lsort -command {apply {{a b} {expr {[pin_y $a] - [pin_y $b]}}}} $members]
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
        set sum_x [expr {$sum_x + [pin_x $iterm]}]
        set sum_y [expr {$sum_y + [pin_y $iterm]}]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    puts "scan_en level $level: [llength $next] buffers for [llength $sinks] sinks"
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root
  }
}
