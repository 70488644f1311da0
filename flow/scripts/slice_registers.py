"""Lists the sliced register bits that the RTL declares, by group of the slice table.

Usage: python3 slice_registers.py SLICE_TABLE REGISTER_LIST OUT_TABLE
"""
import collections
import sys

from slice_table import classify, read_table, register_name

if len(sys.argv) != 4:
    sys.exit("usage: slice_registers.py SLICE_TABLE REGISTER_LIST OUT_TABLE")
table, register_list, out_table = sys.argv[1:]
entries = read_table(table)

# select -list prints module/cell
registers = []
with open(register_list) as file:
    for line in file:
        line = line.strip()
        if "/" in line:
            registers.append(register_name(line.split("/", 1)[1]))
if not registers:
    sys.exit(f"{register_list} lists no register")

sliced = []
for name in sorted(registers):
    found = classify(name, entries)
    if found:
        group, _, row = found
        sliced.append((name, group, row))

counts = collections.Counter(group for _, group, _ in sliced)
empty = [group for group, _, _ in entries if counts[group] == 0]
if empty:
    sys.exit(f"slice groups that match no RTL register: {' '.join(empty)}")

with open(out_table, "w") as out:
    out.write("register\tgroup\tbit_row\n")
    for name, group, row in sliced:
        out.write(f"{name}\t{group}\t{row}\n")
for group, _, _ in entries:
    print(f"{group}\t{counts[group]} register bits")
print(f"{len(sliced)} sliced register bits of {len(registers)} in the RTL")
