# -----------------------------------------------------------------------------
# report_hold_change.py : change file that takes the report registers off reset
# -----------------------------------------------------------------------------
# Run as: DATABASE=... REVISION=a OUTPUT=... REGISTERS=165 openroad -python scripts/report_hold_change.py
#
# Every register of the report channel's flags and fields gets its RESET_B
# held high instead of on the clk domain's reset tree. A reset buffer whose
# loads are all report registers keeps them and has its input moved instead.
# The high level comes from a tie-high net of standard cells with room for
# more pins, or from the output of a spare inverter, NAND2, NOR2, A21OI or
# O21AI whose inputs all sit on tie-low nets, so that no cell is added. No driver takes more than
# eight pins, the library's fanout limit. Every cluster keeps at least one
# free cell of each kind for later changes. Pins are given to drivers nearest
# first, and a spare output costs SPARE_PENALTY um more than a tie net, so
# that the spare clusters are kept for later changes where a tie net is near.

import os
import re
import sys

import odb

FANOUT = 8
SPARE_PENALTY = float(os.environ.get("SPARE_PENALTY", "100"))
REPORT_NET = re.compile(r"^(registers\.)?report_(flags|capture|cycles|peak_cell|peak_offset|peak_ramp|peak_metric"
                        r"|nco_frequency|nco_rate|gnss_tag)(\\?\[\d+\\?\])?$")
HIGH_SPARES = {"sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"}


def fail(message):
    sys.exit(f"report_hold_change: {message}")


def centre(inst, scale):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver_of(net):
    drivers = [iterm for iterm in signal_iterms(net) if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 and not net.getBTerms() else None


def tied_low(net):
    driver = driver_of(net) if net is not None else None
    return driver is not None and driver.getInst().getMaster().getName() == "sg13g2_tielo"


# =============================================================================
# Database
# =============================================================================
database = os.environ["DATABASE"]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())

# =============================================================================
# Report registers and their reset nets
# =============================================================================
registers = []
for inst in block.getInsts():
    output = inst.findITerm("Q")
    reset = inst.findITerm("RESET_B")
    if output is None or reset is None or output.getNet() is None:
        continue
    if REPORT_NET.match(output.getNet().getName()):
        registers.append(inst)

expected = int(os.environ["REGISTERS"])
if len(registers) != expected:
    fail(f"{len(registers)} report registers found in {database}, {expected} expected")

report_names = {inst.getName() for inst in registers}
by_reset_net = {}
for inst in registers:
    net = inst.findITerm("RESET_B").getNet()
    if net is None:
        fail(f"{inst.getName()}/RESET_B is on no net")
    by_reset_net.setdefault(net.getName(), []).append(inst)

# Pins to hold high: a buffer's input where every load of the buffer is a
# report register, else each register's RESET_B
loads = []
for name, insts in sorted(by_reset_net.items()):
    net = block.findNet(name)
    driver = driver_of(net)
    if driver is None:
        fail(f"reset net {name} has no single driver")
    net_loads = [iterm for iterm in signal_iterms(net) if iterm.isInputSignal()]
    buffer = driver.getInst()
    only_reports = all(iterm.getInst().getName() in report_names for iterm in net_loads)
    if only_reports and buffer.getMaster().getName().startswith("sg13g2_buf_"):
        loads.append((buffer.getName(), "A", centre(buffer, scale), len(insts)))
    else:
        for inst in insts:
            loads.append((inst.getName(), "RESET_B", centre(inst, scale), 1))

# =============================================================================
# High drivers
# =============================================================================
sources = []
free_spares = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "sg13g2_tiehi":
        net = inst.findITerm("L_HI").getNet()
        if net is None:
            continue
        pins = [iterm for iterm in signal_iterms(net) if iterm.isInputSignal()]
        used = len(pins)
        on_macro = any(iterm.getInst().getMaster().isBlock() for iterm in pins)
        if used < FANOUT and not on_macro:
            sources.append({"kind": "tie", "name": net.getName(), "driver": inst.getName(),
                            "at": centre(inst, scale), "room": FANOUT - used, "pins": []})
    elif master in HIGH_SPARES and inst.getName().startswith("spare_"):
        output = inst.findITerm("Y")
        inputs = [iterm for iterm in signal_iterms(inst) if iterm.isInputSignal()]
        if output.getNet() is None and inputs and all(tied_low(iterm.getNet()) for iterm in inputs):
            kind = (inst.getName().split("_")[1], master)
            free_spares[kind] = free_spares.get(kind, 0) + 1
            sources.append({"kind": "spare", "name": None, "driver": inst.getName(), "cluster_kind": kind,
                            "at": centre(inst, scale), "room": FANOUT, "pins": []})

if not sources:
    fail("no tie-high net or free spare output")

# =============================================================================
# Assignment, nearest pairs first
# =============================================================================
def cost(load, source):
    (x, y), (sx, sy) = load[2], source["at"]
    return abs(x - sx) + abs(y - sy) + (SPARE_PENALTY if source["kind"] == "spare" else 0.0)


pairs = sorted((cost(load, source), index, number)
               for index, load in enumerate(loads) for number, source in enumerate(sources))
given = {}
for value, index, number in pairs:
    source = sources[number]
    if index in given or source["room"] == 0:
        continue
    if source["kind"] == "spare" and not source["pins"]:
        if free_spares[source["cluster_kind"]] <= 1:
            continue
        free_spares[source["cluster_kind"]] -= 1
    given[index] = number
    sources[number]["room"] -= 1
    sources[number]["pins"].append(index)
if len(given) != len(loads):
    fail(f"only {len(given)} of {len(loads)} pins have a driver")

# =============================================================================
# Change file
# =============================================================================
used = [source for source in sources if source["pins"]]
spares = 0
for source in used:
    if source["kind"] == "spare":
        spares += 1
        source["name"] = f"report_hold_high_{spares}"
span = max(cost(loads[index], sources[number]) - (SPARE_PENALTY if sources[number]["kind"] == "spare" else 0.0)
           for index, number in given.items())

with open(os.environ["OUTPUT"], "w") as stream:
    stream.write(f"# Generated by scripts/report_hold_change.py from release 1.2's database of revision "
                 f"{os.environ.get('REVISION', '?')}\n")
    stream.write(f"# {len(registers)} report registers on {len(by_reset_net)} reset nets; {len(loads)} pins held "
                 f"high by {len(used) - spares} tie-high nets and {spares} spare outputs; farthest pin {span:.0f} um\n")
    for source in used:
        stream.write("\n")
        pins = [loads[index] for index in source["pins"]]
        if source["kind"] == "spare":
            stream.write(f"# Spare output at {source['at'][0]:.0f} {source['at'][1]:.0f} um, inputs on tie-low nets\n")
            stream.write(f"net {source['name']}\n")
            stream.write(f"connect {source['driver']} Y {source['name']}\n")
        else:
            stream.write(f"# Tie-high net of {source['driver']} at {source['at'][0]:.0f} {source['at'][1]:.0f} um\n")
        for name, pin, at, registers_held in pins:
            stream.write(f"connect {name} {pin} {source['name']}\n")

print(f"report_hold_change: {len(loads)} pins ({sum(load[3] for load in loads)} registers) held high by "
      f"{len(used) - spares} tie-high nets and {spares} spare outputs, farthest pin {span:.0f} um, "
      f"written to {os.environ['OUTPUT']}")
