import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]

# ROUTED DEF WITH THE KIT'S LAYER MAP
# The LEF files are named in full, because the technology file counts its own LEF paths from
# the DEF's folder, and a missing LEF drops every signal via with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The cells keep their names and stay instances. Each standard cell's LEF view is replaced by
# its layout from the kit. The SRAM macros have no layout in the kit, so they keep the pins of
# their LEF view and are black boxes.
macro_names = set()
for lef in os.environ["MACRO_LEFS"].split():
    macro_names.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA") \
            and cell.name not in macro_names:
        cell.clear()
for vt in os.environ["VT_LIST"].split():
    tag = vt[:-2] if vt.endswith("VT") else vt
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# The libraries' other cells are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
used = {layout.cell(index).name for index in top_cell.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in macro_names
               and not name.startswith("VIA"))
if empty:
    sys.exit(f"no layout for the cells {', '.join(empty)}")

# TOP-LEVEL PINS
# The DEF reader puts the block's pins on the pin datatype alone. They are copied onto the
# drawn metal, so that every port label sits on metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

layout.write(gds_file)
print(f"GDS {gds_file}: {len(used)} cells, macros {', '.join(sorted(macro_names & used))} as black boxes")
