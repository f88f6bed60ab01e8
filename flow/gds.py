import os
import sys

import klayout.db as db

design = "viseu_ioa"
build_dir = os.environ["FLOW_BUILD"]
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = os.path.join(build_dir, "final", design + ".def")
gds_file = os.path.join(build_dir, "final", design + ".gds")

# LAYER MAP AND VIEWS
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEF files are named here in full, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef")]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Cells take their layout from the kit's GDS and stay instances. The memory has no GDS and
# keeps its LEF view, as a black box.
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file}: no top cell {design}")

# CHECKS
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram7_")})
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:20])}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"top cells {tops}, not {design} alone")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, {len(cell_gds)} cell libraries, dbu {layout.dbu}")
