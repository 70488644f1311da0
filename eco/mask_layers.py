# Mask layers whose shapes differ between the release's GDS and the ECO's.
# Run as: klayout -b -zz -r mask_layers.py -rd release=... -rd revision=... -rd design=... -rd layer_props=... -rd out=...
import re
import sys

import pya


def stop(message):
    # klayout ends with status 0 on sys.exit(message), so the status is given as a number
    print(message, file=sys.stderr)
    sys.exit(1)


layouts = {}
for name, path in (("release", release), ("revision", revision)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} cannot be read: {error}")
    if layout.cell(design) is None:
        stop(f"{path} has no cell {design}")
    layouts[name] = layout

# layer names from the kit's layer properties
names = {}
with open(layer_props) as file:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.+?)</name>\s*<source>", file.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()

# Cells are matched by name. A shape that only one of the two has counts on its own layer, and a
# cell placed by only one of them (a routed via, mostly) counts on every layer that the cell holds.
counts = {}
current = [None]


def count(side, amount=1):
    counts.setdefault(current[0], [0, 0])[side] += amount


cell_layers = {}


def layers_of(layout, cell_index):
    key = (id(layout), cell_index)
    if key not in cell_layers:
        cell = layout.cell(cell_index)
        cell_layers[key] = [(info.layer, info.datatype) for index, info in
                            zip(layout.layer_indexes(), layout.layer_infos())
                            if not cell.bbox_per_layer(index).empty()]
    return cell_layers[key]


def instance(side, array):
    layout = layouts["release" if side == 0 else "revision"]
    for layer in layers_of(layout, array.cell_index):
        counts.setdefault(layer, [0, 0])[side] += array.size()


def begin_layer(info, index_a, index_b):
    current[0] = (info.layer, info.datatype)


diff = pya.LayoutDiff()
diff.on_begin_layer = begin_layer
for kind in ("polygon", "box", "path", "edge", "text"):
    setattr(diff, f"on_{kind}_in_a_only", lambda shape, prop_id: count(0))
    setattr(diff, f"on_{kind}_in_b_only", lambda shape, prop_id: count(1))
diff.on_instance_in_a_only = lambda array, prop_id: instance(0, array)
diff.on_instance_in_b_only = lambda array, prop_id: instance(1, array)
diff.on_layer_in_a_only = lambda info: counts.setdefault((info.layer, info.datatype), [0, 0]).__setitem__(0, 1)
diff.on_layer_in_b_only = lambda info: counts.setdefault((info.layer, info.datatype), [0, 0]).__setitem__(1, 1)
# Shapes and placements are reported one by one only in verbose mode.
equal = diff.compare(layouts["release"], layouts["revision"], pya.LayoutDiff.Verbose)

all_layers = set()
for layout in layouts.values():
    all_layers.update((info.layer, info.datatype) for info in layout.layer_infos())
with open(out, "w") as file:
    file.write("layer\tname\tonly_release\tonly_revision\n")
    for layer in sorted(all_layers):
        only_release, only_revision = counts.get(layer, [0, 0])
        if only_release or only_revision:
            file.write(f"{layer[0]}/{layer[1]}\t{names.get(layer, '')}\t{only_release}\t{only_revision}\n")
changed = sorted(layer for layer, pair in counts.items() if layer is not None and any(pair))
print(f"{len(all_layers)} layers compared, {len(changed)} differ: "
      + ", ".join(names.get(layer, f"{layer[0]}/{layer[1]}") for layer in changed))
if not equal and not changed:
    stop("the layouts differ in something other than shapes and placements")
