"""Replaces every plain flop by its scan twin and stitches the chains by location."""
import re

import odb

from plan import Plan, open_block, save, setting

db, block = open_block(setting("IN_ODB"))
plan = Plan(db, block)
chain_count = setting("SCAN_CHAINS", int)
pclk_chain = setting("SCAN_PCLK_CHAIN", int)
spare_prefix = setting("SPARE_PREFIX")
plain = re.compile(r"^DFFHQN(x\d+)_ASAP7_75t_(\w+)$")


def clock_source(net, depth=0):
    """The clock port behind a flop's clock net, through clock gates and buffers."""
    if net is None or depth > 32:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        inputs = {it.getMTerm().getName(): it.getNet() for it in inst.getITerms() if it.isInputSignal()}
        source = inputs.get("CLK") or inputs.get("A")
        return clock_source(source, depth + 1)
    return None


def net_of(term_name):
    term = block.findBTerm(term_name)
    if term is None:
        raise SystemExit(f"no port {term_name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, term_name)
        term.connect(net)
    return net


# swap
# The kit's SDFH flops have only QN, as the DFFHQN flops from synthesis do, so every chain
# stage inverts. The swap keeps each flop's name, place and status.
scan_enable = net_of("scan_en")
domains = {"clk": [], "pclk": []}
kept = []
spares = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.isSequential() or master.isBlock():
        continue
    # Spare flops stay off the chains, with their inputs tied and no clock.
    if inst.getName().startswith(spare_prefix):
        spares += 1
        continue
    match = plain.match(master.getName())
    if not match:
        kept.append(inst)
        continue
    twin = db.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        raise SystemExit(f"no scan twin for {master.getName()}")
    nets = {it.getMTerm().getName(): it.getNet() for it in inst.getITerms() if it.getNet() is not None}
    name = inst.getName()
    origin = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            inst.findITerm(pin).connect(nets[pin])
    inst.findITerm("SE").connect(scan_enable)
    inst.setOrient(orient)
    inst.setLocation(*origin)
    inst.setPlacementStatus(status)
    clock = clock_source(nets.get("CLK"))
    if clock not in domains:
        raise SystemExit(f"{name}: clocked by {clock}, not by clk or pclk")
    domains[clock].append(inst)

# Chain order follows the rows, serpentine, so that each hop is short.
row_height = plan.row_height


def serpentine(inst):
    box = inst.getBBox()
    row = (box.yMin() - plan.core.yMin()) // (4 * row_height)
    x = (box.xMin() + box.xMax()) // 2
    return (row, x if row % 2 == 0 else -x)


def first_stage(inst):
    """A synchronizer's first stage: its D comes from a flop of the other clock, straight or
    through buffers and inverters (the kit's flops have only QN, so a Q takes an inverter)."""
    own = clock_source(inst.findITerm("CLK").getNet())
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return False
        master = driver.getMaster()
        if master.isSequential():
            other = clock_source(driver.findITerm("CLK").getNet()) if driver.findITerm("CLK") else None
            return other is not None and other != own
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if len(inputs) != 1 or not master.getName().startswith(("BUF", "INV", "HB")):
            return False
        net = inputs[0].getNet()
    return False


# The clk flops fill every chain but SCAN_PCLK_CHAIN, which holds the pclk flops, so no
# chain mixes clocks.
clk_flops = sorted(domains["clk"], key=serpentine)
clk_chains = chain_count - 1
chains = [clk_flops[index * len(clk_flops) // clk_chains:(index + 1) * len(clk_flops) // clk_chains]
          for index in range(clk_chains)]
chains.insert(pclk_chain, sorted(domains["pclk"], key=serpentine))

# stitch
report = open(setting("CHAINS_OUT"), "w")
report.write("chain\tposition\tinstance\n")
for index, chain in enumerate(chains):
    if not chain:
        raise SystemExit(f"scan chain {index} is empty")
    # No chain may end on a synchronizer's first stage, whose output must reach only
    # its second stage in function.
    while first_stage(chain[-1]):
        chain.insert(0, chain.pop())
    previous = net_of(f"scan_in[{index}]")
    for position, inst in enumerate(chain):
        inst.findITerm("SI").connect(previous)
        out = inst.findITerm("QN")
        if out.getNet() is None:
            out.connect(odb.dbNet_create(block, f"scan_chain_{index}_{position}"))
        previous = out.getNet()
        report.write(f"{index}\t{position}\t{inst.getName()}\n")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    scan_out.disconnect()
    scan_out.connect(previous)
report.close()

for index, chain in enumerate(chains):
    print(f"chain {index}: {len(chain)} flops")
gates = [inst for inst in kept if inst.getMaster().getName().startswith("ICG")]
print(f"{len(gates)} clock gates, which scan_en opens in shift")
print(f"{spares} spare flops, not on a chain")
for inst in kept:
    if inst not in gates:
        print(f"no scan twin, not on a chain: {inst.getName()} ({inst.getMaster().getName()})")
save(db, setting("OUT_ODB"))
