import os
import re
import sys

import pya

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
platform_lyt = os.environ["GDS_LYT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
top_name = os.environ["GDS_TOP"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# TECHNOLOGY
# The kit's .lyt names its LEFs from the DEF's folder, and a DEF streamed from elsewhere loses its
# vias with only a warning. A run-time copy beside the GDS names them by absolute path.
with open(platform_lyt) as source:
    text = source.read()
lef_entries = "".join("<lef-files>{}</lef-files>".format(os.path.abspath(lef)) for lef in lef_files)
text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, text, count=1, flags=re.S)
run_lyt = os.path.join(os.path.dirname(os.path.abspath(gds_file)), "klayout.lyt")
with open(run_lyt, "w") as copy:
    copy.write(text)

technology = pya.Technology()
technology.load(run_lyt)
options = technology.load_layout_options

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: no cell {} in {}".format(top_name, def_file))

# Cells drawn from their LEF are emptied and take the kit's GDS. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for cell_gds in cell_gds_files:
    layout.read(cell_gds)

# Only the top and what it places are written, with every cell kept as an instance.
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("gds: {} has no layout and stays a black box".format(cell.name))
        else:
            print("gds: ERROR: {} has no layout".format(cell.name))
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: ERROR: {} is placed nowhere".format(cell.name))
        errors += 1

stream.write(gds_file)
print("gds: wrote {} with {} cells".format(gds_file, stream.cells()))
sys.exit(1 if errors else 0)
