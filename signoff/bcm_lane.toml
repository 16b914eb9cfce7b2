# ============================================================================
# bcm_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/bcm_lane.limits.toml"
design  = "designs/bcm_lane.json"

# clk_div4_i is clk_div4 back through the channel, and scan_clk_i scan_clk in
# shift mode, primary clocks in the lane's SDC only so that they can carry the
# loop as their source latency.
related_clocks = [["clk_root", "clk_div4_i"], ["scan_clk", "scan_clk_i"]]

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
# Clocks beyond the specification's names
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "scan_clk_i"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# The divider's registers are clocked from the clk_root pin ahead of the
# tree, so that the divided trees start early and end beside the clk_root
# sinks; div4_q drives clk_div4_o, whose port timing counts from the tap
# loop, not from the mean arrival
[[timing.offset]]
name   = ["u_clk_div.div4_q*", "u_clk_div.g_div2.div2_q*"]
reason = "the divider's clock-generating registers are clocked ahead of the tree on purpose (specification 3.5); clk_div4_o is a forwarded clock, timed through the loop"

# ----------------------------------------------------------------------------
# Port budgets of the lane, derived from the top's in the specification
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "tap_*"
modes    = ["func"]
input_ns = [0.0, 2.6]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name     = "out_tready"
modes    = ["func"]
input_ns = [0.0, 0.65]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 1.05]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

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
files    = ["rtl/bcm_bank.sv", "rtl/bcm_reg_port.sv", "rtl/bcm_sram_256x256.sv", "rtl/bcm_top.sv", "rtl/bcm_top_regs.sv", "rtl/bcm_xbar.sv", "tb/models/fakeram7_256x256.sv", "model/bcm_ref_model.sv", "tb/bcm_tb_pkg.sv", "tb/bcm_tb.sv"]
plusargs = ["+test=counters +seed=1"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["tbl_rsp_c_data[1]", "tbl_rsp_s_data[1]"]
reason = "the response's kind bit, which the lane's logic does not use; the port keeps the table interface whole"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"
