# ----------------------------------------------------------------------
# bex_top.toml              Top level sign-off configuration
# ----------------------------------------------------------------------
include = ["signoff/bex_top.limits.toml", "$bump_sources"]
design  = "design.json"
patience = 3

[vars]
lane_views   = "build/lane/views"
bump_sources = "build/top/final/bump_sources.toml"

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
# The bumps' feed points follow the M9 straps of the layout that is signed
# off: the top's build writes them from the final DEF with
# scripts/bump_sources.py into the part that this file includes.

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
