"""Holds the final layout to the outline, pin, macro and keep-out targets.

Usage: openroad -python floorplan_figures.py DATABASE SYNTHESIZED_DATABASE
"""
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import fail, open_design  # noqa: E402

# outline frozen at RTL freeze, from the frozen netlist at 54% starting utilization
DIE_UM = (198.72, 99.36)
ASPECT = 2.0
START_UTILIZATION_PCT = (53.5, 58.0)
SPARE_PREFIX = "spare_"
HALO_UM = 2.0
PIN_SIDES = {
    "west": ("adc_", "pi_code"),
    "east": ("sym_",),
    "north": ("apb_", "clk", "pclk", "rst_n", "presetn", "scan_"),
}

if len(sys.argv) != 3:
    fail("usage: floorplan_figures.py DATABASE SYNTHESIZED_DATABASE")
database, synthesized = sys.argv[1:]
db, block = open_design(database)
dbu = block.getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


die = block.getDieArea()
core = block.getCoreArea()
grid = db.getTech().getManufacturingGrid() or 1

# outline
width, height = die.dx(), die.dy()
check(all(value % grid == 0 for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())),
      f"die corners on the {um(grid):.3f} um manufacturing grid")
check(abs(width - ASPECT * height) <= grid,
      f"die {um(width):.3f} x {um(height):.3f} um, width {um(width - ASPECT * height):+.3f} um from {ASPECT:g}:1")
check((die.xMin(), die.yMin()) == (0, 0) and (width, height) == tuple(round(value * dbu) for value in DIE_UM),
      f"die equals the frozen outline {DIE_UM[0]:g} x {DIE_UM[1]:g} um")

# Starting utilization: the synthesized cells and the macros over the core, with the taps
# and spare cells that the floorplan adds.
_, synth_block = open_design(synthesized)
synth_die = synth_block.getDieArea()
if (synth_die.xMin(), synth_die.yMin(), synth_die.xMax(), synth_die.yMax()) != \
        (die.xMin(), die.yMin(), die.xMax(), die.yMax()):
    fail(f"{synthesized} has a die of {um(synth_die.dx()):.3f} x {um(synth_die.dy()):.3f} um, so it is not "
         f"the netlist that {database} was floorplanned from")
synth_cells = sum(area(inst.getMaster()) for inst in synth_block.getInsts() if not inst.getMaster().isBlock())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(area(inst.getMaster()) for inst in macros)
tap_area = sum(area(inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE_WELLTAP")
spare_area = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX))
core_area = core.dx() * core.dy() / dbu / dbu
start = 100.0 * (synth_cells + macro_area + tap_area + spare_area) / core_area
print(f"      synthesized cells {synth_cells:.1f} um2, macros {macro_area:.1f} um2, taps {tap_area:.1f} um2, "
      f"spares {spare_area:.1f} um2, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um")
check(START_UTILIZATION_PCT[0] <= start <= START_UTILIZATION_PCT[1],
      f"starting utilization {start:.2f}% ({100.0 * (synth_cells + macro_area) / core_area:.2f}% without taps "
      f"and spares), "
      f"from {START_UTILIZATION_PCT[0]:g} to {START_UTILIZATION_PCT[1]:g}%")
final_cells = sum(area(inst.getMaster()) for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
print(f"      final utilization {100.0 * (final_cells + macro_area) / core_area:.2f}% "
      f"(cells, taps and macros over the core)")

# pin sides
wrong = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    side = next((edge for edge, prefixes in PIN_SIDES.items() if name.startswith(prefixes)), None)
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    touches = {
        "west": any(box.xMin() == die.xMin() for box in boxes),
        "east": any(box.xMax() == die.xMax() for box in boxes),
        "north": any(box.yMax() == die.yMax() for box in boxes),
    }
    if side is None or not boxes or not touches[side] or sum(touches.values()) != 1:
        found = [edge for edge, touched in touches.items() if touched]
        wrong.append(f"{name} (planned {side}, found {' '.join(found) or 'no pin on an edge'})")
check(not wrong, f"signal pins on their edges, {len(wrong)} misplaced")
for line in wrong[:20]:
    print(f"      {line}")

# Macro pairs face their pins into a shared channel, so the west macro of each pair is
# mirrored.
pairs = collections.defaultdict(list)
for inst in macros:
    pairs[inst.getMaster().getName()].append(inst)
check(len(macros) == 4 and all(len(pair) == 2 for pair in pairs.values()),
      f"{len(macros)} macros in pairs of one master: "
      + ", ".join(f"{master} x{len(pair)}" for master, pair in sorted(pairs.items())))
for master, pair in sorted(pairs.items()):
    pair.sort(key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in pair]
    check(orients[0] == "MY" and all(orient != "MY" for orient in orients[1:]),
          f"{master}: west {pair[0].getName()} {orients[0]}, east "
          + " ".join(f"{inst.getName()} {inst.getOrient()}" for inst in pair[1:]))

# keep-outs: no cell but fill inside a macro or its halo
halo = int(round(HALO_UM * dbu))
intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for macro in macros:
        box = macro.getBBox()
        if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                and cell.yMin() < box.yMax() + halo and cell.yMax() > box.yMin() - halo):
            intruders.append(f"{inst.getName()} ({master.getName()}) near {macro.getName()}")
check(not intruders, f"{len(intruders)} cells inside a macro or its {HALO_UM:g} um halo")
for line in intruders[:20]:
    print(f"      {line}")

print(f"{len(failures)} floorplan targets missed" if failures else "floorplan targets met")
sys.exit(1 if failures else 0)
