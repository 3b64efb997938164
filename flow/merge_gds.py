# GDS merge of a routed block

import os
import sys

import klayout.db as db

# The arguments after the GDS name each hardened block's LEF and GDS in pairs
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
top, def_file, gds_file = sys.argv[1:4]
blocks = [os.path.abspath(path) for path in sys.argv[4:]]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Read the DEF with the layout views and the kit's stream layer map
# The technology and cell LEFs are the platform's, as in the layout flow.
config = db.LEFDEFReaderConfiguration()
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", f"{memory}.lef") for memory in memories] + blocks[0::2]
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False

# Take each cell's layout from the kit's GDS or the block's own rather than from its LEF
config.macro_layout_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [os.path.join(sram, "gds", f"{memory}.gds") for memory in memories] + blocks[1::2]
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
print(f"merge: read {def_file}")

# Check that every cell placed in the top has a layout of its own
# Some of the SRAM's own subcells are empty in the kit, so only the placed cells are checked.
cell = layout.cell(top)
if cell is None:
    sys.exit(f"merge: no cell {top} in {def_file}")
placed = {layout.cell(index).name for index in cell.each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

# Drop the top cells that nothing uses
for other in list(layout.top_cells()):
    if other.name != top:
        other.prune_cell()

# Write the merged stream without time stamps, so that a rebuild from the same DEF gives the same file and a
# sign-off run on the former one still stands
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"merge: {len(placed)} kinds of cell in {top}, written {gds_file}")
