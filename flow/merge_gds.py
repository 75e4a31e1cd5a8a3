import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
routed_def = os.environ["MERGE_DEF"]
output = os.environ["MERGE_GDS"]

# LEF files by absolute path, so that the layout's vias and cells are found wherever the DEF lies
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
for master in ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeregfile_128x64"):
    lefs.append(os.path.join(platform, "lef", f"{master}.lef"))

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.top_cell()

# cell layouts
cells = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in path:
        cells.read(path)

macros = set()
for path in lefs[1:]:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

# the SRAM macros have no drawn layout in the kit, so they stay empty cells and are judged at their pins
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    cell.clear()
    if source is None:
        if not cell.name.startswith("fake"):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    print(f"no layout for cells: {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

# no time stamps in the library and structure headers, so that equal layouts give equal bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"merged {routed_def} into {output}")
