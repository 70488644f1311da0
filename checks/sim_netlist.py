"""Writes a database's netlist for four-state simulation on the kit's RVT cell models.

Usage: openroad -python sim_netlist.py DATABASE NETLIST
"""
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import fail  # noqa: E402

if len(sys.argv) != 3:
    fail("usage: sim_netlist.py DATABASE NETLIST")
database, netlist = sys.argv[1:]
if not os.path.isfile(database):
    fail(f"{database} not found")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no design")

# macro pins, for the stand-in models
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.setdefault(master.getName(), []).append(master)
for name, masters in sorted(macros.items()):
    widths = {}
    for mterm in masters[0].getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            bus = re.sub(r"\[\d+\]$", "", mterm.getName())
            widths[bus] = widths.get(bus, 0) + 1
    pins = ", ".join(f"{bus}[{width}]" if width > 1 else bus for bus, width in sorted(widths.items()))
    print(f"{name}: {len(masters)} instances, pins {pins}")

# Taps, fillers and decaps have no model. The macros stay in for their stand-ins, and every
# threshold flavour maps to the kit's RVT model, which alone ships with a Verilog view.
raw = netlist + ".raw"
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {raw}")
cells = set()
with open(raw) as source, open(netlist, "w") as target:
    for line in source:
        line = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line)
        match = re.match(r"\s*(\w+) +\\?\S+ +\(\.", line)
        if match:
            cells.add(match.group(1))
        target.write(line)
os.remove(raw)
print(f"{len(cells)} cell types, netlist written to {netlist}")
