# ----------------------------------------------------------------------
# gds.py                    Top GDS from the final DEF and cell layouts
# ----------------------------------------------------------------------
# Run by KLayout: klayout -zz -rd def=... -rd out=... -rd lane_lef=...
# -rd lane_gds=... -r flow/top/gds.py, with absolute paths

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# A missing lane layout would leave four empty cells, so it stops here
if not os.path.exists(lane_gds):
    sys.stderr.write(f"gds.py: no lane layout at {lane_gds}\n")
    sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Every cell comes from its own layout, none from its abstract. The SRAM
# macros have no layout in the kit and stay empty cells, as in its flow.
config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_256x256.lef"),
    lane_lef,
]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    lane_gds,
]

layout = pya.Layout()
layout.read(globals()["def"], options)

top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"gds.py: top cell {top.name}, {layout.cells()} cells, empty: {' '.join(sorted(empty)) or 'none'}")
layout.write(out)
