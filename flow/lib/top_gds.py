import os
import re
import sys

import klayout.db as db

def_path, gds_path, port_gds, port_lef = sys.argv[1:5]
top = "drammen_rtr"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the register file has a LEF and no layout, so its cell stays empty
allow_empty = re.compile(r"fakeregfile_.*")

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
lefs.append(port_lef)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# cell abstracts from the LEF give way to the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# the partition comes in as a tree of its own, because its via cells may share
# names with the top's and differ from them
partition = db.Layout()
partition.read(port_gds)
layout.cell("rtr_port").copy_tree(partition.cell("rtr_port"))

# only what the top uses
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(gds_path)
print(f"wrote {gds_path}, {result.cells()} cells")
sys.exit(1 if errors else 0)
