"""Power of a sign-off run by kind and by unit.

Run with OpenROAD's Python: openroad -python -exit tools/power_breakdown.py SIGNOFF_DIR CLOCK_PINS
where SIGNOFF_DIR is build/signoff/NAME of a run with power and layout, and CLOCK_PINS the table
that tools/power_clock_pins.tcl wrote in that run's power folder.
"""
import collections
import csv
import json
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: power_breakdown.py SIGNOFF_DIR CLOCK_PINS")
folder, clock_pins = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# sign-off figures
report = json.load(open(f"{folder}/report.json"))
figures = report.get("figures", {})
kinds = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
for kind in kinds:
    if kind not in figures:
        fail(f"{folder}/report.json has no figure {kind}")

# instance power
power = {}
leakage = {}
cells = {}
with open(f"{folder}/power/instances.tsv") as file:
    rows = csv.DictReader(file, delimiter="\t")
    if rows.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("power/instances.tsv has unexpected columns")
    for row in rows:
        power[row["instance"]] = float(row["total_w"]) * 1e3
        leakage[row["instance"]] = float(row["leakage_w"]) * 1e3
        cells[row["instance"]] = row["cell"]
if not power:
    fail("power/instances.tsv lists no instance")

clock_pin = {}
with open(clock_pins) as file:
    rows = csv.DictReader(file, delimiter="\t")
    if rows.fieldnames != ["instance", "cell", "clock_pin_w"]:
        fail(f"{clock_pins} has unexpected columns")
    for row in rows:
        if row["instance"] not in power:
            fail(f"{clock_pins} names {row['instance']}, which instances.tsv lacks")
        clock_pin[row["instance"]] = float(row["clock_pin_w"]) * 1e3
if not clock_pin:
    fail(f"{clock_pins} lists no register")

# layout
tech = Tech()
design = Design(tech)
design.readDb(f"{folder}/layout/final.odb")
block = design.getBlock()
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
missing = [name for name in power if name not in instances]
if missing:
    fail(f"{len(missing)} instances of instances.tsv are not in the layout, e.g. {missing[0]}")


def unit_of(name):
    match = re.match(r"(u_datapath\.u_[a-z_]+|u_[a-z_]+)\.", name)
    return match.group(1) if match else None


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


# clock nets: from the clock ports through buffers, inverters and clock gates
clock_nets = set()
queue = collections.deque()
for port in ("clk", "pclk"):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    queue.append(bterm.getNet())
while queue:
    net = queue.popleft()
    if net is None or net.getName() in clock_nets:
        continue
    clock_nets.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if is_buffer(master) or master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
            for out in inst.getITerms():
                if out.isOutputSignal():
                    queue.append(out.getNet())


def drives_clock(inst):
    return any(it.isOutputSignal() and it.getNet() is not None and it.getNet().getName() in clock_nets
               for it in inst.getITerms())


# kind of each instance
kind = {}
for name, master in cells.items():
    inst = instances[name]
    if master.startswith("fakeram"):
        kind[name] = "SRAM macros"
    elif master.startswith("ICG"):
        kind[name] = "clock gates"
    elif name in clock_pin:
        kind[name] = "registers"
    elif drives_clock(inst) or name.startswith("clkload"):
        kind[name] = "clock tree"
    else:
        kind[name] = "logic"

# unit of each instance: its own name, else the first named unit in its fan-out
unit = {name: unit_of(name) for name in cells}


def fanout_unit(inst):
    seen = {inst.getName()}
    queue = collections.deque([inst])
    while queue:
        current = queue.popleft()
        for out in current.getITerms():
            if not out.isOutputSignal() or out.getNet() is None:
                continue
            for sink in out.getNet().getITerms():
                if not sink.isInputSignal():
                    continue
                other = sink.getInst()
                other_name = other.getName().replace("\\", "")
                if other_name in seen:
                    continue
                seen.add(other_name)
                if unit.get(other_name):
                    return unit[other_name]
                queue.append(other)
            if any(bt.getIoType() == "OUTPUT" for bt in out.getNet().getBTerms()):
                return "(ports)"
    return "(top)"


for name in cells:
    if unit[name] is None and kind[name] == "logic":
        unit[name] = fanout_unit(instances[name])
    elif unit[name] is None:
        unit[name] = "(clock)"

# tables
by_kind = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
for name, watts in power.items():
    if kind[name] == "registers":
        by_kind["register clock pins"] += clock_pin[name]
        by_kind["registers"] += watts - clock_pin[name]
        by_unit[unit[name]]["register clock pins"] += clock_pin[name]
        by_unit[unit[name]]["registers"] += watts - clock_pin[name]
    elif kind[name] == "SRAM macros":
        # what gating can save, apart from the leakage that it cannot
        by_kind["SRAM models, leakage"] += leakage[name]
        by_kind["SRAM models, pins"] += watts - leakage[name]
        by_unit[unit[name]][kind[name]] += watts
    else:
        by_kind[kind[name]] += watts
        by_unit[unit[name]][kind[name]] += watts

macro_locked = figures["power_mw"] - sum(power.values())
print("| Figure | mW |")
print("|---|---|")
for name in kinds:
    print(f"| {name} | {figures[name]:.2f} |")
print()
print("| Kind | mW |")
print("|---|---|")
for name in ["SRAM models, pins", "SRAM models, leakage", "registers", "register clock pins", "clock gates",
             "clock tree", "logic"]:
    print(f"| {name} | {by_kind[name]:.2f} |")
print(f"| SRAM macros, locked figure | {macro_locked:.2f} |")
print()
columns = ["SRAM macros", "registers", "register clock pins", "clock gates", "clock tree", "logic"]
print("| Unit | " + " | ".join(columns) + " | Total |")
print("|---|" + "---|" * (len(columns) + 1))
for name, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
    print(f"| {name} | " + " | ".join(f"{counts[c]:.3f}" for c in columns) + f" | {sum(counts.values()):.3f} |")

# leakage and cell count by threshold flavour, the SRAM models apart and fill left out
flavour_cells = collections.Counter()
flavour_leakage = collections.Counter()
for name, cell in cells.items():
    if cell.startswith("FILLER"):
        continue
    if kind[name] == "SRAM macros":
        flavour = "SRAM models"
    else:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            fail(f"{name} ({cell}) has no threshold flavour")
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
    flavour_cells[flavour] += 1
    flavour_leakage[flavour] += leakage[name]
print()
print("| Flavour | Cells | Leakage mW |")
print("|---|---|---|")
for flavour in ["RVT", "LVT", "SLVT", "SRAM models"]:
    print(f"| {flavour} | {flavour_cells[flavour]} | {flavour_leakage[flavour]:.3f} |")
