# Streams a routed DEF to GDS. Each cell with a FOREIGN drawing takes it from
# the given GDS files, and a hardened block, whose abstract has none, from its
# own GDS, read in after the DEF. The SRAM macros of the platform have no
# drawing and stay empty.
import os

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths would count from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 0

drawings = []
for path in gds.split():
    drawing = pya.Layout()
    drawing.read(path)
    drawings.append(drawing)
config.macro_layouts = drawings

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in blocks.split():
    layout.read(path)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = [name for name in empty if not name.startswith("fakeram")]
if allowed:
    raise RuntimeError("cells without a drawing: " + " ".join(allowed))
print("gds: %s with %d cells, empty: %s" % (top.name, layout.cells(), " ".join(empty)))
layout.write(out)
