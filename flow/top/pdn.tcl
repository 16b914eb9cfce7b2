# ============================================================================
# pdn.tcl : top power grid, M7 straps over lanes and strip
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set_thread_count $threads

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcm_top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/bcm_lane/views"}]

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Lane and SRAM grids
# ----------------------------------------------------------------------------

# The lanes' supply pins are their M6 straps; the top's M7 straps cross them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells bcm_lane \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $top_macros \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 60 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
