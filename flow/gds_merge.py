# GDS merge

import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
stage = os.environ.get("GDS_STAGE", "eco_route")
top_name = "pgu"

# Read the routed DEF against the kit's LEFs, with absolute paths so that vias are kept
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")],
    os.path.join(platform_dir, "lef", os.environ.get("SRAM_MACRO", "fakeram7_64x256") + ".lef"),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(flow_dir, f"{stage}.def"), options)
print(f"gds merge: read {flow_dir}/{stage}.def")

# Empty the cell views, then take the cells' drawn layout from the kit
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Keep the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# Check that only the SRAM, which the kit ships without a drawing, is empty
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
missing = [name for name in empty if not re.match(r"fakeram7_", name)]
print(f"gds merge: {len(empty)} empty cells, {len(missing)} not allowed")
for name in missing:
    print(f"gds merge: no drawing for {name}")

out_file = os.path.join(flow_dir, "pgu.gds")
merged.write(out_file)
print(f"gds merge: wrote {out_file}")
sys.exit(1 if missing else 0)
