"""Places the sliced registers in rows of one bit each and fixes them."""
import collections

from plan import Plan, open_block, save, setting
from slice_table import classify, read_table, register_name, vector_key

db, block = open_block(setting("IN_ODB"))
plan = Plan(db, block)
bits = setting("SLICE_BITS", int)
rows = plan.slice_rows(bits)
entries = read_table(setting("SLICE_TABLE"))

# register vectors: the instance name without its bit index
vectors = collections.defaultdict(dict)
vector_group = {}
for inst in block.getInsts():
    if not inst.getMaster().isSequential():
        continue
    name = register_name(inst.getName())
    hit = classify(name, entries)
    if not hit:
        continue
    group, match, row = hit
    key = vector_key(name, match)
    if not 0 <= row < bits:
        raise SystemExit(f"{name}: row {row} is outside the {bits} slice rows")
    vectors[key][row] = inst
    vector_group[key] = group

# Every register bit of the sliced units must be a flop of its group here, except a bit
# that a rule lets synthesis remove. A flop named after another net than its register (a
# multiplier's Booth digit, say) would be left off the slice stack without this.
declared = collections.defaultdict(set)
removable = set()
with open(setting("SLICE_REGISTERS")) as file:
    if file.readline().split() != ["register", "group", "bit_row", "rule"]:
        raise SystemExit(f"{file.name}: not a table of sliced RTL registers")
    for line in file:
        register, group, _, rule = line.rstrip("\n").split("\t")
        declared[group].add(register)
        if rule == "removed":
            removable.add(register)
flops = collections.defaultdict(set)
for key, vector in vectors.items():
    for inst in vector.values():
        flops[vector_group[key]].add(register_name(inst.getName()))
short = False
removed = 0
for group, _, _ in entries:
    missing = sorted(declared[group] - flops[group] - removable)
    removed += len((declared[group] & removable) - flops[group])
    stray = sorted(flops[group] - declared[group])
    if missing or stray:
        short = True
        print(f"{group}: {len(declared[group] & flops[group])} of its {len(declared[group])} "
              f"RTL register bits are flops of the group, {len(missing)} are missing, and "
              f"{len(stray)} of its flops are not among them")
        for name in missing[:8]:
            print(f"  no flop for {name}")
        for name in stray[:8]:
            print(f"  not an RTL register of {group}: {name}")
if short:
    raise SystemExit("the netlist does not hold every sliced register under its RTL name")
print(f"{removed} register bits that synthesis removed, as the slice rules allow")

# Every column is as wide as the widest scan flop that will replace its flops.
scan_width = max(master.getWidth() for lib in db.getLibs() for master in lib.getMasters()
                 if master.getName().startswith("SDFHx1_"))
gap = plan.site_width * 2
column = scan_width + gap


def centre(vector):
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in vector.values()]
    return sum(xs) / len(xs)


# Each bit position has plan.slice_span adjacent core rows, its lanes. Fixed cells (taps)
# in each lane, as x extents.
span = plan.slice_span
lane_y = {(row, lane): plan.row_y(rows[row] + lane) for row in range(bits) for lane in range(span)}
y_lane = {y: key for key, y in lane_y.items()}
fixed = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() in y_lane:
            fixed[y_lane[box.yMin()]].append((box.xMin(), box.xMax()))


# Each register vector becomes a column, its bit b in slice row first_row + b, all its bits
# in the same lane. Columns are taken in the west-to-east order of the vectors' centres
# after global placement, so the X and Y lanes of a stage end up side by side. A column
# goes to the free x nearest its centre, east or west, in whichever lane has it nearer.
# Taps count as taken.
order = sorted(vectors, key=lambda key: (centre(vectors[key]), key))
taken = collections.defaultdict(list)
for lane, extents in fixed.items():
    taken[lane].extend(extents)
west_end = plan.core.xMin()
east_end = plan.core.xMax() - column


def free(x, lanes):
    return all(x + column <= low or x >= high for lane in lanes for low, high in taken[lane])


slots = {}
shifts = []
for key in order:
    slice_rows = sorted(vectors[key])
    wanted = plan.snap_x(int(centre(vectors[key]) - column / 2))
    best = None
    for lane in range(span):
        lanes = [(row, lane) for row in slice_rows]
        candidates = {wanted}
        for item in lanes:
            for low, high in taken[item]:
                candidates.add(plan.snap_x(high + plan.site_width - 1))
                candidates.add(plan.snap_x(low - column))
        for x in sorted(candidates, key=lambda x: (abs(x - wanted), x)):
            if best is not None and abs(x - wanted) >= abs(best[0] - wanted):
                break
            if west_end <= x <= east_end and free(x, lanes):
                best = (x, lane, lanes)
                break
    if best is None:
        raise SystemExit(f"no free x for the slice column {key}")
    x, lane, lanes = best
    for item in lanes:
        taken[item].append((x, x + column))
    slots[key] = (x, lane)
    shifts.append(abs(plan.to_um(x - wanted)))
lane_end = {lane: max(high for _, high in extents) for lane, extents in taken.items() if extents}

overflow = max(lane_end.values()) - plan.core.xMax()
if overflow > 0:
    raise SystemExit(f"slice columns run {plan.to_um(overflow):.1f} um past the east core edge")

# Place and fix. A flop takes its row's orientation.
orient = {}
for row in block.getRows():
    orient[row.getBBox().yMin()] = row.getOrient()
report = open(setting("SLOTS_OUT"), "w")
report.write("instance\tgroup\tbit_row\tcore_row\tx_um\ty_um\n")
placed = 0
fill = collections.Counter()
for key in order:
    x, lane = slots[key]
    for row, inst in sorted(vectors[key].items()):
        name = inst.getName().replace("\\", "")
        y = lane_y[(row, lane)]
        if y not in orient:
            raise SystemExit(f"no row at y {plan.to_um(y):.3f} for {inst.getName()}")
        inst.setOrient(orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        placed += 1
        fill[row] += column
        report.write(f"{name}\t{vector_group[key]}\t{row}\t{rows[row] + lane}\t"
                     f"{plan.to_um(x):.3f}\t{plan.to_um(y):.3f}\n")
report.close()

for group in sorted(set(vector_group.values())):
    count = sum(len(vectors[key]) for key in vectors if vector_group[key] == group)
    columns = sum(1 for key in vectors if vector_group[key] == group)
    print(f"{group}\t{columns} columns\t{count} of {len(declared[group])} RTL registers")
width = plan.core.xMax() - plan.core.xMin()
for row in range(bits):
    print(f"bit row {row:2d}  core rows {rows[row]}-{rows[row] + span - 1}  "
          f"{100 * fill[row] / (span * width):5.1f}% of its lanes")
shifts.sort()
print(f"column shift from its centre: median {shifts[len(shifts) // 2]:.1f} um, "
      f"largest {shifts[-1]:.1f} um")
print(f"placed {placed} sliced registers in {len(vectors)} columns, east end "
      f"{plan.to_um(max(lane_end.values())):.1f} um of {plan.to_um(plan.core.xMax()):.1f}")
save(db, setting("OUT_ODB"))
