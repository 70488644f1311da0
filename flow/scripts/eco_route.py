"""qrx_dsp ECO routing: the nets that the ECO changed are routed, and every other net is held."""
import os
import sys

import odb
import openroad

# The router checks and repairs every routed net of the die again when it is run on a routed
# block, and it gave 547 violations between untouched nets there (runs/r06_eco.rst). So every
# routed net that the ECO did not change is turned into a special net for the routing, with its
# wire copied into special boxes that the router only avoids. Its own wire stays in place, and the
# special boxes are removed again afterwards.


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is not in the environment")
    return os.environ[name]


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(setting("IN_ODB"))
block = design.getBlock()

with open(setting("ECO_NETS")) as file:
    changed = {line.strip() for line in file if line.strip()}
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"{setting('ECO_NETS')} names nets that the database lacks: {' '.join(missing[:5])}")


def hold(net):
    """Copies the net's routed shapes into special boxes on the same net."""
    special = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                  box.yMax(), "NONE")
            shapes += 1
    net.setSpecial()
    return shapes


held = []
held_shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in changed:
        continue
    if net.getWire() is None:
        continue
    held_shapes += hold(net)
    held.append(net)
print(f"nets held {len(held)} with {held_shapes} shapes, nets to route {len(changed)}")

# Route the changed nets alone, with the layers and adjustments of the flow's routing.
adjustments = setting("GRT_ADJUSTMENTS").split()
commands = [
    f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
    f"-clock {setting('MIN_CLOCK_LAYER')}-{setting('MAX_ROUTING_LAYER')}",
]
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    commands.append(f"set_global_routing_layer_adjustment {layer} {adjustment}")
drc = os.path.join(setting("REPORTS_DIR"), "route_eco_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
commands += [
    f"global_route -congestion_report_file {setting('REPORTS_DIR')}/congestion_eco.rpt",
    f"detailed_route -output_drc {drc} -verbose 1",
]
for command in commands:
    print(command)
    design.evalTclString(command)

# The held nets return to ordinary nets with their own wires, which the router never touched.
lost = []
for net in held:
    net.destroySWires()
    net.clearSpecial()
    if net.getWire() is None:
        lost.append(net.getName())
unrouted = [name for name in changed
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) +
            len(block.findNet(name).getBTerms()) > 1]

violations = 0
if os.path.exists(drc):
    with open(drc) as file:
        violations = sum(1 for line in file if line.startswith("violation type"))
with open(os.path.join(setting("REPORTS_DIR"), "route_eco.txt"), "w") as file:
    file.write(f"nets_held {len(held)}\n")
    file.write(f"nets_rerouted {len(changed)}\n")
    file.write(f"nets_unrouted {len(unrouted)}\n")
    file.write(f"held_nets_without_wire {len(lost)}\n")
    file.write(f"router_violations {violations}\n")
print(f"router_violations {violations}, nets unrouted {len(unrouted)}, held nets without wire {len(lost)}")
if lost or unrouted or violations:
    sys.exit("the ECO routing is not clean: " + " ".join((lost + unrouted)[:10]))

design.evalTclString("global_connect")
design.evalTclString(f"write_db {setting('OUT_ODB')}")
