"""Lists the register bits of the sliced units that the RTL declares, with their group and row.

Usage: python3 slice_registers.py SLICE_TABLE SLICE_RULES REGISTER_LIST SLICE_BITS OUT_TABLE
"""
import collections
import sys

from slice_table import classify, read_rules, read_table, required, rtl_registers

if len(sys.argv) != 6:
    sys.exit("usage: slice_registers.py SLICE_TABLE SLICE_RULES REGISTER_LIST SLICE_BITS OUT_TABLE")
table, rules_path, register_list, bits, out_table = sys.argv[1:]
bits = int(bits)
entries = read_table(table)
units, rules = read_rules(rules_path)
registers = required(rtl_registers(register_list), units, rules)

# Every bit that is not exempt needs a group, removed ones too, since synthesis may keep them.
sliced = []
homeless = []
outside = []
exempt = collections.Counter()
for rtl_name, name, kind, text in registers:
    if kind == "exempt":
        exempt[text] += 1
        continue
    found = classify(name, entries)
    if not found:
        homeless.append(rtl_name)
        continue
    group, _, row = found
    # A removed bit may lie outside the rows: the slot stage fails if it has a flop.
    if not 0 <= row < bits and kind != "removed":
        outside.append(f"{name} (row {row})")
    sliced.append((name, group, row, kind))
for name in homeless[:20]:
    print(f"no group and no rule: {name}")
for name in outside[:20]:
    print(f"outside the {bits} slice rows: {name}")
if homeless or outside:
    sys.exit(f"{len(homeless)} register bits of the sliced units have no group and no rule, "
             f"{len(outside)} lie outside the slice rows")

counts = collections.Counter(group for _, group, _, _ in sliced)
empty = [group for group, _, _ in entries if counts[group] == 0]
if empty:
    sys.exit(f"slice groups that match no RTL register: {' '.join(empty)}")

with open(out_table, "w") as out:
    out.write("register\tgroup\tbit_row\trule\n")
    for name, group, row, kind in sliced:
        out.write(f"{name}\t{group}\t{row}\t{kind}\n")
for group, _, _ in entries:
    print(f"{group}\t{counts[group]} register bits")
for text, count in exempt.items():
    print(f"exempt\t{count} register bits: {text}")
print(f"{len(sliced)} register bits with a group, {sum(exempt.values())} exempt, of "
      f"{len(registers)} in the sliced units")
