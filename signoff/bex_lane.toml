# ----------------------------------------------------------------------
# bex_lane.toml             Lane partition sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/bex_lane.limits.toml"
design  = "designs/bex_lane.json"

[files]
synth = "build/lane/synth/bex_lane.v"
def   = "build/lane/final/bex_lane.def"
gds   = "build/lane/final/bex_lane.gds"

# ======================================================================
# Modes
# ======================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bex_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bex_lane.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bex_lane.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bex_lane.sdc"]

# ======================================================================
# Port budgets
# ======================================================================
# The top holds 55% of the period on each side of every lane data port,
# so the lane's own part is 45%. Scan inputs leave the lane half the
# period; each scan_out leaves a lockup latch that opens at half the
# period, and the top keeps a quarter behind the pin.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 25.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "rst_n"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "lane_id*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "ref_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "xout_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "xin_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "trap_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "stat_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "bist_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ======================================================================
# Macros
# ======================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# ======================================================================
# Test logic
# ======================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout"

[[allow]]
what   = "unread_input"
names  = ["scan_test_mode"]
reason = "the lane's reset register is a scan flop, so test mode has no use inside the lane; the port stays for the top's wiring"

[[allow]]
what   = "latch"
names  = ["g_chain*u_lockup*"]
reason = "the scan lockup latches at the lane's scan_out ports"
