# qrx_dsp GDS from the final DEF and the kit's cell layouts, with the cells kept as instances.
# Run as: klayout -b -zz -r gds.py -rd tech_file=... -rd in_def=... -rd out_gds=... -rd lef_files=... -rd design=...
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths in the platform's .lyt count from the DEF's folder, so they are given whole here.
# Without them the routed vias are lost with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
# klayout ends with status 0 on sys.exit(message), so the message goes to stderr and the
# status is given as a number.
if top is None:
    print(f"{in_def} has no cell {design}", file=sys.stderr)
    sys.exit(1)

# Cells from the LEF are emptied and filled from the kit's GDS. The vias that the DEF
# defines stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = []
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name}: the kit has no layout for it")
        else:
            errors.append(f"cell {cell.name} has no layout")
    elif cell.name != design and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# The routed vias must be there: count the via cells that the top places, by cut layer.
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
cuts = dict.fromkeys(cut_layers, 0)
for cell in stream.each_cell():
    if not cell.name.startswith("VIA_"):
        continue
    placed = sum(1 for _ in cell.each_parent_inst())
    for name, number in cut_layers.items():
        index = stream.find_layer(number, 0)
        if index is not None and not cell.shapes(index).is_empty():
            cuts[name] += placed
print("via placements " + " ".join(f"{name} {count}" for name, count in cuts.items()))
for name in ("V1", "V2", "V3"):
    if cuts[name] == 0:
        errors.append(f"no {name} via in the routing: the vias were not read")

print(f"instances {stream.cell(design).child_instances()}")
for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(1)
stream.write(out_gds)
print(f"wrote {out_gds}")
