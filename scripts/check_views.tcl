# ============================================================================
# check_views.tcl : hand-off LEF and Liberty against each level's DEF
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set levels  {bcm_lane bcm_top}
set corners(bcm_lane) $view_corners
set corners(bcm_top)  $view_corners
set failures {}

proc struct_diff {first second} {
  set seen [dict create]
  foreach item $second { dict set seen $item 1 }
  lmap item $first { if {[dict exists $seen $item]} continue; set item }
}

# DIEAREA and signal pin names of a DEF, read line by line up to END PINS
proc def_outline {path} {
  set file [open $path]
  set pins {}
  set die {}
  set in_pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set dbu $units
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    } elseif {$line eq "END PINS"} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
      if {![regexp {USE (POWER|GROUND)} $rest]} { lappend pins [string map {\\ {}} $name] }
    }
  }
  close $file
  if {$die eq "" || !$in_pins} { error "$path: no DIEAREA or PINS section" }
  return [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [lsort -unique $pins]]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

read_lefs [concat $lane_macros $top_macros]
foreach level $levels {
  read_lef $handoff/$level.lef
}

foreach level $levels {
  lassign [def_outline build/$level/final/$level.def] width height def_pins
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    lappend failures "$level.lef: no macro $level"
    continue
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_width  [expr {[$master getWidth] / double($dbu)}]
  set lef_height [expr {[$master getHeight] / double($dbu)}]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set lef_pins [lsort -unique $lef_pins]
  set status [expr {abs($lef_width - $width) < 0.001 && abs($lef_height - $height) < 0.001 ? "PASS" : "FAIL"}]
  puts [format "%s %-8s size     LEF %.3f x %.3f um, DEF %.3f x %.3f um" $status $level \
          $lef_width $lef_height $width $height]
  if {$status eq "FAIL"} { lappend failures "$level size" }
  set only_lef [struct_diff $lef_pins $def_pins]
  set only_def [struct_diff $def_pins $lef_pins]
  set status [expr {[llength $only_lef] == 0 && [llength $only_def] == 0 ? "PASS" : "FAIL"}]
  puts [format "%s %-8s pins     %d in the LEF, %d in the DEF, %d only in the LEF, %d only in the DEF %s" \
          $status $level [llength $lef_pins] [llength $def_pins] [llength $only_lef] [llength $only_def] \
          [lrange [concat $only_lef $only_def] 0 4]]
  if {$status eq "FAIL"} { lappend failures "$level pins" }
  set level_pins($level) $lef_pins
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

foreach level $levels {
  foreach corner $corners($level) {
    set path $handoff/${level}_$corner.lib
    if {[catch {read_liberty $path} message]} {
      lappend failures "$path: $message"
      puts "FAIL $level $corner read: $message"
      continue
    }
    set lib_pins [lsort -unique [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
    set missing [struct_diff $level_pins($level) $lib_pins]
    set status [expr {[llength $lib_pins] > 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
    puts [format "%s %-8s %-8s %d pins, %d LEF pins missing %s" $status $level "lib $corner" \
            [llength $lib_pins] [llength $missing] [lrange $missing 0 4]]
    if {$status eq "FAIL"} { lappend failures "$level $corner pins" }
  }
}

if {[llength $failures] > 0} {
  puts "FAIL [llength $failures] view checks: [join $failures {; }]"
  exit 1
}
puts "PASS every view read and matched its DEF"
