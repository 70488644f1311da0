"""Places the sliced registers in rows of one bit each and fixes them."""
import collections

from plan import Plan, open_block, save, setting
from slice_table import classify, read_table, register_name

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
    key = name[:match.start("bit")] + "*" + name[match.end("bit"):]
    if row >= bits:
        raise SystemExit(f"{name}: row {row} is beyond the {bits} slice rows")
    vectors[key][row] = inst
    vector_group[key] = group

# Every register bit that the RTL declares in a group must be a flop of that group here.
# A flop named after another net than its register (a multiplier's Booth digit, say)
# would be left off the slice stack without this.
declared = collections.defaultdict(set)
with open(setting("SLICE_REGISTERS")) as file:
    if file.readline().split() != ["register", "group", "bit_row"]:
        raise SystemExit(f"{file.name}: not a table of sliced RTL registers")
    for line in file:
        register, group, _ = line.rstrip("\n").split("\t")
        declared[group].add(register)
flops = collections.defaultdict(set)
for key, vector in vectors.items():
    for inst in vector.values():
        flops[vector_group[key]].add(register_name(inst.getName()))
short = False
for group, _, _ in entries:
    missing = sorted(declared[group] - flops[group])
    stray = sorted(flops[group] - declared[group])
    if missing or stray:
        short = True
        print(f"{group}: {len(declared[group] & flops[group])} of its {len(declared[group])} "
              f"RTL register bits are flops of the group, and {len(stray)} of its flops are "
              f"not among them")
        for name in missing[:8]:
            print(f"  no flop for {name}")
        for name in stray[:8]:
            print(f"  not an RTL register of {group}: {name}")
if short:
    raise SystemExit("the netlist does not hold every sliced register under its RTL name")

# Every column is as wide as the widest scan flop that will replace its flops.
scan_width = max(master.getWidth() for lib in db.getLibs() for master in lib.getMasters()
                 if master.getName().startswith("SDFHx1_"))
gap = plan.site_width * 2
column = scan_width + gap


def centre(vector):
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in vector.values()]
    return sum(xs) / len(xs)


# Fixed cells (taps) in each slice row, as x extents.
row_y = {row: plan.row_y(rows[row]) for row in range(bits)}
y_row = {y: row for row, y in row_y.items()}
fixed = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() in y_row:
            fixed[y_row[box.yMin()]].append((box.xMin(), box.xMax()))


def clear_of_fixed(x, slice_rows):
    """The first x at or after X where a column misses every fixed cell in its rows."""
    moved = True
    while moved:
        moved = False
        for row in slice_rows:
            for low, high in fixed[row]:
                if x < high and x + column > low:
                    x = high
                    moved = True
    return x


# Each register vector becomes a column, its bit b in slice row first_row + b. Columns
# keep the west-to-east order of the vectors' centres after global placement, so the X
# and Y lanes of a stage end up side by side. A column goes to its centre, or just east
# of the last column in any of its rows.
order = sorted(vectors, key=lambda key: (centre(vectors[key]), key))
row_end = collections.defaultdict(lambda: plan.core.xMin())
slots = {}
for key in order:
    slice_rows = sorted(vectors[key])
    wanted = int(centre(vectors[key]) - column / 2)
    x = max([wanted] + [row_end[row] for row in slice_rows])
    x = plan.snap_x(x + plan.site_width - 1)
    x = clear_of_fixed(x, slice_rows)
    for row in slice_rows:
        row_end[row] = x + column
    slots[key] = x

overflow = max(row_end.values()) - plan.core.xMax()
if overflow > 0:
    raise SystemExit(f"slice columns run {plan.to_um(overflow):.1f} um past the east core edge")

# Place and fix. A flop takes its row's orientation.
orient = {}
for row in block.getRows():
    orient[row.getBBox().yMin()] = row.getOrient()
report = open(setting("SLOTS_OUT"), "w")
report.write("instance\tgroup\tbit_row\tcore_row\tx_um\ty_um\n")
placed = 0
for key in order:
    for row, inst in sorted(vectors[key].items()):
        name = inst.getName().replace("\\", "")
        x, y = slots[key], row_y[row]
        if y not in orient:
            raise SystemExit(f"no row at y {plan.to_um(y):.3f} for {inst.getName()}")
        inst.setOrient(orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        placed += 1
        report.write(f"{name}\t{vector_group[key]}\t{row}\t{rows[row]}\t"
                     f"{plan.to_um(x):.3f}\t{plan.to_um(y):.3f}\n")
report.close()

for group in sorted(set(vector_group.values())):
    count = sum(len(vectors[key]) for key in vectors if vector_group[key] == group)
    columns = sum(1 for key in vectors if vector_group[key] == group)
    print(f"{group}\t{columns} columns\t{count} of {len(declared[group])} RTL registers")
print(f"placed {placed} sliced registers in {len(vectors)} columns, east end "
      f"{plan.to_um(max(row_end.values())):.1f} um of {plan.to_um(plan.core.xMax()):.1f}")
save(db, setting("OUT_ODB"))
