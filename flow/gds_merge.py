# ==============================================================================
#  gds_merge.py    Final GDS of ime from its DEF and the kit's layouts
# ==============================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Reader settings
# ------------------------------------------------------------------------------

# The LEF paths are absolute. Relative ones count from the DEF's folder, and a
# DEF read from elsewhere then loses its vias with no more than a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]

# ------------------------------------------------------------------------------
#  Merge
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that no layout filled would leave a hole in the GDS
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    sys.exit("no layout for: " + " ".join(empty))

# The library and structure headers of the GDS carry no write time, so that
# two merges of one DEF give the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds %s: top %s, %d cell types, %d instances" %
      (gds_file, top.name, len(list(top.each_child_cell())), top.child_instances()))
