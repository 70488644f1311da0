"""Reports how far each sliced register lies from its slot, and any register of the sliced
units without one.

Usage: openroad -python slices.py DATABASE SLOT_TABLE RTL_REGISTER_LIST SLICE_RULES
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from layout import fail, open_design  # noqa: E402
from slice_table import read_rules, register_name, required, rtl_registers  # noqa: E402

MAX_ROWS = 2
MAX_X_UM = 2.0
COLUMNS = ["instance", "group", "bit_row", "core_row", "x_um", "y_um"]

if len(sys.argv) != 5:
    fail("usage: slices.py DATABASE SLOT_TABLE RTL_REGISTER_LIST SLICE_RULES")
database, slot_table, register_list, rules_path = sys.argv[1:]
for path in (slot_table, register_list, rules_path):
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
slotted = {register_name(name) for name, _, _, _ in slots}

# every register bit of the sliced units, as the elaborated RTL declares it
try:
    units, rules = read_rules(rules_path)
    registers = required(rtl_registers(register_list), units, rules)
except SystemExit as error:
    fail(str(error))
if not registers:
    fail(f"{register_list} holds no register of the units {' '.join(units)}")

db, block = open_design(database)
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    fail(f"{database} has no rows")
row_height = rows[0].getSite().getHeight() / dbu

# The database escapes the brackets of flattened names and the slot table does not.
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
flops = {register_name(name) for name, inst in instances.items() if inst.getMaster().isSequential()}

# A register bit needs a slot unless a rule exempts it, or lets synthesis remove it and
# the layout has no flop for it.
exempt = collections.Counter()
removed = collections.Counter()
unslotted = []
per_unit = collections.defaultdict(collections.Counter)
for rtl_name, name, kind, text in registers:
    unit = next(unit for unit in units if rtl_name.startswith(unit + "."))
    per_unit[unit]["RTL"] += 1
    if kind == "exempt":
        exempt[text] += 1
        per_unit[unit]["exempt"] += 1
    elif kind == "removed" and name not in flops:
        removed[text] += 1
        per_unit[unit]["removed"] += 1
    elif name in slotted:
        per_unit[unit]["slotted"] += 1
    else:
        unslotted.append((unit, rtl_name, name in flops))
        per_unit[unit]["no slot"] += 1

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
print(f"RTL register bits    {len(registers)} in {' '.join(units)}")
print(f"exempt by rule       {sum(exempt.values())}")
print(f"removed in synthesis {sum(removed.values())}")
print(f"without a slot       {len(unslotted)}")
print(f"largest x offset     {largest_x[0]:.3f} um (limit {MAX_X_UM} um) {largest_x[1]}")
print(f"largest row offset   {largest_rows[0]:.2f} rows of {row_height:.3f} um (limit {MAX_ROWS}) {largest_rows[1]}")
print(f"outside their slot   {len(outside)}")
print(f"missing or unplaced  {len(missing)}")
for name, group, dx, drows in outside[:20]:
    print(f"FAIL  {name} ({group}) is {dx:+.3f} um and {drows:+.2f} rows from its slot")
for name in missing[:20]:
    print(f"FAIL  {name} is not placed in {database}")
registers_without = collections.defaultdict(list)
for unit, rtl_name, has_flop in unslotted:
    registers_without[re.sub(r"\[\d+\]$", "", rtl_name)].append(has_flop)
for register, found in sorted(registers_without.items())[:40]:
    print(f"FAIL  {register}: {len(found)} bits without a slot "
          f"({sum(found)} of them flops in the layout)")
print("unit                             RTL  slotted  removed  exempt  no slot")
for unit in units:
    counts = per_unit[unit]
    print(f"{unit:<30} {counts['RTL']:>5} {counts['slotted']:>8} {counts['removed']:>8} "
          f"{counts['exempt']:>7} {counts['no slot']:>8}")
for text, count in exempt.items():
    print(f"exempt   {count:>5}  {text}")
for text, count in removed.items():
    print(f"removed  {count:>5}  {text}")
sys.exit(1 if outside or missing or unslotted else 0)
