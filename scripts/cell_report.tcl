# ============================================================================
# cell_report.tcl : SLVT share and lane utilization from a DEF
# ============================================================================

# Runs in openroad or the router. REPORT_LEVEL is lane or top, REPORT_DEF the
# layout. REPORT_COUNTS names a file for this block's counts, and the top
# reads a lane's from REPORT_LANE_COUNTS for the whole chip's share.

set slvt_limit        28.0
set utilization_limit 53.0
set physical_cells    {TAPCELL* FILLER* DECAP*}

set results {}
proc record {item ok detail} {
  global results
  lappend results $ok
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc note {item detail} {
  puts [format "%-4s %-22s %s" INFO $item $detail]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level    [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "lane"}]
set def_file [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "build/bcm_$level/place.def"}]
set lane_counts [expr {[info exists ::env(REPORT_LANE_COUNTS)] ? $::env(REPORT_LANE_COUNTS) : ""}]
set lane_lef [expr {[info exists ::env(REPORT_LANE_LEF)] ? $::env(REPORT_LANE_LEF) : "build/bcm_lane/views/bcm_lane.lef"}]
set config   [file join [file dirname [info script]] .. flow config.tcl]

# Counts of one block: logic cells by Vt, and the areas for utilization
proc count_cells {block} {
  global physical_cells vt_tags
  set counts [dict create cells 0 physical 0 macros 0 RVT 0 LVT 0 SLVT 0 other 0 area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fillers and decaps occupy what is left free, so they count as no use.
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    set name [$master getName]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $name]} { set physical 1 }
    }
    if {$physical} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      dict incr counts [dict get $vt_tags $flavor]
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc share {counts vt} {
  set cells [dict get $counts cells]
  return [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]
}

if {$level ni {lane top}} {
  record input 0 "REPORT_LEVEL is $level, not lane or top"
  exit 1
}
if {[catch {
  source $config
  if {![file exists $def_file]} { error "no DEF at $def_file" }
  if {$level eq "lane"} {
    read_lefs $lane_macros
  } else {
    if {![file exists $lane_lef]} { error "no lane LEF at $lane_lef" }
    read_lefs $top_macros
    foreach macro $lane_macros { read_lef $platform_dir/lef/$macro.lef }
    read_lef $lane_lef
  }
  read_def $def_file
} message]} {
  record input 0 $message
  exit 1
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set counts [count_cells $block]
note input "$def_file, [dict get $counts cells] logic cells, [dict get $counts physical] taps and fillers, [dict get $counts macros] macros"
if {[dict get $counts cells] == 0} {
  record cells 0 "no logic cells in $def_file"
  exit 1
}
if {[dict get $counts other] > 0} {
  record vt:known 0 "[dict get $counts other] cells of no known Vt"
}

# ----------------------------------------------------------------------------
# Vt shares
# ----------------------------------------------------------------------------

foreach vt {RVT LVT} {
  note vt:$vt [format "%d cells, %.1f %%" [dict get $counts $vt] [share $counts $vt]]
}
set slvt [share $counts SLVT]
record vt:SLVT:$level [expr {$slvt <= $slvt_limit}] \
  [format "%d of %d cells, %.1f %% (limit %.0f %%)" [dict get $counts SLVT] [dict get $counts cells] $slvt $slvt_limit]

# The whole chip is the top's own cells and four lanes, whose counts come
# from a lane run of this script
if {[info exists ::env(REPORT_COUNTS)]} {
  set out [open $::env(REPORT_COUNTS) w]
  puts $out [dict filter $counts key cells RVT LVT SLVT]
  close $out
}
if {$level eq "top"} {
  if {[catch {
    set in [open $lane_counts]
    set lane [read $in]
    close $in
    set chip [dict create]
    foreach key {cells RVT LVT SLVT} {
      dict set chip $key [expr {[dict get $counts $key] + 4 * [dict get $lane $key]}]
    }
  } message]} {
    record vt:SLVT:chip 0 "lane counts not read: $message"
  } else {
    set chip_share [share $chip SLVT]
    record vt:SLVT:chip [expr {$chip_share <= $slvt_limit}] \
      [format "%d of %d cells with four lanes, %.1f %% (limit %.0f %%)" \
         [dict get $chip SLVT] [dict get $chip cells] $chip_share $slvt_limit]
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used [expr {100.0 * [dict get $counts area] / ([$core dx] * double([$core dy]))}]
if {$level eq "lane"} {
  record utilization [expr {$used <= $utilization_limit}] \
    [format "%.1f %% of the core, standard cells with taps and SRAMs, fillers left out (limit %.0f %%)" $used $utilization_limit]
} else {
  note utilization [format "%.1f %% of the core, cells, SRAMs and lanes (no limit at the top)" $used]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed [llength [lsearch -all $results 0]]
record verdict [expr {$failed == 0}] "[llength $results] items, $failed failed"
exit [expr {$failed > 0}]
