# ============================================================================
# bcm_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/bcm_lane.limits.toml"
design  = "designs/bcm_lane.json"

[files]
synth = "build/bcm_lane/synth/bcm_lane.v"
def   = "build/bcm_lane/final/bcm_lane.def"
gds   = "build/bcm_lane/final/bcm_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bcm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcm_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"
