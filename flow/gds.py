# Stream of pcc: the final DEF with the kit's cell and SRAM layouts
# Run as: klayout -zz -r flow/gds.py, with the files in the environment.
import os
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit(message), so a
# stop prints its reason and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


top = os.environ["TOP"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_files = os.environ["GDS_FILES"].split()

# The technology's LEF paths would count from the DEF's folder, so the
# reader is given every LEF by its full path instead.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# Cells from the LEF are emptied and then filled from the kit's streams.
# Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# Pin shapes come out on the pin datatype alone. A copy on the drawing
# datatype keeps the metal under each pin, so the chip's wires reach it.
for name, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top_cell.shapes(drawing).insert(top_cell.shapes(pin))

# every cell of the DEF must have a layout now
output = pya.Layout()
output.dbu = layout.dbu
stream_top = output.create_cell(top)
stream_top.copy_tree(top_cell)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {top}: {' '.join(orphans[:20])}")

output.write(os.environ["FINAL_GDS"])
print(f"Stream: {os.environ['FINAL_GDS']}, {output.cells()} cells")
