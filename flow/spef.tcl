# ============================================================================
# spef.tcl : parasitics of a final database for hand-off
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set level  $::env(LEVEL)
set input  $::env(INPUT_DB)
set output $::env(OUTPUT_SPEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$level eq "bcm_lane"} {
  read_libs $lane_macros ss
} else {
  read_libs $top_macros ss
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
}
read_db $input

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of RC rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
