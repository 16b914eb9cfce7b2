# ============================================================================
# bcm_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/bcm_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/bcm_top/synth/bcm_top.v"
def   = "build/bcm_top/final/bcm_top.def"
gds   = "build/bcm_top/final/bcm_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bcm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcm_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports that the specification leaves to the project
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros and the hardened lane
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "bcm_lane"
lef  = "build/bcm_lane/views/bcm_lane.lef"
gds  = "build/bcm_lane/final/bcm_lane.gds"
lib  = { slow = "build/bcm_lane/views/bcm_lane_ss.lib", typical = "build/bcm_lane/views/bcm_lane_tt.lib", fast = "build/bcm_lane/views/bcm_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"
