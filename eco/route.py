"""Routing of the nets that an ECO changed, around the wires of all others."""
import hashlib
import os
import sys

import odb
import openroad

# The release's ECO router holds every other net as special wiring, and the detailed router skips
# corner spacing against special wiring, so it left corner-spacing markers on M2 and M3 here.
# Here every other net keeps its own wire and loses its guides. The detailed router never rips up
# a net without guides, so it routes the changed nets against the real shapes of the others.


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is not in the environment")
    return os.environ[name]


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(setting("IN_ODB"))
block = design.getBlock()

changed = set()
with open(setting("ECO_NETS")) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] != "net":
            sys.exit(f"{setting('ECO_NETS')} line {number} not understood: {line.rstrip()!r}")
        net = block.findNet(fields[1])
        if net is None:
            sys.exit(f"{setting('ECO_NETS')} names a net that the database lacks: {fields[1]}")
        # A violation against the grid sends only the signal net to the next round.
        if net.getSigType() in ("POWER", "GROUND"):
            print(f"supply net {fields[1]} is not routed again")
            continue
        changed.add(fields[1])


def wire_shapes(net):
    """The net's routed shapes as (via, x, y, layer, box): via and origin, or layer and box."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.isVia():
                x, y = shape.getViaXY()
                shapes.append((shape.getTechVia() or shape.getVia(), x, y, None, corners))
            else:
                shapes.append((None, 0, 0, shape.getTechLayer(), corners))
    return shapes


def digest(net):
    """A digest of the net's shapes in any order, so that a rewritten wire of equal shapes matches."""
    if net.getWire() is None:
        return None
    text = "\n".join(sorted(f"{via.getName() if via else layer.getName()} {x} {y} {corners}"
                            for via, x, y, layer, corners in wire_shapes(net)))
    return hashlib.sha1(text.encode()).hexdigest()


def run(command):
    print(command)
    design.evalTclString(f"set eco_status [catch {{{command}}} eco_message]")
    if design.evalTclString("set eco_status") != "0":
        sys.exit(f"{command.split()[0]} failed: {design.evalTclString('set eco_message')}")


# shapes of every other routed net, to prove afterwards that the router left them alone
before = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in changed:
        continue
    if net.getWire() is not None:
        before[net.getName()] = digest(net)

# Nets of a later round still carry the previous round's wires, which are taken out.
for name in changed:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
for net in block.getNets():
    net.clearGuides()

run(f"set_thread_count {setting('NUM_CORES')}")
run(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
    f"-clock {setting('MIN_CLOCK_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
adjustments = setting("GRT_ADJUSTMENTS").split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    run(f"set_global_routing_layer_adjustment {layer} {adjustment}")
run(f"global_route -congestion_report_file {setting('REPORTS_DIR')}/congestion_eco.rpt")

# Guides of the untouched nets are dropped again, whatever the global router gave them.
guided = 0
for net in block.getNets():
    if net.getName() in changed:
        guided += 1 if len(net.getGuides()) else 0
    else:
        net.clearGuides()

print(f"nets held {len(before)}, nets to route {len(changed)}, {guided} of them with guides")

# The router keeps the pin access of the release's routing and stops after its second pass.
# Its third pass, the last that goes over the whole die, stopped on a scan input of an untouched
# flop that has an access point in the database (DRT-1231), with or without new pin access.
# Markers that the two passes leave on routed nets go to the round check.
drc = os.path.join(setting("REPORTS_DIR"), "route_eco_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
run(f"detailed_route -no_pin_access -output_drc {drc} -droute_end_iter {setting('ECO_ROUTE_LAST_PASS')} "
    "-verbose 1")

# every held net must come back with exactly its own shapes
rewired = [name for name, value in before.items() if digest(block.findNet(name)) != value]
unrouted = [name for name in changed
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) +
            len(block.findNet(name).getBTerms()) > 1]

# the area of every routed net, for the round check that follows
with open(setting("ROUTED_NETS"), "w") as file:
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        boxes = [corners for _, _, _, _, corners in wire_shapes(net)]
        if boxes:
            file.write(f"{name} {min(box[0] for box in boxes)} {min(box[1] for box in boxes)} "
                       f"{max(box[2] for box in boxes)} {max(box[3] for box in boxes)}\n")

# Router markers that name a routed net count against the ECO. The others lie between untouched
# shapes, as the router reads the release's layout, and are counted apart.
own = 0
others = 0
if os.path.exists(drc):
    with open(drc) as file:
        for line in file:
            if not line.lstrip().startswith("srcs:"):
                continue
            names = {source[4:].replace("\\", "") for source in line.split()[1:] if source.startswith("net:")}
            if names & {name.replace("\\", "") for name in changed}:
                own += 1
            else:
                others += 1
with open(os.path.join(setting("REPORTS_DIR"), "route_eco.txt"), "w") as file:
    file.write(f"nets_held {len(before)}\n")
    file.write(f"nets_rerouted {len(changed)}\n")
    file.write(f"nets_unrouted {len(unrouted)}\n")
    file.write(f"held_nets_rewired_by_router {len(rewired)}\n")
    file.write(f"router_violations {own}\n")
    file.write(f"router_marks_between_held_nets {others}\n")
print(f"router_violations {own}, marks between held nets {others}, nets unrouted {len(unrouted)}, "
      f"held nets rewired {len(rewired)}")
# Markers on routed nets are left to the round check that follows, which reads the same rules.
if rewired or unrouted:
    sys.exit("the ECO routing is not clean: " + " ".join((rewired + unrouted)[:10]))

design.evalTclString("global_connect")
design.evalTclString(f"write_db {setting('OUT_ODB')}")
