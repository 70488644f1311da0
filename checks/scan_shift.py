"""Traces the scan chains of a database and writes the netlist for the shift simulation.

Usage: openroad -python scan_shift.py DATABASE CHAIN_REPORT OUT_DIR
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import fail  # noqa: E402

CHAINS = 8
PCLK_CHAIN = 7
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

if len(sys.argv) != 4:
    fail("usage: scan_shift.py DATABASE CHAIN_REPORT OUT_DIR")
database, chain_report, out_dir = sys.argv[1:]
for path in (database, chain_report):
    if not os.path.isfile(path):
        fail(f"{path} not found")
os.makedirs(out_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no design")

# chains as the flow listed them
listed = {}
with open(chain_report) as report:
    header = report.readline().rstrip("\n")
    if header != "chain\tposition\tinstance":
        fail(f"{chain_report}: unexpected header {header!r}")
    for number, line in enumerate(report, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{chain_report} line {number} not understood: {line.rstrip()!r}")
        chain, position = int(fields[0]), int(fields[1])
        members = listed.setdefault(chain, [])
        if position != len(members):
            fail(f"{chain_report} line {number}: chain {chain} position {position} out of order")
        members.append(fields[2])
if sorted(listed) != list(range(CHAINS)):
    fail(f"{chain_report} lists chains {sorted(listed)}, expected 0 to {CHAINS - 1}")


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def next_stage(net, scan_out):
    """Every scan input or scan_out port that NET reaches through buffers and inverters,
    with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getBTerms():
            if term.getName() == scan_out:
                found.append((term, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getName() == "SI":
                found.append((inst, inverted))
            elif BUFFER.match(master.getName()) or INVERTER.match(master.getName()):
                outputs = signal_pins(inst, output=True)
                if len(outputs) != 1 or len(signal_pins(inst, output=False)) != 1:
                    fail(f"{inst.getName()} ({master.getName()}) is not a one-input buffer or inverter")
                pending.append((outputs[0].getNet(), inverted ^ bool(INVERTER.match(master.getName()))))
    return found


clock_cache = {}


def clock_port(net, depth=0):
    """The clock input behind a clock net, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    if net.getId() in clock_cache:
        return clock_cache[net.getId()]
    port = None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            port = term.getName()
    if port is None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                source = inst.findITerm("CLK") or inst.findITerm("A")
                port = clock_port(source.getNet() if source else None, depth + 1)
                break
    clock_cache[net.getId()] = port
    return port


# trace each chain from scan_in through the SI pins to scan_out
instance_count = len(block.getInsts())
plusargs = []
failures = 0
on_chains = {}
print("chain  clock  length  inversions  listed")
for chain in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out_name = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out_name) is None:
        fail(f"chain {chain}: no port scan_in[{chain}] or {scan_out_name}")
    members = []
    inversions = 0
    net = scan_in.getNet()
    while True:
        found = next_stage(net, scan_out_name)
        if len(found) != 1:
            where = members[-1].getName() if members else f"scan_in[{chain}]"
            fail(f"chain {chain}: {len(found)} next stages after {where}")
        stage, inverted = found[0]
        inversions += inverted
        if isinstance(stage, odb.dbBTerm):
            break
        members.append(stage)
        if len(members) > instance_count:
            fail(f"chain {chain} loops")
        output = stage.findITerm("QN") or stage.findITerm("Q")
        if output is None:
            fail(f"{stage.getName()} has neither QN nor Q")
        # The kit's scan flops have only QN, so each one inverts.
        inversions += output.getMTerm().getName() == "QN"
        net = output.getNet()

    on_chains.update((inst.getName(), chain) for inst in members)
    clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in members}
    expected = "pclk" if chain == PCLK_CHAIN else "clk"
    names = [inst.getName() for inst in members]
    same = names == listed[chain]
    print(f"{chain:5d}  {','.join(sorted(map(str, clocks))):5s}  {len(members):6d}  {inversions:10d}  "
          f"{'same' if same else 'differs'}")
    if clocks != {expected}:
        print(f"FAIL  chain {chain} is clocked by {sorted(map(str, clocks))}, expected {expected}")
        failures += 1
    if not same:
        position = next((index for index, (traced, named) in enumerate(zip(names, listed[chain]))
                         if traced != named), min(len(names), len(listed[chain])))
        print(f"FAIL  chain {chain} has {len(names)} flops and {chain_report} lists {len(listed[chain])}, "
              f"first different at position {position}")
        failures += 1
    plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={inversions % 2}"]

# Spares that a fix wires up (USED_SPARES, a name in the first column of each line) stay off
# the chains.
if os.environ.get("USED_SPARES"):
    with open(os.environ["USED_SPARES"]) as file:
        used = [line.split()[0] for line in file if line.strip()]
    for name in used:
        if block.findInst(name) is None:
            print(f"FAIL  used spare {name} is not in the database")
            failures += 1
        elif name in on_chains:
            print(f"FAIL  used spare {name} is on chain {on_chains[name]}")
            failures += 1
    print(f"{len(used)} used spares, none of them may be on a chain")

if failures:
    sys.exit(1)

# Netlist for the simulation. Taps have no model and the macros play no part in shift, so
# both are left out. Every threshold flavour maps to the kit's RVT model, which alone
# ships with a Verilog view.
raw = os.path.join(out_dir, "netlist_raw.v")
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP* fakeram*}} {raw}")
with open(raw) as source, open(os.path.join(out_dir, "netlist.v"), "w") as target:
    for line in source:
        target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
os.remove(raw)
with open(os.path.join(out_dir, "plusargs"), "w") as file:
    file.write(" ".join(plusargs) + "\n")
print("chains traced, netlist written to " + os.path.join(out_dir, "netlist.v"))
