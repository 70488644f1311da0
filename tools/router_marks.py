# Sort a detailed-route marker report by the non-default-rule nets it names
#
# Usage: openroad -python tools/router_marks.py DATABASE REPORT
# Prints how many markers name a net with a non-default rule, and how far each lies from
# that net's nearest pin. Exits 1 on a report it can't read whole.
import math
import re
import sys

from openroad import Design, Tech

database, report = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
ndr_nets = {net.getName() for net in block.getNets() if net.getNonDefaultRule() is not None}

markers = []
nets = None
box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)")
with open(report) as lines:
    for line in lines:
        if line.startswith("violation type:"):
            nets = None
        elif "srcs:" in line:
            nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif "bbox =" in line:
            match = box_pattern.search(line)
            if match is None or nets is None:
                sys.exit(f"unreadable marker: {line.strip()}")
            markers.append((nets, [float(value) for value in match.groups()[:4]], match.group(5)))
        elif line.strip():
            sys.exit(f"unreadable line: {line.strip()}")
if not markers:
    sys.exit(f"no markers in {report}")


def pin_distance(net_name, x0, y0, x1, y1):
    best = math.inf
    for iterm in block.findNet(net_name).getITerms():
        box = iterm.getBBox()
        dx = max(box.xMin() / dbu - x1, x0 - box.xMax() / dbu, 0)
        dy = max(box.yMin() / dbu - y1, y0 - box.yMax() / dbu, 0)
        best = min(best, math.hypot(dx, dy))
    return best


with_ndr = 0
distances = []
for names, (x0, y0, x1, y1), layer in markers:
    ndr_names = [name for name in names if name in ndr_nets]
    if ndr_names:
        with_ndr += 1
        distances.append(min(pin_distance(name, x0, y0, x1, y1) for name in ndr_names))

print(f"nets_with_ndr {len(ndr_nets)}")
print(f"markers {len(markers)}")
print(f"markers_naming_an_ndr_net {with_ndr}")
print(f"markers_on_an_ndr_pin {sum(1 for distance in distances if distance == 0)}")
if distances:
    print(f"largest_distance_to_ndr_pin_um {max(distances):.3f}")
