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
# Clocks that the layout adds
# ----------------------------------------------------------------------------
# scan_clk leaving on the forwarded clock outputs in shift mode
[[timing.clock]]
name           = "scan_clk_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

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
# Counter run
# ----------------------------------------------------------------------------
# The counters run needs 264,127 clk_root cycles (about 25 s at RTL) to carry
# a 32-bit counter past bit 16. It stands apart from the design's runs, which
# the netlist simulations repeat from four starts at each level.
[[extra_bench]]
top      = "bcm_tb"
files    = ["model/bcm_ref_model.sv", "tb/bcm_tb_pkg.sv", "tb/bcm_tb.sv"]
plusargs = ["+test=counters +seed=1"]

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
# Power
# ----------------------------------------------------------------------------
# The chip's grid above M7 feeds the top through bumps on a 50 um grid, VDD
# at (25 + 50i, 25 + 50j) um and VSS halfway between them, each on the
# nearest M7 strap of its net (VDD straps at 3.546 + 10.8k um, VSS at
# 2.810 + 10.8k um).
[power]
sources.VDD = [
    ["M7", 25.146, 25.0], ["M7", 79.146, 25.0], ["M7", 122.346, 25.0], ["M7", 176.346, 25.0], ["M7", 230.346, 25.0], ["M7", 273.546, 25.0], ["M7", 316.746, 25.0],
    ["M7", 25.146, 75.0], ["M7", 79.146, 75.0], ["M7", 122.346, 75.0], ["M7", 176.346, 75.0], ["M7", 230.346, 75.0], ["M7", 273.546, 75.0], ["M7", 316.746, 75.0],
    ["M7", 25.146, 125.0], ["M7", 79.146, 125.0], ["M7", 122.346, 125.0], ["M7", 176.346, 125.0], ["M7", 230.346, 125.0], ["M7", 273.546, 125.0], ["M7", 316.746, 125.0],
    ["M7", 25.146, 175.0], ["M7", 79.146, 175.0], ["M7", 122.346, 175.0], ["M7", 176.346, 175.0], ["M7", 230.346, 175.0], ["M7", 273.546, 175.0], ["M7", 316.746, 175.0],
    ["M7", 25.146, 225.0], ["M7", 79.146, 225.0], ["M7", 122.346, 225.0], ["M7", 176.346, 225.0], ["M7", 230.346, 225.0], ["M7", 273.546, 225.0], ["M7", 316.746, 225.0],
    ["M7", 25.146, 275.0], ["M7", 79.146, 275.0], ["M7", 122.346, 275.0], ["M7", 176.346, 275.0], ["M7", 230.346, 275.0], ["M7", 273.546, 275.0], ["M7", 316.746, 275.0],
    ["M7", 25.146, 325.0], ["M7", 79.146, 325.0], ["M7", 122.346, 325.0], ["M7", 176.346, 325.0], ["M7", 230.346, 325.0], ["M7", 273.546, 325.0], ["M7", 316.746, 325.0],
    ["M7", 25.146, 375.0], ["M7", 79.146, 375.0], ["M7", 122.346, 375.0], ["M7", 176.346, 375.0], ["M7", 230.346, 375.0], ["M7", 273.546, 375.0], ["M7", 316.746, 375.0],
    ["M7", 25.146, 425.0], ["M7", 79.146, 425.0], ["M7", 122.346, 425.0], ["M7", 176.346, 425.0], ["M7", 230.346, 425.0], ["M7", 273.546, 425.0], ["M7", 316.746, 425.0],
    ["M7", 25.146, 475.0], ["M7", 79.146, 475.0], ["M7", 122.346, 475.0], ["M7", 176.346, 475.0], ["M7", 230.346, 475.0], ["M7", 273.546, 475.0], ["M7", 316.746, 475.0],
    ["M7", 25.146, 525.0], ["M7", 79.146, 525.0], ["M7", 122.346, 525.0], ["M7", 176.346, 525.0], ["M7", 230.346, 525.0], ["M7", 273.546, 525.0], ["M7", 316.746, 525.0],
    ["M7", 25.146, 575.0], ["M7", 79.146, 575.0], ["M7", 122.346, 575.0], ["M7", 176.346, 575.0], ["M7", 230.346, 575.0], ["M7", 273.546, 575.0], ["M7", 316.746, 575.0],
]
sources.VSS = [
    ["M7", 46.010, 50.0], ["M7", 100.010, 50.0], ["M7", 154.010, 50.0], ["M7", 197.210, 50.0], ["M7", 251.210, 50.0], ["M7", 305.210, 50.0],
    ["M7", 46.010, 100.0], ["M7", 100.010, 100.0], ["M7", 154.010, 100.0], ["M7", 197.210, 100.0], ["M7", 251.210, 100.0], ["M7", 305.210, 100.0],
    ["M7", 46.010, 150.0], ["M7", 100.010, 150.0], ["M7", 154.010, 150.0], ["M7", 197.210, 150.0], ["M7", 251.210, 150.0], ["M7", 305.210, 150.0],
    ["M7", 46.010, 200.0], ["M7", 100.010, 200.0], ["M7", 154.010, 200.0], ["M7", 197.210, 200.0], ["M7", 251.210, 200.0], ["M7", 305.210, 200.0],
    ["M7", 46.010, 250.0], ["M7", 100.010, 250.0], ["M7", 154.010, 250.0], ["M7", 197.210, 250.0], ["M7", 251.210, 250.0], ["M7", 305.210, 250.0],
    ["M7", 46.010, 300.0], ["M7", 100.010, 300.0], ["M7", 154.010, 300.0], ["M7", 197.210, 300.0], ["M7", 251.210, 300.0], ["M7", 305.210, 300.0],
    ["M7", 46.010, 350.0], ["M7", 100.010, 350.0], ["M7", 154.010, 350.0], ["M7", 197.210, 350.0], ["M7", 251.210, 350.0], ["M7", 305.210, 350.0],
    ["M7", 46.010, 400.0], ["M7", 100.010, 400.0], ["M7", 154.010, 400.0], ["M7", 197.210, 400.0], ["M7", 251.210, 400.0], ["M7", 305.210, 400.0],
    ["M7", 46.010, 450.0], ["M7", 100.010, 450.0], ["M7", 154.010, 450.0], ["M7", 197.210, 450.0], ["M7", 251.210, 450.0], ["M7", 305.210, 450.0],
    ["M7", 46.010, 500.0], ["M7", 100.010, 500.0], ["M7", 154.010, 500.0], ["M7", 197.210, 500.0], ["M7", 251.210, 500.0], ["M7", 305.210, 500.0],
    ["M7", 46.010, 550.0], ["M7", 100.010, 550.0], ["M7", 154.010, 550.0], ["M7", 197.210, 550.0], ["M7", 251.210, 550.0], ["M7", 305.210, 550.0],
    ["M7", 46.010, 600.0], ["M7", 100.010, 600.0], ["M7", 154.010, 600.0], ["M7", 197.210, 600.0], ["M7", 251.210, 600.0], ["M7", 305.210, 600.0],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"
