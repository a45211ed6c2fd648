# ----------------------------------------------------------------------
# bex_top.toml              Top level sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/bex_top.limits.toml"
design  = "design.json"
patience = 3

[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/synth/bex_top.v"
def   = "build/top/final/6_final.def"
gds   = "build/top/final/6_final.gds"

# ======================================================================
# Modes
# ======================================================================
# One constraint file serves every mode, which it takes from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/bex_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bex_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bex_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bex_top.sdc"]

# ======================================================================
# Pins that the specification gives no budget
# ======================================================================
# Clocks and resets are driven like every other pin. The scan pins carry
# nothing while scan_en is held low, so in the functional and BIST modes
# they are bounded by set_max_delay and keep only their drive and load.
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "trst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "scan_*"
modes   = ["func", "bist"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ======================================================================
# Hardened lanes and macros
# ======================================================================
[[macro]]
name  = "bex_lane"
lef   = "$lane_views/bex_lane.lef"
gds   = "build/lane/final/bex_lane.gds"
lib   = { slow = "$lane_views/bex_lane_SS.lib", typical = "$lane_views/bex_lane_TT.lib", fast = "$lane_views/bex_lane_FF.lib" }

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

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

# ======================================================================
# Test
# ======================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ======================================================================
# Crossings
# ======================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronizer is bypassed, so scan controls the reset directly"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller, instruction and mode registers directly, whether TCK runs or not"

# ======================================================================
# Power
# ======================================================================
# Bump feed points, written by scripts/bump_sources.py from the placed DEF
[power.sources]
VDD = [
    ["M9", 30.000, 20.000],
    ["M9", 30.000, 25.000],
    ["M9", 30.000, 30.000],
    ["M9", 20.000, 20.000],
    ["M9", 20.000, 25.000],
    ["M9", 20.000, 30.000],
    ["M9", 30.000, 70.000],
    ["M9", 30.000, 75.000],
    ["M9", 30.000, 80.000],
    ["M9", 20.000, 70.000],
    ["M9", 20.000, 75.000],
    ["M9", 20.000, 80.000],
    ["M9", 30.000, 120.000],
    ["M9", 30.000, 125.000],
    ["M9", 30.000, 130.000],
    ["M9", 20.000, 120.000],
    ["M9", 20.000, 125.000],
    ["M9", 20.000, 130.000],
    ["M9", 30.000, 170.000],
    ["M9", 30.000, 175.000],
    ["M9", 30.000, 180.000],
    ["M9", 20.000, 170.000],
    ["M9", 20.000, 175.000],
    ["M9", 20.000, 180.000],
    ["M9", 30.000, 220.000],
    ["M9", 30.000, 225.000],
    ["M9", 30.000, 230.000],
    ["M9", 20.000, 220.000],
    ["M9", 20.000, 225.000],
    ["M9", 20.000, 230.000],
    ["M9", 30.000, 270.000],
    ["M9", 30.000, 275.000],
    ["M9", 30.000, 280.000],
    ["M9", 20.000, 270.000],
    ["M9", 20.000, 275.000],
    ["M9", 20.000, 280.000],
    ["M9", 80.000, 20.000],
    ["M9", 80.000, 25.000],
    ["M9", 80.000, 30.000],
    ["M9", 70.000, 20.000],
    ["M9", 70.000, 25.000],
    ["M9", 70.000, 30.000],
    ["M9", 80.000, 70.000],
    ["M9", 80.000, 75.000],
    ["M9", 80.000, 80.000],
    ["M9", 70.000, 70.000],
    ["M9", 70.000, 75.000],
    ["M9", 70.000, 80.000],
    ["M9", 80.000, 120.000],
    ["M9", 80.000, 125.000],
    ["M9", 80.000, 130.000],
    ["M9", 70.000, 120.000],
    ["M9", 70.000, 125.000],
    ["M9", 70.000, 130.000],
    ["M9", 80.000, 170.000],
    ["M9", 80.000, 175.000],
    ["M9", 80.000, 180.000],
    ["M9", 70.000, 170.000],
    ["M9", 70.000, 175.000],
    ["M9", 70.000, 180.000],
    ["M9", 80.000, 220.000],
    ["M9", 80.000, 225.000],
    ["M9", 80.000, 230.000],
    ["M9", 70.000, 220.000],
    ["M9", 70.000, 225.000],
    ["M9", 70.000, 230.000],
    ["M9", 80.000, 270.000],
    ["M9", 80.000, 275.000],
    ["M9", 80.000, 280.000],
    ["M9", 70.000, 270.000],
    ["M9", 70.000, 275.000],
    ["M9", 70.000, 280.000],
    ["M9", 130.000, 20.000],
    ["M9", 130.000, 25.000],
    ["M9", 130.000, 30.000],
    ["M9", 120.000, 20.000],
    ["M9", 120.000, 25.000],
    ["M9", 120.000, 30.000],
    ["M9", 130.000, 70.000],
    ["M9", 130.000, 75.000],
    ["M9", 130.000, 80.000],
    ["M9", 120.000, 70.000],
    ["M9", 120.000, 75.000],
    ["M9", 120.000, 80.000],
    ["M9", 130.000, 120.000],
    ["M9", 130.000, 125.000],
    ["M9", 130.000, 130.000],
    ["M9", 120.000, 120.000],
    ["M9", 120.000, 125.000],
    ["M9", 120.000, 130.000],
    ["M9", 130.000, 170.000],
    ["M9", 130.000, 175.000],
    ["M9", 130.000, 180.000],
    ["M9", 120.000, 170.000],
    ["M9", 120.000, 175.000],
    ["M9", 120.000, 180.000],
    ["M9", 130.000, 220.000],
    ["M9", 130.000, 225.000],
    ["M9", 130.000, 230.000],
    ["M9", 120.000, 220.000],
    ["M9", 120.000, 225.000],
    ["M9", 120.000, 230.000],
    ["M9", 130.000, 270.000],
    ["M9", 130.000, 275.000],
    ["M9", 130.000, 280.000],
    ["M9", 120.000, 270.000],
    ["M9", 120.000, 275.000],
    ["M9", 120.000, 280.000],
    ["M9", 180.000, 20.000],
    ["M9", 180.000, 25.000],
    ["M9", 180.000, 30.000],
    ["M9", 170.000, 20.000],
    ["M9", 170.000, 25.000],
    ["M9", 170.000, 30.000],
    ["M9", 180.000, 70.000],
    ["M9", 180.000, 75.000],
    ["M9", 180.000, 80.000],
    ["M9", 170.000, 70.000],
    ["M9", 170.000, 75.000],
    ["M9", 170.000, 80.000],
    ["M9", 180.000, 120.000],
    ["M9", 180.000, 125.000],
    ["M9", 180.000, 130.000],
    ["M9", 170.000, 120.000],
    ["M9", 170.000, 125.000],
    ["M9", 170.000, 130.000],
    ["M9", 180.000, 170.000],
    ["M9", 180.000, 175.000],
    ["M9", 180.000, 180.000],
    ["M9", 170.000, 170.000],
    ["M9", 170.000, 175.000],
    ["M9", 170.000, 180.000],
    ["M9", 180.000, 220.000],
    ["M9", 180.000, 225.000],
    ["M9", 180.000, 230.000],
    ["M9", 170.000, 220.000],
    ["M9", 170.000, 225.000],
    ["M9", 170.000, 230.000],
    ["M9", 180.000, 270.000],
    ["M9", 180.000, 275.000],
    ["M9", 180.000, 280.000],
    ["M9", 170.000, 270.000],
    ["M9", 170.000, 275.000],
    ["M9", 170.000, 280.000],
    ["M9", 230.000, 20.000],
    ["M9", 230.000, 25.000],
    ["M9", 230.000, 30.000],
    ["M9", 220.000, 20.000],
    ["M9", 220.000, 25.000],
    ["M9", 220.000, 30.000],
    ["M9", 230.000, 70.000],
    ["M9", 230.000, 75.000],
    ["M9", 230.000, 80.000],
    ["M9", 220.000, 70.000],
    ["M9", 220.000, 75.000],
    ["M9", 220.000, 80.000],
    ["M9", 230.000, 120.000],
    ["M9", 230.000, 125.000],
    ["M9", 230.000, 130.000],
    ["M9", 220.000, 120.000],
    ["M9", 220.000, 125.000],
    ["M9", 220.000, 130.000],
    ["M9", 230.000, 170.000],
    ["M9", 230.000, 175.000],
    ["M9", 230.000, 180.000],
    ["M9", 220.000, 170.000],
    ["M9", 220.000, 175.000],
    ["M9", 220.000, 180.000],
    ["M9", 230.000, 220.000],
    ["M9", 230.000, 225.000],
    ["M9", 230.000, 230.000],
    ["M9", 220.000, 220.000],
    ["M9", 220.000, 225.000],
    ["M9", 220.000, 230.000],
    ["M9", 230.000, 270.000],
    ["M9", 230.000, 275.000],
    ["M9", 230.000, 280.000],
    ["M9", 220.000, 270.000],
    ["M9", 220.000, 275.000],
    ["M9", 220.000, 280.000],
    ["M9", 280.000, 20.000],
    ["M9", 280.000, 25.000],
    ["M9", 280.000, 30.000],
    ["M9", 270.000, 20.000],
    ["M9", 270.000, 25.000],
    ["M9", 270.000, 30.000],
    ["M9", 280.000, 70.000],
    ["M9", 280.000, 75.000],
    ["M9", 280.000, 80.000],
    ["M9", 270.000, 70.000],
    ["M9", 270.000, 75.000],
    ["M9", 270.000, 80.000],
    ["M9", 280.000, 120.000],
    ["M9", 280.000, 125.000],
    ["M9", 280.000, 130.000],
    ["M9", 270.000, 120.000],
    ["M9", 270.000, 125.000],
    ["M9", 270.000, 130.000],
    ["M9", 280.000, 170.000],
    ["M9", 280.000, 175.000],
    ["M9", 280.000, 180.000],
    ["M9", 270.000, 170.000],
    ["M9", 270.000, 175.000],
    ["M9", 270.000, 180.000],
    ["M9", 280.000, 220.000],
    ["M9", 280.000, 225.000],
    ["M9", 280.000, 230.000],
    ["M9", 270.000, 220.000],
    ["M9", 270.000, 225.000],
    ["M9", 270.000, 230.000],
    ["M9", 280.000, 270.000],
    ["M9", 280.000, 275.000],
    ["M9", 280.000, 280.000],
    ["M9", 270.000, 270.000],
    ["M9", 270.000, 275.000],
    ["M9", 270.000, 280.000],
    ["M9", 330.000, 20.000],
    ["M9", 330.000, 25.000],
    ["M9", 330.000, 30.000],
    ["M9", 320.000, 20.000],
    ["M9", 320.000, 25.000],
    ["M9", 320.000, 30.000],
    ["M9", 330.000, 70.000],
    ["M9", 330.000, 75.000],
    ["M9", 330.000, 80.000],
    ["M9", 320.000, 70.000],
    ["M9", 320.000, 75.000],
    ["M9", 320.000, 80.000],
    ["M9", 330.000, 120.000],
    ["M9", 330.000, 125.000],
    ["M9", 330.000, 130.000],
    ["M9", 320.000, 120.000],
    ["M9", 320.000, 125.000],
    ["M9", 320.000, 130.000],
    ["M9", 330.000, 170.000],
    ["M9", 330.000, 175.000],
    ["M9", 330.000, 180.000],
    ["M9", 320.000, 170.000],
    ["M9", 320.000, 175.000],
    ["M9", 320.000, 180.000],
    ["M9", 330.000, 220.000],
    ["M9", 330.000, 225.000],
    ["M9", 330.000, 230.000],
    ["M9", 320.000, 220.000],
    ["M9", 320.000, 225.000],
    ["M9", 320.000, 230.000],
    ["M9", 330.000, 270.000],
    ["M9", 330.000, 275.000],
    ["M9", 330.000, 280.000],
    ["M9", 320.000, 270.000],
    ["M9", 320.000, 275.000],
    ["M9", 320.000, 280.000],
    ["M9", 380.000, 20.000],
    ["M9", 380.000, 25.000],
    ["M9", 380.000, 30.000],
    ["M9", 370.000, 20.000],
    ["M9", 370.000, 25.000],
    ["M9", 370.000, 30.000],
    ["M9", 380.000, 70.000],
    ["M9", 380.000, 75.000],
    ["M9", 380.000, 80.000],
    ["M9", 370.000, 70.000],
    ["M9", 370.000, 75.000],
    ["M9", 370.000, 80.000],
    ["M9", 380.000, 120.000],
    ["M9", 380.000, 125.000],
    ["M9", 380.000, 130.000],
    ["M9", 370.000, 120.000],
    ["M9", 370.000, 125.000],
    ["M9", 370.000, 130.000],
    ["M9", 380.000, 170.000],
    ["M9", 380.000, 175.000],
    ["M9", 380.000, 180.000],
    ["M9", 370.000, 170.000],
    ["M9", 370.000, 175.000],
    ["M9", 370.000, 180.000],
    ["M9", 380.000, 220.000],
    ["M9", 380.000, 225.000],
    ["M9", 380.000, 230.000],
    ["M9", 370.000, 220.000],
    ["M9", 370.000, 225.000],
    ["M9", 370.000, 230.000],
    ["M9", 380.000, 270.000],
    ["M9", 380.000, 275.000],
    ["M9", 380.000, 280.000],
    ["M9", 370.000, 270.000],
    ["M9", 370.000, 275.000],
    ["M9", 370.000, 280.000],
    ["M9", 430.000, 20.000],
    ["M9", 430.000, 25.000],
    ["M9", 430.000, 30.000],
    ["M9", 420.000, 20.000],
    ["M9", 420.000, 25.000],
    ["M9", 420.000, 30.000],
    ["M9", 430.000, 70.000],
    ["M9", 430.000, 75.000],
    ["M9", 430.000, 80.000],
    ["M9", 420.000, 70.000],
    ["M9", 420.000, 75.000],
    ["M9", 420.000, 80.000],
    ["M9", 430.000, 120.000],
    ["M9", 430.000, 125.000],
    ["M9", 430.000, 130.000],
    ["M9", 420.000, 120.000],
    ["M9", 420.000, 125.000],
    ["M9", 420.000, 130.000],
    ["M9", 430.000, 170.000],
    ["M9", 430.000, 175.000],
    ["M9", 430.000, 180.000],
    ["M9", 420.000, 170.000],
    ["M9", 420.000, 175.000],
    ["M9", 420.000, 180.000],
    ["M9", 430.000, 220.000],
    ["M9", 430.000, 225.000],
    ["M9", 430.000, 230.000],
    ["M9", 420.000, 220.000],
    ["M9", 420.000, 225.000],
    ["M9", 420.000, 230.000],
    ["M9", 430.000, 270.000],
    ["M9", 430.000, 275.000],
    ["M9", 430.000, 280.000],
    ["M9", 420.000, 270.000],
    ["M9", 420.000, 275.000],
    ["M9", 420.000, 280.000],
    ["M9", 480.000, 20.000],
    ["M9", 480.000, 25.000],
    ["M9", 480.000, 30.000],
    ["M9", 470.000, 20.000],
    ["M9", 470.000, 25.000],
    ["M9", 470.000, 30.000],
    ["M9", 480.000, 70.000],
    ["M9", 480.000, 75.000],
    ["M9", 480.000, 80.000],
    ["M9", 470.000, 70.000],
    ["M9", 470.000, 75.000],
    ["M9", 470.000, 80.000],
    ["M9", 480.000, 120.000],
    ["M9", 480.000, 125.000],
    ["M9", 480.000, 130.000],
    ["M9", 470.000, 120.000],
    ["M9", 470.000, 125.000],
    ["M9", 470.000, 130.000],
    ["M9", 480.000, 170.000],
    ["M9", 480.000, 175.000],
    ["M9", 480.000, 180.000],
    ["M9", 470.000, 170.000],
    ["M9", 470.000, 175.000],
    ["M9", 470.000, 180.000],
    ["M9", 480.000, 220.000],
    ["M9", 480.000, 225.000],
    ["M9", 480.000, 230.000],
    ["M9", 470.000, 220.000],
    ["M9", 470.000, 225.000],
    ["M9", 470.000, 230.000],
    ["M9", 480.000, 270.000],
    ["M9", 480.000, 275.000],
    ["M9", 480.000, 280.000],
    ["M9", 470.000, 270.000],
    ["M9", 470.000, 275.000],
    ["M9", 470.000, 280.000],
    ["M9", 530.000, 20.000],
    ["M9", 530.000, 25.000],
    ["M9", 530.000, 30.000],
    ["M9", 520.000, 20.000],
    ["M9", 520.000, 25.000],
    ["M9", 520.000, 30.000],
    ["M9", 530.000, 70.000],
    ["M9", 530.000, 75.000],
    ["M9", 530.000, 80.000],
    ["M9", 520.000, 70.000],
    ["M9", 520.000, 75.000],
    ["M9", 520.000, 80.000],
    ["M9", 530.000, 120.000],
    ["M9", 530.000, 125.000],
    ["M9", 530.000, 130.000],
    ["M9", 520.000, 120.000],
    ["M9", 520.000, 125.000],
    ["M9", 520.000, 130.000],
    ["M9", 530.000, 170.000],
    ["M9", 530.000, 175.000],
    ["M9", 530.000, 180.000],
    ["M9", 520.000, 170.000],
    ["M9", 520.000, 175.000],
    ["M9", 520.000, 180.000],
    ["M9", 530.000, 220.000],
    ["M9", 530.000, 225.000],
    ["M9", 530.000, 230.000],
    ["M9", 520.000, 220.000],
    ["M9", 520.000, 225.000],
    ["M9", 520.000, 230.000],
    ["M9", 530.000, 270.000],
    ["M9", 530.000, 275.000],
    ["M9", 530.000, 280.000],
    ["M9", 520.000, 270.000],
    ["M9", 520.000, 275.000],
    ["M9", 520.000, 280.000],
    ["M9", 580.000, 20.000],
    ["M9", 580.000, 25.000],
    ["M9", 580.000, 30.000],
    ["M9", 570.000, 20.000],
    ["M9", 570.000, 25.000],
    ["M9", 570.000, 30.000],
    ["M9", 580.000, 70.000],
    ["M9", 580.000, 75.000],
    ["M9", 580.000, 80.000],
    ["M9", 570.000, 70.000],
    ["M9", 570.000, 75.000],
    ["M9", 570.000, 80.000],
    ["M9", 580.000, 120.000],
    ["M9", 580.000, 125.000],
    ["M9", 580.000, 130.000],
    ["M9", 570.000, 120.000],
    ["M9", 570.000, 125.000],
    ["M9", 570.000, 130.000],
    ["M9", 580.000, 170.000],
    ["M9", 580.000, 175.000],
    ["M9", 580.000, 180.000],
    ["M9", 570.000, 170.000],
    ["M9", 570.000, 175.000],
    ["M9", 570.000, 180.000],
    ["M9", 580.000, 220.000],
    ["M9", 580.000, 225.000],
    ["M9", 580.000, 230.000],
    ["M9", 570.000, 220.000],
    ["M9", 570.000, 225.000],
    ["M9", 570.000, 230.000],
    ["M9", 580.000, 270.000],
    ["M9", 580.000, 275.000],
    ["M9", 580.000, 280.000],
    ["M9", 570.000, 270.000],
    ["M9", 570.000, 275.000],
    ["M9", 570.000, 280.000],
]
VSS = [
    ["M9", 55.000, 45.000],
    ["M9", 55.000, 50.000],
    ["M9", 55.000, 55.000],
    ["M9", 45.000, 45.000],
    ["M9", 45.000, 50.000],
    ["M9", 45.000, 55.000],
    ["M9", 55.000, 95.000],
    ["M9", 55.000, 100.000],
    ["M9", 55.000, 105.000],
    ["M9", 45.000, 95.000],
    ["M9", 45.000, 100.000],
    ["M9", 45.000, 105.000],
    ["M9", 55.000, 145.000],
    ["M9", 55.000, 150.000],
    ["M9", 55.000, 155.000],
    ["M9", 45.000, 145.000],
    ["M9", 45.000, 150.000],
    ["M9", 45.000, 155.000],
    ["M9", 55.000, 195.000],
    ["M9", 55.000, 200.000],
    ["M9", 55.000, 205.000],
    ["M9", 45.000, 195.000],
    ["M9", 45.000, 200.000],
    ["M9", 45.000, 205.000],
    ["M9", 55.000, 245.000],
    ["M9", 55.000, 250.000],
    ["M9", 55.000, 255.000],
    ["M9", 45.000, 245.000],
    ["M9", 45.000, 250.000],
    ["M9", 45.000, 255.000],
    ["M9", 105.000, 45.000],
    ["M9", 105.000, 50.000],
    ["M9", 105.000, 55.000],
    ["M9", 95.000, 45.000],
    ["M9", 95.000, 50.000],
    ["M9", 95.000, 55.000],
    ["M9", 105.000, 95.000],
    ["M9", 105.000, 100.000],
    ["M9", 105.000, 105.000],
    ["M9", 95.000, 95.000],
    ["M9", 95.000, 100.000],
    ["M9", 95.000, 105.000],
    ["M9", 105.000, 145.000],
    ["M9", 105.000, 150.000],
    ["M9", 105.000, 155.000],
    ["M9", 95.000, 145.000],
    ["M9", 95.000, 150.000],
    ["M9", 95.000, 155.000],
    ["M9", 105.000, 195.000],
    ["M9", 105.000, 200.000],
    ["M9", 105.000, 205.000],
    ["M9", 95.000, 195.000],
    ["M9", 95.000, 200.000],
    ["M9", 95.000, 205.000],
    ["M9", 105.000, 245.000],
    ["M9", 105.000, 250.000],
    ["M9", 105.000, 255.000],
    ["M9", 95.000, 245.000],
    ["M9", 95.000, 250.000],
    ["M9", 95.000, 255.000],
    ["M9", 155.000, 45.000],
    ["M9", 155.000, 50.000],
    ["M9", 155.000, 55.000],
    ["M9", 145.000, 45.000],
    ["M9", 145.000, 50.000],
    ["M9", 145.000, 55.000],
    ["M9", 155.000, 95.000],
    ["M9", 155.000, 100.000],
    ["M9", 155.000, 105.000],
    ["M9", 145.000, 95.000],
    ["M9", 145.000, 100.000],
    ["M9", 145.000, 105.000],
    ["M9", 155.000, 145.000],
    ["M9", 155.000, 150.000],
    ["M9", 155.000, 155.000],
    ["M9", 145.000, 145.000],
    ["M9", 145.000, 150.000],
    ["M9", 145.000, 155.000],
    ["M9", 155.000, 195.000],
    ["M9", 155.000, 200.000],
    ["M9", 155.000, 205.000],
    ["M9", 145.000, 195.000],
    ["M9", 145.000, 200.000],
    ["M9", 145.000, 205.000],
    ["M9", 155.000, 245.000],
    ["M9", 155.000, 250.000],
    ["M9", 155.000, 255.000],
    ["M9", 145.000, 245.000],
    ["M9", 145.000, 250.000],
    ["M9", 145.000, 255.000],
    ["M9", 205.000, 45.000],
    ["M9", 205.000, 50.000],
    ["M9", 205.000, 55.000],
    ["M9", 195.000, 45.000],
    ["M9", 195.000, 50.000],
    ["M9", 195.000, 55.000],
    ["M9", 205.000, 95.000],
    ["M9", 205.000, 100.000],
    ["M9", 205.000, 105.000],
    ["M9", 195.000, 95.000],
    ["M9", 195.000, 100.000],
    ["M9", 195.000, 105.000],
    ["M9", 205.000, 145.000],
    ["M9", 205.000, 150.000],
    ["M9", 205.000, 155.000],
    ["M9", 195.000, 145.000],
    ["M9", 195.000, 150.000],
    ["M9", 195.000, 155.000],
    ["M9", 205.000, 195.000],
    ["M9", 205.000, 200.000],
    ["M9", 205.000, 205.000],
    ["M9", 195.000, 195.000],
    ["M9", 195.000, 200.000],
    ["M9", 195.000, 205.000],
    ["M9", 205.000, 245.000],
    ["M9", 205.000, 250.000],
    ["M9", 205.000, 255.000],
    ["M9", 195.000, 245.000],
    ["M9", 195.000, 250.000],
    ["M9", 195.000, 255.000],
    ["M9", 255.000, 45.000],
    ["M9", 255.000, 50.000],
    ["M9", 255.000, 55.000],
    ["M9", 245.000, 45.000],
    ["M9", 245.000, 50.000],
    ["M9", 245.000, 55.000],
    ["M9", 255.000, 95.000],
    ["M9", 255.000, 100.000],
    ["M9", 255.000, 105.000],
    ["M9", 245.000, 95.000],
    ["M9", 245.000, 100.000],
    ["M9", 245.000, 105.000],
    ["M9", 255.000, 145.000],
    ["M9", 255.000, 150.000],
    ["M9", 255.000, 155.000],
    ["M9", 245.000, 145.000],
    ["M9", 245.000, 150.000],
    ["M9", 245.000, 155.000],
    ["M9", 255.000, 195.000],
    ["M9", 255.000, 200.000],
    ["M9", 255.000, 205.000],
    ["M9", 245.000, 195.000],
    ["M9", 245.000, 200.000],
    ["M9", 245.000, 205.000],
    ["M9", 255.000, 245.000],
    ["M9", 255.000, 250.000],
    ["M9", 255.000, 255.000],
    ["M9", 245.000, 245.000],
    ["M9", 245.000, 250.000],
    ["M9", 245.000, 255.000],
    ["M9", 305.000, 45.000],
    ["M9", 305.000, 50.000],
    ["M9", 305.000, 55.000],
    ["M9", 295.000, 45.000],
    ["M9", 295.000, 50.000],
    ["M9", 295.000, 55.000],
    ["M9", 305.000, 95.000],
    ["M9", 305.000, 100.000],
    ["M9", 305.000, 105.000],
    ["M9", 295.000, 95.000],
    ["M9", 295.000, 100.000],
    ["M9", 295.000, 105.000],
    ["M9", 305.000, 145.000],
    ["M9", 305.000, 150.000],
    ["M9", 305.000, 155.000],
    ["M9", 295.000, 145.000],
    ["M9", 295.000, 150.000],
    ["M9", 295.000, 155.000],
    ["M9", 305.000, 195.000],
    ["M9", 305.000, 200.000],
    ["M9", 305.000, 205.000],
    ["M9", 295.000, 195.000],
    ["M9", 295.000, 200.000],
    ["M9", 295.000, 205.000],
    ["M9", 305.000, 245.000],
    ["M9", 305.000, 250.000],
    ["M9", 305.000, 255.000],
    ["M9", 295.000, 245.000],
    ["M9", 295.000, 250.000],
    ["M9", 295.000, 255.000],
    ["M9", 355.000, 45.000],
    ["M9", 355.000, 50.000],
    ["M9", 355.000, 55.000],
    ["M9", 345.000, 45.000],
    ["M9", 345.000, 50.000],
    ["M9", 345.000, 55.000],
    ["M9", 355.000, 95.000],
    ["M9", 355.000, 100.000],
    ["M9", 355.000, 105.000],
    ["M9", 345.000, 95.000],
    ["M9", 345.000, 100.000],
    ["M9", 345.000, 105.000],
    ["M9", 355.000, 145.000],
    ["M9", 355.000, 150.000],
    ["M9", 355.000, 155.000],
    ["M9", 345.000, 145.000],
    ["M9", 345.000, 150.000],
    ["M9", 345.000, 155.000],
    ["M9", 355.000, 195.000],
    ["M9", 355.000, 200.000],
    ["M9", 355.000, 205.000],
    ["M9", 345.000, 195.000],
    ["M9", 345.000, 200.000],
    ["M9", 345.000, 205.000],
    ["M9", 355.000, 245.000],
    ["M9", 355.000, 250.000],
    ["M9", 355.000, 255.000],
    ["M9", 345.000, 245.000],
    ["M9", 345.000, 250.000],
    ["M9", 345.000, 255.000],
    ["M9", 405.000, 45.000],
    ["M9", 405.000, 50.000],
    ["M9", 405.000, 55.000],
    ["M9", 395.000, 45.000],
    ["M9", 395.000, 50.000],
    ["M9", 395.000, 55.000],
    ["M9", 405.000, 95.000],
    ["M9", 405.000, 100.000],
    ["M9", 405.000, 105.000],
    ["M9", 395.000, 95.000],
    ["M9", 395.000, 100.000],
    ["M9", 395.000, 105.000],
    ["M9", 405.000, 145.000],
    ["M9", 405.000, 150.000],
    ["M9", 405.000, 155.000],
    ["M9", 395.000, 145.000],
    ["M9", 395.000, 150.000],
    ["M9", 395.000, 155.000],
    ["M9", 405.000, 195.000],
    ["M9", 405.000, 200.000],
    ["M9", 405.000, 205.000],
    ["M9", 395.000, 195.000],
    ["M9", 395.000, 200.000],
    ["M9", 395.000, 205.000],
    ["M9", 405.000, 245.000],
    ["M9", 405.000, 250.000],
    ["M9", 405.000, 255.000],
    ["M9", 395.000, 245.000],
    ["M9", 395.000, 250.000],
    ["M9", 395.000, 255.000],
    ["M9", 455.000, 45.000],
    ["M9", 455.000, 50.000],
    ["M9", 455.000, 55.000],
    ["M9", 445.000, 45.000],
    ["M9", 445.000, 50.000],
    ["M9", 445.000, 55.000],
    ["M9", 455.000, 95.000],
    ["M9", 455.000, 100.000],
    ["M9", 455.000, 105.000],
    ["M9", 445.000, 95.000],
    ["M9", 445.000, 100.000],
    ["M9", 445.000, 105.000],
    ["M9", 455.000, 145.000],
    ["M9", 455.000, 150.000],
    ["M9", 455.000, 155.000],
    ["M9", 445.000, 145.000],
    ["M9", 445.000, 150.000],
    ["M9", 445.000, 155.000],
    ["M9", 455.000, 195.000],
    ["M9", 455.000, 200.000],
    ["M9", 455.000, 205.000],
    ["M9", 445.000, 195.000],
    ["M9", 445.000, 200.000],
    ["M9", 445.000, 205.000],
    ["M9", 455.000, 245.000],
    ["M9", 455.000, 250.000],
    ["M9", 455.000, 255.000],
    ["M9", 445.000, 245.000],
    ["M9", 445.000, 250.000],
    ["M9", 445.000, 255.000],
    ["M9", 505.000, 45.000],
    ["M9", 505.000, 50.000],
    ["M9", 505.000, 55.000],
    ["M9", 495.000, 45.000],
    ["M9", 495.000, 50.000],
    ["M9", 495.000, 55.000],
    ["M9", 505.000, 95.000],
    ["M9", 505.000, 100.000],
    ["M9", 505.000, 105.000],
    ["M9", 495.000, 95.000],
    ["M9", 495.000, 100.000],
    ["M9", 495.000, 105.000],
    ["M9", 505.000, 145.000],
    ["M9", 505.000, 150.000],
    ["M9", 505.000, 155.000],
    ["M9", 495.000, 145.000],
    ["M9", 495.000, 150.000],
    ["M9", 495.000, 155.000],
    ["M9", 505.000, 195.000],
    ["M9", 505.000, 200.000],
    ["M9", 505.000, 205.000],
    ["M9", 495.000, 195.000],
    ["M9", 495.000, 200.000],
    ["M9", 495.000, 205.000],
    ["M9", 505.000, 245.000],
    ["M9", 505.000, 250.000],
    ["M9", 505.000, 255.000],
    ["M9", 495.000, 245.000],
    ["M9", 495.000, 250.000],
    ["M9", 495.000, 255.000],
    ["M9", 555.000, 45.000],
    ["M9", 555.000, 50.000],
    ["M9", 555.000, 55.000],
    ["M9", 545.000, 45.000],
    ["M9", 545.000, 50.000],
    ["M9", 545.000, 55.000],
    ["M9", 555.000, 95.000],
    ["M9", 555.000, 100.000],
    ["M9", 555.000, 105.000],
    ["M9", 545.000, 95.000],
    ["M9", 545.000, 100.000],
    ["M9", 545.000, 105.000],
    ["M9", 555.000, 145.000],
    ["M9", 555.000, 150.000],
    ["M9", 555.000, 155.000],
    ["M9", 545.000, 145.000],
    ["M9", 545.000, 150.000],
    ["M9", 545.000, 155.000],
    ["M9", 555.000, 195.000],
    ["M9", 555.000, 200.000],
    ["M9", 555.000, 205.000],
    ["M9", 545.000, 195.000],
    ["M9", 545.000, 200.000],
    ["M9", 545.000, 205.000],
    ["M9", 555.000, 245.000],
    ["M9", 555.000, 250.000],
    ["M9", 555.000, 255.000],
    ["M9", 545.000, 245.000],
    ["M9", 545.000, 250.000],
    ["M9", 545.000, 255.000],
]
# End of bump feed points
