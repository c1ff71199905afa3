# ----------------------------------------------------------------------------
# gds.py   GDS merge of the final layout with the cell layouts
# ----------------------------------------------------------------------------

import glob
import os
import sys

import pya

platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(def_file):
    fail(f"cannot read {def_file}")

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The LEF files are named with full paths, since the technology's own list is
# relative to where the DEF lies and would drop the vias without an error.
lef_dir = os.path.join(platform_dir, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, globals().get("macro_lef", "fakeram_256x64.lef"))]
config.macro_layout_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {len(top)}")
top = top[0]

# Every standard cell must come with its layout. The SRAM has none in the
# platform and keeps its LEF view, which the checks take as a black box.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"gds: {gds_file} written, top cell {top.name}, {layout.cells()} cells")
