# GDS of the final layout: klayout -zz -rd def_file=DEF -rd gds_file=GDS -r flow/stream.py

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["R", "L", "SL"]
# The design's own SRAMs, as make passes them, else the block's
memories = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]

# The platform's technology gives the LEF/DEF layer map. Its own LEF paths
# count from the DEF's folder, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
lef_files += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each cell that the DEF placed takes the kit's drawing in place of its LEF
# view. The memories have no drawing in the kit and stay empty (black boxes),
# and the reader's own via cells (VIA_*) are drawn already.
used = {layout.cell(index).name for index in top.each_child_cell()}
used = {name for name in used if not name.startswith("VIA_")}
drawn = set()
for gds in [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_tags]:
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        if cell.name in used and cell.name not in drawn:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)

missing = sorted(used - drawn - set(memories))
if missing:
    print("cells without a drawing: " + " ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}: {len(drawn)} cells drawn, memories left empty")
