import os
import re
from pathlib import Path

import klayout.db as db

design = "sealskin_ofe"
macros = ("fakeregfile_128x64", "fakeram7_64x256")
vts = ("L", "R", "SL")
flow_dir = Path(os.environ.get("FLOW_DIR", "build/flow"))
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
lefs += [platform / "lef" / f"{macro}.lef" for macro in macros]
cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in vts]

# the run-time copy names every lef by its absolute path, since klayout reads the lyt's paths
# from the def's folder and a def streamed from elsewhere silently loses its vias
template = (platform / "KLayout" / "asap7.lyt").read_text()
entries = "".join(f"<lef-files>{path.resolve()}</lef-files>" for path in lefs)
technology_file = flow_dir / "klayout.lyt"
technology_file.write_text(re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, template, count=1))

technology = db.Technology()
technology.load(str(technology_file))
layout = db.Layout()
layout.read(str(flow_dir / "final.def"), technology.load_layout_options)
top = layout.cell(design)

# the def reader draws each master as its abstract: empty those but the vias, then merge the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(str(path))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# the fake memories have no layout and stay empty, as black boxes
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in macros]
if missing:
    raise RuntimeError(f"no layout for {', '.join(missing)}")
print(f"black boxes: {', '.join(empty)}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
result.write(str(flow_dir / "final.gds"), options)
print(f"wrote {flow_dir / 'final.gds'}: {result.cells()} cells")
