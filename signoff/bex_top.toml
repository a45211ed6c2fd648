# ----------------------------------------------------------------------
# bex_top.toml              Top level sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/bex_top.limits.toml"
design  = "design.json"
patience = 3

[vars]
lane_views = "build/lane/views"

# The final layout is the routed base of ECO level 5 changed in metal
# alone to the RTL's level, so it is compared with the RTL's own synthesis
[files]
synth = "build/top/synth_eco/bex_top.v"
def   = "build/top/final/6_final.def"
gds   = "build/top/final/6_final.gds"

[frozen]
start  = "build/top/base/6_final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "revision 6 is a metal-only change on the routed base of release 1.5: no cell, place or base layer may change"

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
hold   = { scan_en = 0, "bex_lane/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement, which rewires each lane's chain input from its port to a lockup latch; the lanes read their chain inputs only with scan_en high, so these pins are held at 0 in both designs"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain crosses a lane port or changes clock, transparent while the launching clock is low"

# ======================================================================
# Unused inputs
# ======================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every burst as single transfers and ignores protection, as the interface specification states; htrans[1] alone tells a transfer from an idle or busy cycle"

[[allow]]
what   = "unread_input"
names  = [
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
    "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register of the slave is wider than 20 bits, so the upper write data bits are never stored"

[[allow]]
what   = "unread_input"
names  = [
    "in_data[136]", "in_data[137]", "in_data[138]", "in_data[139]", "in_data[140]", "in_data[141]",
    "in_data[142]", "in_data[143]", "in_data[144]", "in_data[145]", "in_data[146]", "in_data[147]",
    "in_data[148]", "in_data[149]", "in_data[150]", "in_data[151]", "in_data[152]", "in_data[153]",
    "in_data[154]", "in_data[155]", "in_data[156]", "in_data[157]", "in_data[158]", "in_data[159]",
    "in_data[160]", "in_data[161]", "in_data[162]", "in_data[163]", "in_data[164]", "in_data[165]",
    "in_data[166]", "in_data[167]", "in_data[168]", "in_data[169]", "in_data[170]", "in_data[171]",
    "in_data[172]", "in_data[173]", "in_data[174]", "in_data[175]", "in_data[176]", "in_data[177]",
    "in_data[178]", "in_data[179]", "in_data[180]", "in_data[181]", "in_data[182]", "in_data[183]",
    "in_data[184]", "in_data[185]", "in_data[186]", "in_data[187]", "in_data[188]", "in_data[189]",
    "in_data[190]", "in_data[191]", "in_data[192]", "in_data[193]", "in_data[194]", "in_data[195]",
    "in_data[196]", "in_data[197]", "in_data[198]", "in_data[199]", "in_data[200]", "in_data[201]",
    "in_data[202]", "in_data[203]", "in_data[204]", "in_data[205]", "in_data[206]", "in_data[207]",
    "in_data[208]", "in_data[209]", "in_data[210]", "in_data[211]", "in_data[212]", "in_data[213]",
    "in_data[214]", "in_data[215]", "in_data[216]", "in_data[217]", "in_data[218]", "in_data[219]",
    "in_data[220]", "in_data[221]", "in_data[222]", "in_data[223]", "in_data[224]", "in_data[225]",
    "in_data[226]", "in_data[227]", "in_data[228]", "in_data[229]", "in_data[230]", "in_data[231]",
    "in_data[232]", "in_data[233]", "in_data[234]", "in_data[235]", "in_data[236]", "in_data[237]",
    "in_data[238]", "in_data[239]", "in_data[240]", "in_data[241]", "in_data[242]", "in_data[243]",
    "in_data[244]", "in_data[245]", "in_data[246]", "in_data[247]", "in_data[248]", "in_data[249]",
    "in_data[250]", "in_data[251]",
]
reason = "input word bits 251 to 136 are ignored, as the interface specification, section 4, states"

# ======================================================================
# Constant outputs
# ======================================================================
[[allow]]
what   = "constant_output"
names  = [
    "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]",
    "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]",
]
reason = "read data bits above the 20-bit registers, zero in every register and in the identification word"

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

[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["u_ahb_regs.*"]
to     = ["scan_out"]
reason = "fabric registers at the ends of chains drive scan_out, which the tester samples in shift alone; which registers end a chain follows the scan plan of the layout; with scan_en free in both scan modes the search finds these paths in shift too; listed ahead of the synchronisers, which would otherwise take a request's way to a scan_out"

[[crossing]]
scheme = "synchroniser"
from   = ["core_resetting", "u_ahb_regs.cfg_request", "u_ahb_regs.status_acknowledge", "u_dealer.cfg_acknowledge",
          "u_status_snap.status_request", "u_tap.bist_run", "u_mbist_ctrl.done"]
reason = "handshake requests and acknowledges, the core reset state, BIST start and done, each through a two-flop bex_sync"

# BIST mode reaches STATUS bit 9 in clk_fabric through a two-flop
# synchronizer reset by the fabric reset (spare_r00_c01_dff_0 and _1 of the
# 1.2 change), as it reaches the core through u_bist_mode_sync. Every mode
# holds the TAP's mode bits, so sign-off sees neither as a crossing, and an
# entry that names u_tap.bist_mode matches none and fails the check.

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.edges"]
to     = ["u_dealer.edge_shadow"]
reason = "strip edges, held while CFG_VALID is set and taken into the core's shadow registers under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_snap.status_counts"]
to     = ["u_ahb_regs.counts", "u_ahb_regs.irq_status"]
reason = "overflow counts, held in the core's snapshot and taken into the fabric registers under the synchronized request and acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_in_buffer.u_bank_even.u_collar.bist_fail", "u_in_buffer.u_bank_odd.u_collar.bist_fail", "u_lane*.bist_fail"]
to     = ["u_tap.dr_shift"]
reason = "sticky fail bits, static once the BIST run is done, when BIST_STATUS shifts them out on TCK"

# ======================================================================
# Power
# ======================================================================
# Bump feed points, written by scripts/bump_sources.py from the placed DEF
[power.sources]
VDD = [
    ["M9", 27.779, 20.000],
    ["M9", 27.779, 25.000],
    ["M9", 27.779, 30.000],
    ["M9", 22.223, 20.000],
    ["M9", 22.223, 25.000],
    ["M9", 22.223, 30.000],
    ["M9", 27.779, 70.000],
    ["M9", 27.779, 75.000],
    ["M9", 27.779, 80.000],
    ["M9", 22.223, 70.000],
    ["M9", 22.223, 75.000],
    ["M9", 22.223, 80.000],
    ["M9", 27.779, 120.000],
    ["M9", 27.779, 125.000],
    ["M9", 27.779, 130.000],
    ["M9", 22.223, 120.000],
    ["M9", 22.223, 125.000],
    ["M9", 22.223, 130.000],
    ["M9", 27.779, 170.000],
    ["M9", 27.779, 175.000],
    ["M9", 27.779, 180.000],
    ["M9", 22.223, 170.000],
    ["M9", 22.223, 175.000],
    ["M9", 22.223, 180.000],
    ["M9", 27.779, 220.000],
    ["M9", 27.779, 225.000],
    ["M9", 27.779, 230.000],
    ["M9", 22.223, 220.000],
    ["M9", 22.223, 225.000],
    ["M9", 22.223, 230.000],
    ["M9", 27.779, 270.000],
    ["M9", 27.779, 275.000],
    ["M9", 27.779, 280.000],
    ["M9", 22.223, 270.000],
    ["M9", 22.223, 275.000],
    ["M9", 22.223, 280.000],
    ["M9", 77.783, 20.000],
    ["M9", 77.783, 25.000],
    ["M9", 77.783, 30.000],
    ["M9", 72.227, 20.000],
    ["M9", 72.227, 25.000],
    ["M9", 72.227, 30.000],
    ["M9", 77.783, 70.000],
    ["M9", 77.783, 75.000],
    ["M9", 77.783, 80.000],
    ["M9", 72.227, 70.000],
    ["M9", 72.227, 75.000],
    ["M9", 72.227, 80.000],
    ["M9", 77.783, 120.000],
    ["M9", 77.783, 125.000],
    ["M9", 77.783, 130.000],
    ["M9", 72.227, 120.000],
    ["M9", 72.227, 125.000],
    ["M9", 72.227, 130.000],
    ["M9", 77.783, 170.000],
    ["M9", 77.783, 175.000],
    ["M9", 77.783, 180.000],
    ["M9", 72.227, 170.000],
    ["M9", 72.227, 175.000],
    ["M9", 72.227, 180.000],
    ["M9", 77.783, 220.000],
    ["M9", 77.783, 225.000],
    ["M9", 77.783, 230.000],
    ["M9", 72.227, 220.000],
    ["M9", 72.227, 225.000],
    ["M9", 72.227, 230.000],
    ["M9", 77.783, 270.000],
    ["M9", 77.783, 275.000],
    ["M9", 77.783, 280.000],
    ["M9", 72.227, 270.000],
    ["M9", 72.227, 275.000],
    ["M9", 72.227, 280.000],
    ["M9", 127.787, 20.000],
    ["M9", 127.787, 25.000],
    ["M9", 127.787, 30.000],
    ["M9", 122.231, 20.000],
    ["M9", 122.231, 25.000],
    ["M9", 122.231, 30.000],
    ["M9", 127.787, 70.000],
    ["M9", 127.787, 75.000],
    ["M9", 127.787, 80.000],
    ["M9", 122.231, 70.000],
    ["M9", 122.231, 75.000],
    ["M9", 122.231, 80.000],
    ["M9", 127.787, 120.000],
    ["M9", 127.787, 125.000],
    ["M9", 127.787, 130.000],
    ["M9", 122.231, 120.000],
    ["M9", 122.231, 125.000],
    ["M9", 122.231, 130.000],
    ["M9", 127.787, 170.000],
    ["M9", 127.787, 175.000],
    ["M9", 127.787, 180.000],
    ["M9", 122.231, 170.000],
    ["M9", 122.231, 175.000],
    ["M9", 122.231, 180.000],
    ["M9", 127.787, 220.000],
    ["M9", 127.787, 225.000],
    ["M9", 127.787, 230.000],
    ["M9", 122.231, 220.000],
    ["M9", 122.231, 225.000],
    ["M9", 122.231, 230.000],
    ["M9", 127.787, 270.000],
    ["M9", 127.787, 275.000],
    ["M9", 127.787, 280.000],
    ["M9", 122.231, 270.000],
    ["M9", 122.231, 275.000],
    ["M9", 122.231, 280.000],
    ["M9", 177.791, 20.000],
    ["M9", 177.791, 25.000],
    ["M9", 177.791, 30.000],
    ["M9", 172.235, 20.000],
    ["M9", 172.235, 25.000],
    ["M9", 172.235, 30.000],
    ["M9", 177.791, 70.000],
    ["M9", 177.791, 75.000],
    ["M9", 177.791, 80.000],
    ["M9", 172.235, 70.000],
    ["M9", 172.235, 75.000],
    ["M9", 172.235, 80.000],
    ["M9", 177.791, 120.000],
    ["M9", 177.791, 125.000],
    ["M9", 177.791, 130.000],
    ["M9", 172.235, 120.000],
    ["M9", 172.235, 125.000],
    ["M9", 172.235, 130.000],
    ["M9", 177.791, 170.000],
    ["M9", 177.791, 175.000],
    ["M9", 177.791, 180.000],
    ["M9", 172.235, 170.000],
    ["M9", 172.235, 175.000],
    ["M9", 172.235, 180.000],
    ["M9", 177.791, 220.000],
    ["M9", 177.791, 225.000],
    ["M9", 177.791, 230.000],
    ["M9", 172.235, 220.000],
    ["M9", 172.235, 225.000],
    ["M9", 172.235, 230.000],
    ["M9", 177.791, 270.000],
    ["M9", 177.791, 275.000],
    ["M9", 177.791, 280.000],
    ["M9", 172.235, 270.000],
    ["M9", 172.235, 275.000],
    ["M9", 172.235, 280.000],
    ["M9", 227.795, 20.000],
    ["M9", 227.795, 25.000],
    ["M9", 227.795, 30.000],
    ["M9", 222.239, 20.000],
    ["M9", 222.239, 25.000],
    ["M9", 222.239, 30.000],
    ["M9", 227.795, 70.000],
    ["M9", 227.795, 75.000],
    ["M9", 227.795, 80.000],
    ["M9", 222.239, 70.000],
    ["M9", 222.239, 75.000],
    ["M9", 222.239, 80.000],
    ["M9", 227.795, 120.000],
    ["M9", 227.795, 125.000],
    ["M9", 227.795, 130.000],
    ["M9", 222.239, 120.000],
    ["M9", 222.239, 125.000],
    ["M9", 222.239, 130.000],
    ["M9", 227.795, 170.000],
    ["M9", 227.795, 175.000],
    ["M9", 227.795, 180.000],
    ["M9", 222.239, 170.000],
    ["M9", 222.239, 175.000],
    ["M9", 222.239, 180.000],
    ["M9", 227.795, 220.000],
    ["M9", 227.795, 225.000],
    ["M9", 227.795, 230.000],
    ["M9", 222.239, 220.000],
    ["M9", 222.239, 225.000],
    ["M9", 222.239, 230.000],
    ["M9", 227.795, 270.000],
    ["M9", 227.795, 275.000],
    ["M9", 227.795, 280.000],
    ["M9", 222.239, 270.000],
    ["M9", 222.239, 275.000],
    ["M9", 222.239, 280.000],
    ["M9", 277.799, 20.000],
    ["M9", 277.799, 25.000],
    ["M9", 277.799, 30.000],
    ["M9", 272.243, 20.000],
    ["M9", 272.243, 25.000],
    ["M9", 272.243, 30.000],
    ["M9", 277.799, 70.000],
    ["M9", 277.799, 75.000],
    ["M9", 277.799, 80.000],
    ["M9", 272.243, 70.000],
    ["M9", 272.243, 75.000],
    ["M9", 272.243, 80.000],
    ["M9", 277.799, 120.000],
    ["M9", 277.799, 125.000],
    ["M9", 277.799, 130.000],
    ["M9", 272.243, 120.000],
    ["M9", 272.243, 125.000],
    ["M9", 272.243, 130.000],
    ["M9", 277.799, 170.000],
    ["M9", 277.799, 175.000],
    ["M9", 277.799, 180.000],
    ["M9", 272.243, 170.000],
    ["M9", 272.243, 175.000],
    ["M9", 272.243, 180.000],
    ["M9", 277.799, 220.000],
    ["M9", 277.799, 225.000],
    ["M9", 277.799, 230.000],
    ["M9", 272.243, 220.000],
    ["M9", 272.243, 225.000],
    ["M9", 272.243, 230.000],
    ["M9", 277.799, 270.000],
    ["M9", 277.799, 275.000],
    ["M9", 277.799, 280.000],
    ["M9", 272.243, 270.000],
    ["M9", 272.243, 275.000],
    ["M9", 272.243, 280.000],
    ["M9", 327.803, 20.000],
    ["M9", 327.803, 25.000],
    ["M9", 327.803, 30.000],
    ["M9", 322.247, 20.000],
    ["M9", 322.247, 25.000],
    ["M9", 322.247, 30.000],
    ["M9", 327.803, 70.000],
    ["M9", 327.803, 75.000],
    ["M9", 327.803, 80.000],
    ["M9", 322.247, 70.000],
    ["M9", 322.247, 75.000],
    ["M9", 322.247, 80.000],
    ["M9", 327.803, 120.000],
    ["M9", 327.803, 125.000],
    ["M9", 327.803, 130.000],
    ["M9", 322.247, 120.000],
    ["M9", 322.247, 125.000],
    ["M9", 322.247, 130.000],
    ["M9", 327.803, 170.000],
    ["M9", 327.803, 175.000],
    ["M9", 327.803, 180.000],
    ["M9", 322.247, 170.000],
    ["M9", 322.247, 175.000],
    ["M9", 322.247, 180.000],
    ["M9", 327.803, 220.000],
    ["M9", 327.803, 225.000],
    ["M9", 327.803, 230.000],
    ["M9", 322.247, 220.000],
    ["M9", 322.247, 225.000],
    ["M9", 322.247, 230.000],
    ["M9", 327.803, 270.000],
    ["M9", 327.803, 275.000],
    ["M9", 327.803, 280.000],
    ["M9", 322.247, 270.000],
    ["M9", 322.247, 275.000],
    ["M9", 322.247, 280.000],
    ["M9", 377.807, 20.000],
    ["M9", 377.807, 25.000],
    ["M9", 377.807, 30.000],
    ["M9", 372.251, 20.000],
    ["M9", 372.251, 25.000],
    ["M9", 372.251, 30.000],
    ["M9", 377.807, 70.000],
    ["M9", 377.807, 75.000],
    ["M9", 377.807, 80.000],
    ["M9", 372.251, 70.000],
    ["M9", 372.251, 75.000],
    ["M9", 372.251, 80.000],
    ["M9", 377.807, 120.000],
    ["M9", 377.807, 125.000],
    ["M9", 377.807, 130.000],
    ["M9", 372.251, 120.000],
    ["M9", 372.251, 125.000],
    ["M9", 372.251, 130.000],
    ["M9", 377.807, 170.000],
    ["M9", 377.807, 175.000],
    ["M9", 377.807, 180.000],
    ["M9", 372.251, 170.000],
    ["M9", 372.251, 175.000],
    ["M9", 372.251, 180.000],
    ["M9", 377.807, 220.000],
    ["M9", 377.807, 225.000],
    ["M9", 377.807, 230.000],
    ["M9", 372.251, 220.000],
    ["M9", 372.251, 225.000],
    ["M9", 372.251, 230.000],
    ["M9", 377.807, 270.000],
    ["M9", 377.807, 275.000],
    ["M9", 377.807, 280.000],
    ["M9", 372.251, 270.000],
    ["M9", 372.251, 275.000],
    ["M9", 372.251, 280.000],
    ["M9", 427.811, 20.000],
    ["M9", 427.811, 25.000],
    ["M9", 427.811, 30.000],
    ["M9", 422.255, 20.000],
    ["M9", 422.255, 25.000],
    ["M9", 422.255, 30.000],
    ["M9", 427.811, 70.000],
    ["M9", 427.811, 75.000],
    ["M9", 427.811, 80.000],
    ["M9", 422.255, 70.000],
    ["M9", 422.255, 75.000],
    ["M9", 422.255, 80.000],
    ["M9", 427.811, 120.000],
    ["M9", 427.811, 125.000],
    ["M9", 427.811, 130.000],
    ["M9", 422.255, 120.000],
    ["M9", 422.255, 125.000],
    ["M9", 422.255, 130.000],
    ["M9", 427.811, 170.000],
    ["M9", 427.811, 175.000],
    ["M9", 427.811, 180.000],
    ["M9", 422.255, 170.000],
    ["M9", 422.255, 175.000],
    ["M9", 422.255, 180.000],
    ["M9", 427.811, 220.000],
    ["M9", 427.811, 225.000],
    ["M9", 427.811, 230.000],
    ["M9", 422.255, 220.000],
    ["M9", 422.255, 225.000],
    ["M9", 422.255, 230.000],
    ["M9", 427.811, 270.000],
    ["M9", 427.811, 275.000],
    ["M9", 427.811, 280.000],
    ["M9", 422.255, 270.000],
    ["M9", 422.255, 275.000],
    ["M9", 422.255, 280.000],
    ["M9", 477.815, 20.000],
    ["M9", 477.815, 25.000],
    ["M9", 477.815, 30.000],
    ["M9", 472.259, 20.000],
    ["M9", 472.259, 25.000],
    ["M9", 472.259, 30.000],
    ["M9", 477.815, 70.000],
    ["M9", 477.815, 75.000],
    ["M9", 477.815, 80.000],
    ["M9", 472.259, 70.000],
    ["M9", 472.259, 75.000],
    ["M9", 472.259, 80.000],
    ["M9", 477.815, 120.000],
    ["M9", 477.815, 125.000],
    ["M9", 477.815, 130.000],
    ["M9", 472.259, 120.000],
    ["M9", 472.259, 125.000],
    ["M9", 472.259, 130.000],
    ["M9", 477.815, 170.000],
    ["M9", 477.815, 175.000],
    ["M9", 477.815, 180.000],
    ["M9", 472.259, 170.000],
    ["M9", 472.259, 175.000],
    ["M9", 472.259, 180.000],
    ["M9", 477.815, 220.000],
    ["M9", 477.815, 225.000],
    ["M9", 477.815, 230.000],
    ["M9", 472.259, 220.000],
    ["M9", 472.259, 225.000],
    ["M9", 472.259, 230.000],
    ["M9", 477.815, 270.000],
    ["M9", 477.815, 275.000],
    ["M9", 477.815, 280.000],
    ["M9", 472.259, 270.000],
    ["M9", 472.259, 275.000],
    ["M9", 472.259, 280.000],
    ["M9", 527.819, 20.000],
    ["M9", 527.819, 25.000],
    ["M9", 527.819, 30.000],
    ["M9", 522.263, 20.000],
    ["M9", 522.263, 25.000],
    ["M9", 522.263, 30.000],
    ["M9", 527.819, 70.000],
    ["M9", 527.819, 75.000],
    ["M9", 527.819, 80.000],
    ["M9", 522.263, 70.000],
    ["M9", 522.263, 75.000],
    ["M9", 522.263, 80.000],
    ["M9", 527.819, 120.000],
    ["M9", 527.819, 125.000],
    ["M9", 527.819, 130.000],
    ["M9", 522.263, 120.000],
    ["M9", 522.263, 125.000],
    ["M9", 522.263, 130.000],
    ["M9", 527.819, 170.000],
    ["M9", 527.819, 175.000],
    ["M9", 527.819, 180.000],
    ["M9", 522.263, 170.000],
    ["M9", 522.263, 175.000],
    ["M9", 522.263, 180.000],
    ["M9", 527.819, 220.000],
    ["M9", 527.819, 225.000],
    ["M9", 527.819, 230.000],
    ["M9", 522.263, 220.000],
    ["M9", 522.263, 225.000],
    ["M9", 522.263, 230.000],
    ["M9", 527.819, 270.000],
    ["M9", 527.819, 275.000],
    ["M9", 527.819, 280.000],
    ["M9", 522.263, 270.000],
    ["M9", 522.263, 275.000],
    ["M9", 522.263, 280.000],
    ["M9", 577.823, 20.000],
    ["M9", 577.823, 25.000],
    ["M9", 577.823, 30.000],
    ["M9", 572.267, 20.000],
    ["M9", 572.267, 25.000],
    ["M9", 572.267, 30.000],
    ["M9", 577.823, 70.000],
    ["M9", 577.823, 75.000],
    ["M9", 577.823, 80.000],
    ["M9", 572.267, 70.000],
    ["M9", 572.267, 75.000],
    ["M9", 572.267, 80.000],
    ["M9", 577.823, 120.000],
    ["M9", 577.823, 125.000],
    ["M9", 577.823, 130.000],
    ["M9", 572.267, 120.000],
    ["M9", 572.267, 125.000],
    ["M9", 572.267, 130.000],
    ["M9", 577.823, 170.000],
    ["M9", 577.823, 175.000],
    ["M9", 577.823, 180.000],
    ["M9", 572.267, 170.000],
    ["M9", 572.267, 175.000],
    ["M9", 572.267, 180.000],
    ["M9", 577.823, 220.000],
    ["M9", 577.823, 225.000],
    ["M9", 577.823, 230.000],
    ["M9", 572.267, 220.000],
    ["M9", 572.267, 225.000],
    ["M9", 572.267, 230.000],
    ["M9", 577.823, 270.000],
    ["M9", 577.823, 275.000],
    ["M9", 577.823, 280.000],
    ["M9", 572.267, 270.000],
    ["M9", 572.267, 275.000],
    ["M9", 572.267, 280.000],
]
VSS = [
    ["M9", 52.781, 45.000],
    ["M9", 52.781, 50.000],
    ["M9", 52.781, 55.000],
    ["M9", 47.225, 45.000],
    ["M9", 47.225, 50.000],
    ["M9", 47.225, 55.000],
    ["M9", 52.781, 95.000],
    ["M9", 52.781, 100.000],
    ["M9", 52.781, 105.000],
    ["M9", 47.225, 95.000],
    ["M9", 47.225, 100.000],
    ["M9", 47.225, 105.000],
    ["M9", 52.781, 145.000],
    ["M9", 52.781, 150.000],
    ["M9", 52.781, 155.000],
    ["M9", 47.225, 145.000],
    ["M9", 47.225, 150.000],
    ["M9", 47.225, 155.000],
    ["M9", 52.781, 195.000],
    ["M9", 52.781, 200.000],
    ["M9", 52.781, 205.000],
    ["M9", 47.225, 195.000],
    ["M9", 47.225, 200.000],
    ["M9", 47.225, 205.000],
    ["M9", 52.781, 245.000],
    ["M9", 52.781, 250.000],
    ["M9", 52.781, 255.000],
    ["M9", 47.225, 245.000],
    ["M9", 47.225, 250.000],
    ["M9", 47.225, 255.000],
    ["M9", 52.781, 295.000],
    ["M9", 52.781, 300.000],
    ["M9", 52.781, 305.000],
    ["M9", 47.225, 295.000],
    ["M9", 47.225, 300.000],
    ["M9", 47.225, 305.000],
    ["M9", 102.785, 45.000],
    ["M9", 102.785, 50.000],
    ["M9", 102.785, 55.000],
    ["M9", 97.229, 45.000],
    ["M9", 97.229, 50.000],
    ["M9", 97.229, 55.000],
    ["M9", 102.785, 95.000],
    ["M9", 102.785, 100.000],
    ["M9", 102.785, 105.000],
    ["M9", 97.229, 95.000],
    ["M9", 97.229, 100.000],
    ["M9", 97.229, 105.000],
    ["M9", 102.785, 145.000],
    ["M9", 102.785, 150.000],
    ["M9", 102.785, 155.000],
    ["M9", 97.229, 145.000],
    ["M9", 97.229, 150.000],
    ["M9", 97.229, 155.000],
    ["M9", 102.785, 195.000],
    ["M9", 102.785, 200.000],
    ["M9", 102.785, 205.000],
    ["M9", 97.229, 195.000],
    ["M9", 97.229, 200.000],
    ["M9", 97.229, 205.000],
    ["M9", 102.785, 245.000],
    ["M9", 102.785, 250.000],
    ["M9", 102.785, 255.000],
    ["M9", 97.229, 245.000],
    ["M9", 97.229, 250.000],
    ["M9", 97.229, 255.000],
    ["M9", 102.785, 295.000],
    ["M9", 102.785, 300.000],
    ["M9", 102.785, 305.000],
    ["M9", 97.229, 295.000],
    ["M9", 97.229, 300.000],
    ["M9", 97.229, 305.000],
    ["M9", 152.789, 45.000],
    ["M9", 152.789, 50.000],
    ["M9", 152.789, 55.000],
    ["M9", 147.233, 45.000],
    ["M9", 147.233, 50.000],
    ["M9", 147.233, 55.000],
    ["M9", 152.789, 95.000],
    ["M9", 152.789, 100.000],
    ["M9", 152.789, 105.000],
    ["M9", 147.233, 95.000],
    ["M9", 147.233, 100.000],
    ["M9", 147.233, 105.000],
    ["M9", 152.789, 145.000],
    ["M9", 152.789, 150.000],
    ["M9", 152.789, 155.000],
    ["M9", 147.233, 145.000],
    ["M9", 147.233, 150.000],
    ["M9", 147.233, 155.000],
    ["M9", 152.789, 195.000],
    ["M9", 152.789, 200.000],
    ["M9", 152.789, 205.000],
    ["M9", 147.233, 195.000],
    ["M9", 147.233, 200.000],
    ["M9", 147.233, 205.000],
    ["M9", 152.789, 245.000],
    ["M9", 152.789, 250.000],
    ["M9", 152.789, 255.000],
    ["M9", 147.233, 245.000],
    ["M9", 147.233, 250.000],
    ["M9", 147.233, 255.000],
    ["M9", 152.789, 295.000],
    ["M9", 152.789, 300.000],
    ["M9", 152.789, 305.000],
    ["M9", 147.233, 295.000],
    ["M9", 147.233, 300.000],
    ["M9", 147.233, 305.000],
    ["M9", 202.793, 45.000],
    ["M9", 202.793, 50.000],
    ["M9", 202.793, 55.000],
    ["M9", 197.237, 45.000],
    ["M9", 197.237, 50.000],
    ["M9", 197.237, 55.000],
    ["M9", 202.793, 95.000],
    ["M9", 202.793, 100.000],
    ["M9", 202.793, 105.000],
    ["M9", 197.237, 95.000],
    ["M9", 197.237, 100.000],
    ["M9", 197.237, 105.000],
    ["M9", 202.793, 145.000],
    ["M9", 202.793, 150.000],
    ["M9", 202.793, 155.000],
    ["M9", 197.237, 145.000],
    ["M9", 197.237, 150.000],
    ["M9", 197.237, 155.000],
    ["M9", 202.793, 195.000],
    ["M9", 202.793, 200.000],
    ["M9", 202.793, 205.000],
    ["M9", 197.237, 195.000],
    ["M9", 197.237, 200.000],
    ["M9", 197.237, 205.000],
    ["M9", 202.793, 245.000],
    ["M9", 202.793, 250.000],
    ["M9", 202.793, 255.000],
    ["M9", 197.237, 245.000],
    ["M9", 197.237, 250.000],
    ["M9", 197.237, 255.000],
    ["M9", 202.793, 295.000],
    ["M9", 202.793, 300.000],
    ["M9", 202.793, 305.000],
    ["M9", 197.237, 295.000],
    ["M9", 197.237, 300.000],
    ["M9", 197.237, 305.000],
    ["M9", 252.797, 45.000],
    ["M9", 252.797, 50.000],
    ["M9", 252.797, 55.000],
    ["M9", 247.241, 45.000],
    ["M9", 247.241, 50.000],
    ["M9", 247.241, 55.000],
    ["M9", 252.797, 95.000],
    ["M9", 252.797, 100.000],
    ["M9", 252.797, 105.000],
    ["M9", 247.241, 95.000],
    ["M9", 247.241, 100.000],
    ["M9", 247.241, 105.000],
    ["M9", 252.797, 145.000],
    ["M9", 252.797, 150.000],
    ["M9", 252.797, 155.000],
    ["M9", 247.241, 145.000],
    ["M9", 247.241, 150.000],
    ["M9", 247.241, 155.000],
    ["M9", 252.797, 195.000],
    ["M9", 252.797, 200.000],
    ["M9", 252.797, 205.000],
    ["M9", 247.241, 195.000],
    ["M9", 247.241, 200.000],
    ["M9", 247.241, 205.000],
    ["M9", 252.797, 245.000],
    ["M9", 252.797, 250.000],
    ["M9", 252.797, 255.000],
    ["M9", 247.241, 245.000],
    ["M9", 247.241, 250.000],
    ["M9", 247.241, 255.000],
    ["M9", 252.797, 295.000],
    ["M9", 252.797, 300.000],
    ["M9", 252.797, 305.000],
    ["M9", 247.241, 295.000],
    ["M9", 247.241, 300.000],
    ["M9", 247.241, 305.000],
    ["M9", 302.801, 45.000],
    ["M9", 302.801, 50.000],
    ["M9", 302.801, 55.000],
    ["M9", 297.245, 45.000],
    ["M9", 297.245, 50.000],
    ["M9", 297.245, 55.000],
    ["M9", 302.801, 95.000],
    ["M9", 302.801, 100.000],
    ["M9", 302.801, 105.000],
    ["M9", 297.245, 95.000],
    ["M9", 297.245, 100.000],
    ["M9", 297.245, 105.000],
    ["M9", 302.801, 145.000],
    ["M9", 302.801, 150.000],
    ["M9", 302.801, 155.000],
    ["M9", 297.245, 145.000],
    ["M9", 297.245, 150.000],
    ["M9", 297.245, 155.000],
    ["M9", 302.801, 195.000],
    ["M9", 302.801, 200.000],
    ["M9", 302.801, 205.000],
    ["M9", 297.245, 195.000],
    ["M9", 297.245, 200.000],
    ["M9", 297.245, 205.000],
    ["M9", 302.801, 245.000],
    ["M9", 302.801, 250.000],
    ["M9", 302.801, 255.000],
    ["M9", 297.245, 245.000],
    ["M9", 297.245, 250.000],
    ["M9", 297.245, 255.000],
    ["M9", 302.801, 295.000],
    ["M9", 302.801, 300.000],
    ["M9", 302.801, 305.000],
    ["M9", 297.245, 295.000],
    ["M9", 297.245, 300.000],
    ["M9", 297.245, 305.000],
    ["M9", 352.805, 45.000],
    ["M9", 352.805, 50.000],
    ["M9", 352.805, 55.000],
    ["M9", 347.249, 45.000],
    ["M9", 347.249, 50.000],
    ["M9", 347.249, 55.000],
    ["M9", 352.805, 95.000],
    ["M9", 352.805, 100.000],
    ["M9", 352.805, 105.000],
    ["M9", 347.249, 95.000],
    ["M9", 347.249, 100.000],
    ["M9", 347.249, 105.000],
    ["M9", 352.805, 145.000],
    ["M9", 352.805, 150.000],
    ["M9", 352.805, 155.000],
    ["M9", 347.249, 145.000],
    ["M9", 347.249, 150.000],
    ["M9", 347.249, 155.000],
    ["M9", 352.805, 195.000],
    ["M9", 352.805, 200.000],
    ["M9", 352.805, 205.000],
    ["M9", 347.249, 195.000],
    ["M9", 347.249, 200.000],
    ["M9", 347.249, 205.000],
    ["M9", 352.805, 245.000],
    ["M9", 352.805, 250.000],
    ["M9", 352.805, 255.000],
    ["M9", 347.249, 245.000],
    ["M9", 347.249, 250.000],
    ["M9", 347.249, 255.000],
    ["M9", 352.805, 295.000],
    ["M9", 352.805, 300.000],
    ["M9", 352.805, 305.000],
    ["M9", 347.249, 295.000],
    ["M9", 347.249, 300.000],
    ["M9", 347.249, 305.000],
    ["M9", 402.809, 45.000],
    ["M9", 402.809, 50.000],
    ["M9", 402.809, 55.000],
    ["M9", 397.253, 45.000],
    ["M9", 397.253, 50.000],
    ["M9", 397.253, 55.000],
    ["M9", 402.809, 95.000],
    ["M9", 402.809, 100.000],
    ["M9", 402.809, 105.000],
    ["M9", 397.253, 95.000],
    ["M9", 397.253, 100.000],
    ["M9", 397.253, 105.000],
    ["M9", 402.809, 145.000],
    ["M9", 402.809, 150.000],
    ["M9", 402.809, 155.000],
    ["M9", 397.253, 145.000],
    ["M9", 397.253, 150.000],
    ["M9", 397.253, 155.000],
    ["M9", 402.809, 195.000],
    ["M9", 402.809, 200.000],
    ["M9", 402.809, 205.000],
    ["M9", 397.253, 195.000],
    ["M9", 397.253, 200.000],
    ["M9", 397.253, 205.000],
    ["M9", 402.809, 245.000],
    ["M9", 402.809, 250.000],
    ["M9", 402.809, 255.000],
    ["M9", 397.253, 245.000],
    ["M9", 397.253, 250.000],
    ["M9", 397.253, 255.000],
    ["M9", 402.809, 295.000],
    ["M9", 402.809, 300.000],
    ["M9", 402.809, 305.000],
    ["M9", 397.253, 295.000],
    ["M9", 397.253, 300.000],
    ["M9", 397.253, 305.000],
    ["M9", 452.813, 45.000],
    ["M9", 452.813, 50.000],
    ["M9", 452.813, 55.000],
    ["M9", 447.257, 45.000],
    ["M9", 447.257, 50.000],
    ["M9", 447.257, 55.000],
    ["M9", 452.813, 95.000],
    ["M9", 452.813, 100.000],
    ["M9", 452.813, 105.000],
    ["M9", 447.257, 95.000],
    ["M9", 447.257, 100.000],
    ["M9", 447.257, 105.000],
    ["M9", 452.813, 145.000],
    ["M9", 452.813, 150.000],
    ["M9", 452.813, 155.000],
    ["M9", 447.257, 145.000],
    ["M9", 447.257, 150.000],
    ["M9", 447.257, 155.000],
    ["M9", 452.813, 195.000],
    ["M9", 452.813, 200.000],
    ["M9", 452.813, 205.000],
    ["M9", 447.257, 195.000],
    ["M9", 447.257, 200.000],
    ["M9", 447.257, 205.000],
    ["M9", 452.813, 245.000],
    ["M9", 452.813, 250.000],
    ["M9", 452.813, 255.000],
    ["M9", 447.257, 245.000],
    ["M9", 447.257, 250.000],
    ["M9", 447.257, 255.000],
    ["M9", 452.813, 295.000],
    ["M9", 452.813, 300.000],
    ["M9", 452.813, 305.000],
    ["M9", 447.257, 295.000],
    ["M9", 447.257, 300.000],
    ["M9", 447.257, 305.000],
    ["M9", 502.817, 45.000],
    ["M9", 502.817, 50.000],
    ["M9", 502.817, 55.000],
    ["M9", 497.261, 45.000],
    ["M9", 497.261, 50.000],
    ["M9", 497.261, 55.000],
    ["M9", 502.817, 95.000],
    ["M9", 502.817, 100.000],
    ["M9", 502.817, 105.000],
    ["M9", 497.261, 95.000],
    ["M9", 497.261, 100.000],
    ["M9", 497.261, 105.000],
    ["M9", 502.817, 145.000],
    ["M9", 502.817, 150.000],
    ["M9", 502.817, 155.000],
    ["M9", 497.261, 145.000],
    ["M9", 497.261, 150.000],
    ["M9", 497.261, 155.000],
    ["M9", 502.817, 195.000],
    ["M9", 502.817, 200.000],
    ["M9", 502.817, 205.000],
    ["M9", 497.261, 195.000],
    ["M9", 497.261, 200.000],
    ["M9", 497.261, 205.000],
    ["M9", 502.817, 245.000],
    ["M9", 502.817, 250.000],
    ["M9", 502.817, 255.000],
    ["M9", 497.261, 245.000],
    ["M9", 497.261, 250.000],
    ["M9", 497.261, 255.000],
    ["M9", 502.817, 295.000],
    ["M9", 502.817, 300.000],
    ["M9", 502.817, 305.000],
    ["M9", 497.261, 295.000],
    ["M9", 497.261, 300.000],
    ["M9", 497.261, 305.000],
    ["M9", 552.821, 45.000],
    ["M9", 552.821, 50.000],
    ["M9", 552.821, 55.000],
    ["M9", 547.265, 45.000],
    ["M9", 547.265, 50.000],
    ["M9", 547.265, 55.000],
    ["M9", 552.821, 95.000],
    ["M9", 552.821, 100.000],
    ["M9", 552.821, 105.000],
    ["M9", 547.265, 95.000],
    ["M9", 547.265, 100.000],
    ["M9", 547.265, 105.000],
    ["M9", 552.821, 145.000],
    ["M9", 552.821, 150.000],
    ["M9", 552.821, 155.000],
    ["M9", 547.265, 145.000],
    ["M9", 547.265, 150.000],
    ["M9", 547.265, 155.000],
    ["M9", 552.821, 195.000],
    ["M9", 552.821, 200.000],
    ["M9", 552.821, 205.000],
    ["M9", 547.265, 195.000],
    ["M9", 547.265, 200.000],
    ["M9", 547.265, 205.000],
    ["M9", 552.821, 245.000],
    ["M9", 552.821, 250.000],
    ["M9", 552.821, 255.000],
    ["M9", 547.265, 245.000],
    ["M9", 547.265, 250.000],
    ["M9", 547.265, 255.000],
    ["M9", 552.821, 295.000],
    ["M9", 552.821, 300.000],
    ["M9", 552.821, 305.000],
    ["M9", 547.265, 295.000],
    ["M9", 547.265, 300.000],
    ["M9", 547.265, 305.000],
]
# End of bump feed points

# ======================================================================
# Faults
# ======================================================================
# Two bits of u_lane0's strip output bus exchange nets in the final DEF,
# and the wires stay where they are. The lanes are identical and their
# buses symmetric, so only a comparison that pairs the lane's pins by name
# reports the two bits as crossed.
[[fault]]
name    = "lane0_strip_bits_exchanged"
build   = "python3 scripts/fault_swap_bits.py --def build/top/final/6_final.def --instance u_lane0 --pins 'trap_data[0]' 'trap_data[1]' --out build/top/final/6_final.def"
fails   = "lvs:shorts"
needs   = ["build/top/final/6_final.def"]
release = true
