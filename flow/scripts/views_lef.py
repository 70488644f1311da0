"""Reads the block's abstract (second argument) beside its final layout (first argument)."""
import os
import sys

import odb

from plan import open_block

db, block = open_block(sys.argv[1])
layout_um = block.getDbUnitsPerMicron()

abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, os.environ["TECH_LEF"])
odb.read_lef(abstract_db, sys.argv[2])
abstract = abstract_db.findMaster(block.getName())
if abstract is None:
    raise SystemExit(f"{sys.argv[2]} has no macro {block.getName()}")
abstract_um = abstract_db.getTech().getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def in_um(box, units):
    return tuple(round(value / units, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def text(rect):
    return " ".join(f"{value:g}" for value in rect)


# outline
die = in_um(block.getDieArea(), layout_um)
size = (round(abstract.getWidth() / abstract_um, 4), round(abstract.getHeight() / abstract_um, 4))
check(die[:2] == (0, 0) and size == die[2:], f"abstract {size[0]:g} x {size[1]:g} um, die {text(die)}")
check(abstract.getType() == "BLOCK", f"abstract class {abstract.getType()}")

# pins: the same names, directions, layers and shapes as the layout's ports
layout_pins = {}
for term in block.getBTerms():
    shapes = sorted((box.getTechLayer().getName(),) + in_um(box, layout_um)
                    for pin in term.getBPins() for box in pin.getBoxes())
    layout_pins[term.getName()] = (term.getIoType(), term.getSigType(), shapes)
abstract_pins = {}
for term in abstract.getMTerms():
    shapes = sorted((box.getTechLayer().getName(),) + in_um(box, abstract_um)
                    for pin in term.getMPins() for box in pin.getGeometry())
    abstract_pins[term.getName()] = (term.getIoType(), term.getSigType(), shapes)
missing = sorted(set(layout_pins) - set(abstract_pins))
extra = sorted(set(abstract_pins) - set(layout_pins))
check(not missing and not extra,
      f"{len(abstract_pins)} pins in the abstract, {len(layout_pins)} ports in the layout"
      + (f" (missing {' '.join(missing[:5])}, extra {' '.join(extra[:5])})" if missing or extra else ""))
differ = [name for name in sorted(set(layout_pins) & set(abstract_pins)) if layout_pins[name] != abstract_pins[name]]
check(not differ, f"{len(differ)} pins differ from the layout in direction, use, layer or shape"
      + (f": {' '.join(differ[:5])}" if differ else ""))

# pin sides and layers
sides = {"west": ("adc_", "pi_code"), "east": ("sym_",),
         "north": ("apb_", "clk", "pclk", "rst_n", "presetn", "scan_")}
layers = {"west": os.environ["PIN_LAYER_H"], "east": os.environ["PIN_LAYER_H"], "north": os.environ["PIN_LAYER_V"]}
wrong_side = []
counted = {side: 0 for side in sides}
supply_layers = {}
for name, (direction, use, shapes) in sorted(abstract_pins.items()):
    if use in ("POWER", "GROUND"):
        supply_layers[name] = (use, {shape[0] for shape in shapes}, len(shapes))
        continue
    side = next((edge for edge, prefixes in sides.items() if name.startswith(prefixes)), None)
    touches = {"west": lambda r: r[1] == 0, "east": lambda r: r[3] == size[0], "north": lambda r: r[4] == size[1]}
    if side is None or len(shapes) != 1 or shapes[0][0] != layers[side] or not touches[side](shapes[0]):
        wrong_side.append(name)
        continue
    counted[side] += 1
check(not wrong_side, "signal pins on their planned edge and layer: "
      + ", ".join(f"{count} {side} on {layers[side]}" for side, count in counted.items())
      + (f"; wrong: {' '.join(wrong_side[:5])}" if wrong_side else ""))
check(set(supply_layers) == {"VDD", "VSS"}
      and all(found == {"M9"} for _, found, _ in supply_layers.values())
      and supply_layers["VDD"][0] == "POWER" and supply_layers["VSS"][0] == "GROUND",
      "supply pins " + ", ".join(f"{name} ({use}) {count} shapes on {' '.join(sorted(found))}"
                                 for name, (use, found, count) in sorted(supply_layers.items())))

# What the layout holds on each metal layer: wires, special wires and every instance's
# pins and obstructions, placed by its orientation.
metals = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
shapes_on = {name: [] for name in metals}
signal_high = {}
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    found = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    found.append((shape.getTechLayer().getName(), in_um(shape, layout_um)))
                    continue
                # A via's boxes count from its origin, which its shape's corner gives.
                via = shape.getTechVia() or shape.getVia()
                dx = shape.xMin() - via.getBBox().xMin()
                dy = shape.yMin() - via.getBBox().yMin()
                for box in via.getBoxes():
                    rect = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
                    found.append((box.getTechLayer().getName(), tuple(round(v / layout_um, 4) for v in rect)))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                found += [(part.getTechLayer().getName(), in_um(part, layout_um)) for part in box.getViaBoxes([])]
            else:
                found.append((box.getTechLayer().getName(), in_um(box, layout_um)))
    for layer, rect in found:
        if layer in shapes_on:
            shapes_on[layer].append(rect)
            if not supply and layer in ("M8", "M9"):
                signal_high[net.getName()] = layer

master_shapes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_shapes:
        boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
        boxes += list(master.getObstructions())
        master_shapes[master.getName()] = [(box.getTechLayer().getName(), in_um(box, layout_um))
                                           for box in boxes if box.getTechLayer() is not None
                                           and box.getTechLayer().getName() in shapes_on]
    place = in_um(inst.getBBox(), layout_um)
    width = round(master.getWidth() / layout_um, 4)
    height = round(master.getHeight() / layout_um, 4)
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        check(False, f"{inst.getName()} has orientation {orient}, which this script does not place")
        continue
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    for layer, (x0, y0, x1, y1) in master_shapes[master.getName()]:
        left, right = (width - x1, width - x0) if flip_x else (x0, x1)
        low, high = (height - y1, height - y0) if flip_y else (y0, y1)
        shapes_on[layer].append((round(place[0] + left, 4), round(place[1] + low, 4),
                                 round(place[0] + right, 4), round(place[1] + high, 4)))

check(not signal_high, f"{len(signal_high)} signal nets with shapes on M8 or M9"
      + (f": {' '.join(sorted(signal_high)[:5])}" if signal_high else ""))

# Each shape must lie inside one obstruction or pin shape of its layer in the abstract.
covers = {name: [] for name in metals}
for box in abstract.getObstructions():
    if box.getTechLayer() is not None and box.getTechLayer().getName() in covers:
        covers[box.getTechLayer().getName()].append(in_um(box, abstract_um))
for _, _, shapes in abstract_pins.values():
    for layer, *rect in shapes:
        covers[layer].append(tuple(rect))
for layer in metals:
    shapes = shapes_on[layer]
    if not shapes:
        print(f"note  {layer}: no shape in the layout")
        continue
    outside = [rect for rect in shapes
               if not any(c[0] <= rect[0] and c[1] <= rect[1] and rect[2] <= c[2] and rect[3] <= c[3]
                          for c in covers[layer])]
    low_y = min(rect[1] for rect in shapes)
    check(not outside, f"{layer}: {len(shapes)} shapes, {len(outside)} outside the abstract's obstructions and pins"
          f" (lowest shape at y {low_y:g}, obstruction {'; '.join(text(c) for c in covers[layer][:1]) or 'none'})"
          + (f", first {text(outside[0])}" if outside else ""))

print(f"{len(failures)} abstract checks failed" if failures else "abstract checks passed")
sys.exit(1 if failures else 0)
