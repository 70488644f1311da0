"""Reports how far each sliced register lies from its slot, and any RTL register without one.

Usage: openroad -python slices.py DATABASE SLOT_TABLE REGISTER_TABLE
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import fail, open_design  # noqa: E402

MAX_ROWS = 2
MAX_X_UM = 2.0
COLUMNS = ["instance", "group", "bit_row", "core_row", "x_um", "y_um"]
REGISTER_COLUMNS = ["register", "group", "bit_row"]

if len(sys.argv) != 4:
    fail("usage: slices.py DATABASE SLOT_TABLE REGISTER_TABLE")
database, slot_table, register_table = sys.argv[1:]
for path in (slot_table, register_table):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# slots as the flow assigned them
slots = []
with open(slot_table) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"{slot_table}: header {header} is not {COLUMNS}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            slots.append((fields[0], fields[1], float(fields[4]), float(fields[5])))
        except ValueError:
            fail(f"{slot_table} line {number} not understood: {line.rstrip()!r}")
if not slots:
    fail(f"{slot_table} lists no sliced register")

# sliced register bits that the RTL declares, by group
declared = collections.defaultdict(set)
with open(register_table) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != REGISTER_COLUMNS:
        fail(f"{register_table}: header {header} is not {REGISTER_COLUMNS}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(REGISTER_COLUMNS):
            fail(f"{register_table} line {number} not understood: {line.rstrip()!r}")
        declared[fields[1]].add(fields[0])
if not declared:
    fail(f"{register_table} lists no sliced register")

# A slot's instance is the register bit's name with the flop's type appended.
slotted = collections.defaultdict(set)
for name, group, _, _ in slots:
    slotted[group].add(re.sub(r"\$_\w+_$", "", name))
short = []
for group in sorted(set(declared) | set(slotted)):
    have = declared[group] & slotted[group]
    if len(have) < len(declared[group]):
        short.append((group, len(have), len(declared[group]), sorted(declared[group] - have)))

db, block = open_design(database)
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    fail(f"{database} has no rows")
row_height = rows[0].getSite().getHeight() / dbu

# The database escapes the brackets of flattened names and the slot table does not.
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

outside = []
missing = []
largest_x = (0.0, "")
largest_rows = (0.0, "")
for name, group, slot_x, slot_y in slots:
    inst = instances.get(name)
    if inst is None or not inst.isPlaced():
        missing.append(name)
        continue
    x, y = (value / dbu for value in inst.getLocation())
    dx = x - slot_x
    drows = (y - slot_y) / row_height
    largest_x = max(largest_x, (abs(dx), name))
    largest_rows = max(largest_rows, (abs(drows), name))
    if abs(dx) > MAX_X_UM + 1e-6 or abs(drows) > MAX_ROWS + 1e-6:
        outside.append((name, group, dx, drows))

print(f"sliced registers     {len(slots)}")
print(f"RTL register bits    {sum(len(names) for names in declared.values())}")
print(f"short groups         {len(short)}")
print(f"largest x offset     {largest_x[0]:.3f} um (limit {MAX_X_UM} um) {largest_x[1]}")
print(f"largest row offset   {largest_rows[0]:.2f} rows of {row_height:.3f} um (limit {MAX_ROWS}) {largest_rows[1]}")
print(f"outside their slot   {len(outside)}")
print(f"missing or unplaced  {len(missing)}")
for name, group, dx, drows in outside[:20]:
    print(f"FAIL  {name} ({group}) is {dx:+.3f} um and {drows:+.2f} rows from its slot")
for name in missing[:20]:
    print(f"FAIL  {name} is not placed in {database}")
for group, count, total, names in short:
    print(f"FAIL  {group}: {count} of its {total} RTL register bits have a slot, none for "
          f"{' '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
print("group            RTL  slotted")
for group in sorted(set(declared) | set(slotted)):
    print(f"{group:<14} {len(declared[group]):>5} {len(declared[group] & slotted[group]):>8}")
sys.exit(1 if outside or missing or short else 0)
