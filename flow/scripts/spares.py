"""Places the spare cell groups, fixed, with their inputs tied and their outputs open."""
import collections
import re

import odb

from plan import Plan, open_block, save, setting

db, block = open_block(setting("IN_ODB"))
plan = Plan(db, block)
prefix = setting("SPARE_PREFIX")
columns, grid_rows = (int(value) for value in setting("SPARE_GRID").split())
clearance = plan.um(setting("SPARE_EDGE_CLEARANCE", float))
tied_high = set(setting("SPARE_TIED_HIGH").split())


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no master {name}")
    return found


def kind(name):
    """Short name of a cell in a group: XOR2x2_ASAP7_75t_R is xor2, SDFHx1 is sdfh."""
    return re.sub(r"x\d+(p\d+)?$", "", name.split("_ASAP7")[0]).lower()


logic = [master(name) for name in setting("SPARE_CELLS").split()]
tie_low_master, tie_low_pin = setting("TIE_LO").split()
tie_high_master, tie_high_pin = setting("TIE_HI").split()
tie_low, tie_high = master(tie_low_master), master(tie_high_master)

# Row order of a group: the ties in the middle, so that no tie wire crosses the whole group.
middle = len(logic) // 2
cells = logic[:middle] + [tie_low, tie_high] + logic[middle:]
width = sum(cell.getWidth() for cell in cells)

# keep-outs: macros with their halos, the halo and channel blockages, and every fixed cell
# (the taps), indexed by row
keepouts = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
fixed = collections.defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        keepouts.append((box.xMin() - plan.halo, box.yMin() - plan.halo,
                         box.xMax() + plan.halo, box.yMax() + plan.halo))
    elif inst.isFixed():
        fixed[box.yMin()].append((box.xMin(), box.xMax()))

# Rows that may take a group: none of the slice rows' lanes, which the slot stage fills with
# columns of sliced registers.
slice_y = {plan.row_y(row) for row in plan.slice_lane_rows(setting("SLICE_BITS", int))}
core = plan.core
rows = [row for row in block.getRows()
        if row.getBBox().yMin() not in slice_y
        and core.yMin() + clearance <= row.getBBox().yMin()
        and row.getBBox().yMax() <= core.yMax() - clearance]


def free(row, x):
    box = row.getBBox()
    if x < max(box.xMin(), core.xMin() + clearance) or x + width > min(box.xMax(), core.xMax() - clearance):
        return False
    if any(x < high and x + width > low for low, high in fixed[box.yMin()]):
        return False
    return not any(x < x_high and x + width > x_low and box.yMin() < y_high and box.yMax() > y_low
                   for x_low, y_low, x_high, y_high in keepouts)


def first_free(row, start, steps):
    for step in range(steps):
        for x in (start - step * plan.site_width, start + step * plan.site_width):
            if free(row, x):
                return step, x
    return None


def nearest_spot(target_x, target_y, reach):
    """The free run of sites nearest the target, at most REACH away in x and in y."""
    best = None
    for row in rows:
        box = row.getBBox()
        dy = abs((box.yMin() + box.yMax()) // 2 - target_y)
        if dy > reach:
            continue
        start = box.xMin() + ((target_x - width // 2 - box.xMin()) // plan.site_width) * plan.site_width
        found = first_free(row, start, reach // plan.site_width)
        if found:
            step, x = found
            distance = dy + step * plan.site_width
            if best is None or distance < best[0]:
                best = (distance, row, x)
    return best


# Grid points, one group each. Points on the SRAM row (macros, halos and channels) are
# dropped, because the row has no room for cells.
sram_west = plan.macro_row_west() - plan.halo
sram_south = plan.macro_y - plan.halo
pitch_x = core.dx() // columns
pitch_y = core.dy() // grid_rows
targets = []
for j in range(grid_rows):
    for i in range(columns):
        x = core.xMin() + i * pitch_x + pitch_x // 2
        y = core.yMin() + j * pitch_y + pitch_y // 2
        if x >= sram_west and y >= sram_south:
            continue
        targets.append((x, y))

used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())

report = open(setting("SPARES_OUT"), "w")
report.write("group\tinstance\tmaster\tx_um\ty_um\n")
reach = min(pitch_x, pitch_y) // 2
for group, (target_x, target_y) in enumerate(targets):
    spot = nearest_spot(target_x, target_y, reach)
    if spot is None:
        raise SystemExit(f"group {group}: no free run of {plan.to_um(width):.2f} um within "
                         f"{plan.to_um(reach):.1f} um of {plan.to_um(target_x):.1f} {plan.to_um(target_y):.1f}")
    _, row, x = spot
    y = row.getBBox().yMin()
    name = f"{prefix}{group:02d}"

    # tie nets
    low = odb.dbNet_create(block, f"{name}_low")
    high = odb.dbNet_create(block, f"{name}_high")

    # cells in a row, the tie cells among them
    count = collections.Counter()
    for cell in cells:
        label = kind(cell.getName())
        inst = odb.dbInst_create(block, cell, f"{name}_{label}_{count[label]}")
        count[label] += 1
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        x += cell.getWidth()
        report.write(f"{group}\t{inst.getName()}\t{cell.getName()}\t"
                     f"{plan.to_um(inst.getBBox().xMin()):.3f}\t{plan.to_um(y):.3f}\n")
        fixed[y].append((inst.getBBox().xMin(), inst.getBBox().xMax()))

        if cell == tie_low:
            inst.findITerm(tie_low_pin).connect(low)
        elif cell == tie_high:
            inst.findITerm(tie_high_pin).connect(high)
        else:
            # Inputs go to the TIELO, but those of the cells in SPARE_TIED_HIGH (the NOR2, whose
            # p-channel stack is then off) go to the TIEHI. A spare flop's clock is low, so it is
            # no clock sink. Outputs stay open.
            level = high if cell.getName() in tied_high else low
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.connect(level)
report.close()

# supplies, before dont_touch, which global connection skips
block.globalConnect(False, False)
spares = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
loose = [inst.getName() for inst in spares
         if any(iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None for iterm in inst.getITerms())]
if loose:
    raise SystemExit(f"{len(loose)} spare cells with a supply pin off its net, {loose[0]} first")

# The resizer and the tie fanout repair leave dont_touch cells and nets alone.
for inst in spares:
    inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith(prefix):
        net.setDoNotTouch(True)

# starting utilization with the spares, held to the floorplan's limit
spare_count = len(targets) * len(cells)
spare_area = len(targets) * width * plan.row_height
core_area = core.dx() * core.dy()
before = 100.0 * used_area / core_area
after = 100.0 * (used_area + spare_area) / core_area
print(f"{len(targets)} spare groups of {len(cells)} cells ({len(logic)} and 2 ties), {spare_count} cells, "
      f"{spare_area / plan.dbu ** 2:.1f} um2, groups {plan.to_um(pitch_x):.2f} x {plan.to_um(pitch_y):.2f} um apart")
print(f"starting utilization {before:.2f}% before the spares, {after:.2f}% with them")
limit = setting("START_UTILIZATION_MAX", float)
if after > limit:
    raise SystemExit(f"starting utilization {after:.2f}% with the spares is above {limit:g}%")
save(db, setting("OUT_ODB"))
