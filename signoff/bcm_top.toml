# ============================================================================
# bcm_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/bcm_top.limits.toml", "signoff/bcm_top.power.toml"]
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
# The feed points, where the chip's M8 straps cross the top's M7 straps, are
# in signoff/bcm_top.power.toml, written by scripts/power_sources.py.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"

# In the functional mode scan_en = 0 leaves every SI pin unread, so scan_in
# is a static input there. Its setup to lane 0's pins is cut in the
# functional constraints, which makes the port asynchronous to the search.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_in is read only in shift mode; with scan_en = 0 the equivalence checks prove the design independent of it"
