import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

ASPECT = 1.6
CHAINS = 16
CHAIN_SPREAD = 0.01
TRACK_STEP = 0.048

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def setting(name):
    return os.environ[name]


def microns(value):
    return value / dbu


layout = sys.argv[1]
case = json.load(open(sys.argv[2])) if len(sys.argv) > 2 else {}
os.environ.update(case.get("settings", {}))

tech = Tech()
tech.readLef(setting("TECH_LEF"))
for lef in setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

for pattern, orientation in case.get("orient", {}).items():
    for inst in block.getInsts():
        if fnmatch.fnmatch(inst.getName(), pattern):
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setOrient(orientation)
            inst.setPlacementStatus(status)
for name, (x, y) in case.get("move_pin", {}).items():
    for bpin in block.findBTerm(name).getBPins():
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        odb.dbBox.destroy(box)
        odb.dbBox.create(bpin, layer, int(x * dbu) - 12, int(y * dbu) - 12,
                         int(x * dbu) + 12, int(y * dbu) + 12)

die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = microns(die.dx()), microns(die.dy())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# outline
check(abs(die_width / die_height - ASPECT) <= 0.01 * ASPECT,
      f"outline {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f} "
      f"with the long sides north and south")
if "DIE_AREA" in os.environ:
    frozen = [float(value) for value in setting("DIE_AREA").split()]
    check(abs(frozen[2] - die_width) < 0.001 and abs(frozen[3] - die_height) < 0.001,
          f"outline equals the frozen DIE_AREA {frozen[2]} x {frozen[3]}")

# utilization at the start, as the outline was sized, and placed
def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


netlist_area = 0.0
netlist_cells = 0
for line in open(setting("NETLIST")):
    instance = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
    master = tech.getDB().findMaster(instance.group(1)) if instance else None
    if master is not None and not master.isBlock():
        netlist_area += area(master)
        netlist_cells += 1
tap_area = sum(area(inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getName() == setting("TAP_CELL_NAME"))
macro_area = sum(area(inst.getMaster()) for inst in macros)
x0, y0, x1, y1 = (float(value) for value in setting("CORE_AREA").split())
start = 100.0 * (netlist_area + tap_area + macro_area) / ((x1 - x0) * (y1 - y0))
low = float(setting("CORE_UTILIZATION"))
check(netlist_area > 0 and abs(start - low) <= 0.5,
      f"utilization {start:.1f}% at the start ({netlist_cells} synthesized cells of {netlist_area:.1f} um2, "
      f"{tap_area:.1f} of taps, {macro_area:.1f} of macros), {low:g}% within 0.5 point")

core_area = microns(core.dx()) * microns(core.dy())
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP") or master.isBlock():
        cell_area += area(master)
utilization = 100.0 * cell_area / core_area
high = float(setting("UTILIZATION_MAX"))
check(utilization <= high, f"utilization {utilization:.1f}% placed, at most {high:g}%")

# keep-outs
halo_x = int(float(setting("MACRO_ROWS_HALO_X")) * dbu)
halo_y = int(float(setting("MACRO_ROWS_HALO_Y")) * dbu)
intruders = []
for macro in macros:
    box = macro.getBBox()
    x0, y0 = box.xMin() - halo_x, box.yMin() - halo_y
    x1, y1 = box.xMax() + halo_x, box.yMax() + halo_y
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
            intruders.append(f"{inst.getName()} at {macro.getName()}")
check(not intruders, f"no cell within a macro halo ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

# macros: grid, pin tracks, rows and facing pairs
for macro in macros:
    x, y = macro.getLocation()
    on_tracks = abs(microns(y) / TRACK_STEP - round(microns(y) / TRACK_STEP)) < 1e-6
    check(macro.getOrient() in ("R0", "MY") and on_tracks and macro.getPlacementStatus() in ("FIRM", "LOCKED"),
          f"{macro.getName()} {macro.getOrient()} at ({microns(x):.3f}, {microns(y):.3f}), pins on M4 tracks")


def group(pattern):
    return sorted((inst for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)),
                  key=lambda inst: inst.getBBox().xMin())


channel = float(setting("MACRO_CHANNEL"))
rows = {
    "client key banks": group(setting("CLIENT_KEY_RAMS")),
    "exchange key banks": group(setting("EXCHANGE_KEY_RAMS")),
    "record banks": group(setting("RECORD_RAMS")),
}
for name, banks in rows.items():
    check(len(banks) == 4, f"{name}: {len(banks)} of 4 found")
    for left, right in zip(banks[0::2], banks[1::2]):
        gap = microns(right.getBBox().xMin() - left.getBBox().xMax())
        check(left.getOrient() == "MY" and right.getOrient() == "R0" and abs(gap - channel) < 0.5,
              f"{name}: {left.getName()} and {right.getName()} face a channel of {gap:.3f} um")
for name, banks, edge in (("client key banks", rows["client key banks"], "south"),
                          ("exchange key banks", rows["exchange key banks"], "north")):
    if edge == "south":
        distance = max(microns(bank.getBBox().yMin() - core.yMin()) for bank in banks)
    else:
        distance = max(microns(core.yMax() - bank.getBBox().yMax()) for bank in banks)
    check(distance < 2.2, f"{name} on the {edge} core edge ({distance:.3f} um from it)")
record_x = min(microns(bank.getBBox().xMin()) for bank in rows["record banks"])
check(record_x > die_width / 2, f"record banks east of the centre (from x = {record_x:.1f} um)")

# pin sides
sides = [
    ("cli_*", "south", 0.0, 0.5), ("rpt_*", "south", 0.5, 1.0), ("core_*", "south", 0.4, 0.6),
    ("exc_*", "north", 0.2, 0.8), ("md_in_*", "west", 0.0, 1.0), ("md_out_*", "east", 0.0, 1.0),
    ("ring_out_*", "east", 0.0, 1.0), ("ring_node_select*", "east", 0.0, 1.0), ("ring_*", "west", 0.0, 1.0),
    ("tck", "west", 0.0, 1.0), ("trst_n", "west", 0.0, 1.0), ("tms", "west", 0.0, 1.0),
    ("tdi", "west", 0.0, 1.0), ("tdo", "west", 0.0, 1.0), ("scan_*", "west", 0.0, 1.0),
]
misplaced = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    name = bterm.getName()
    rule = next((rule for rule in sides if fnmatch.fnmatchcase(name, rule[0])), None)
    placed, x, y = bterm.getFirstPinLocation()
    edges = {"west": x <= die.xMin() + dbu, "east": x >= die.xMax() - dbu,
             "south": y <= die.yMin() + dbu, "north": y >= die.yMax() - dbu}
    along = (x - die.xMin()) / die.dx() if rule and rule[1] in ("south", "north") else (y - die.yMin()) / die.dy()
    if rule is None or not placed or not edges[rule[1]] or not rule[2] <= along <= rule[3]:
        misplaced.append(name)
check(not misplaced, f"{signal_pins} signal pins on their interface's edge"
      f"{' (' + ', '.join(misplaced[:5]) + ')' if misplaced else ''}")

# routing layers
top = tech.getDB().getTech().findLayer(setting("MAX_ROUTING_LAYER")).getRoutingLevel()
check(setting("MAX_ROUTING_LAYER") == "M7" and top == 7, f"signals route up to {setting('MAX_ROUTING_LAYER')}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top]
check(not high_pins, f"no signal pin above {setting('MAX_ROUTING_LAYER')} ({len(high_pins)} found)")
high_wires = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            high_wires += 1
check(high_wires == 0, f"no signal wire above {setting('MAX_ROUTING_LAYER')} ({high_wires} found)")
supply_layers = set()
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia():
                supply_layers.add(box.getTechLayer().getName())
check({"M8", "M9"} <= supply_layers, f"supply mesh on {', '.join(sorted(supply_layers))}")

# scan chains, traced from each scan input through buffers, the inverter pairs
# that repair adds after placement, and lockup latches
def followers(net, inverted=False):
    """Scan inputs, latches and ports that a net reaches, through buffers and inverter pairs."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and cell.startswith("SDF") and not inverted:
            found.append(("flop", inst))
        elif pin == "D" and (cell.startswith("DLLx") or cell.startswith("DHLx")) and not inverted:
            found.append(("latch", inst))
        elif cell.startswith(("BUF", "HB", "INV")):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(followers(output.getNet(), inverted ^ cell.startswith("INV")))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out") and not inverted:
            found.append(("port", bterm))
    return found


lengths = []
chained = set()
broken = []
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    length = 0
    end = None
    while net is not None and end is None:
        steps = [step for step in followers(net) if step[0] != "flop" or step[1].getName() not in chained]
        if not steps:
            break
        kind, item = steps[0]
        if kind == "port":
            end = item.getName()
        elif kind == "latch":
            net = next(term for term in item.getITerms() if term.isOutputSignal()).getNet()
        else:
            chained.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
    if end != f"scan_out[{index}]":
        broken.append(f"scan_in[{index}]")
    lengths.append(length)
# scan cells that the exemption tables hold off the chains, such as spares
exempt = [line.split("\t")[0] for path in os.environ.get("SCAN_EXEMPT", "flow/scan_exempt.tsv").split()
          for line in open(path).read().splitlines() if line.strip()]
scan_cells = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
held_off = [name for name in scan_cells
            if name not in chained and any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
scan_flops = len(scan_cells) - len(held_off)
check(not broken, f"{CHAINS} chains from scan_in to scan_out{' (broken: ' + ', '.join(broken) + ')' if broken else ''}")
spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, within {100 * CHAIN_SPREAD:g}%")
check(len(chained) == scan_flops, f"{len(chained)} of {scan_flops} scan flops on a chain"
      f"{f', {len(held_off)} more held off by the exemption tables' if held_off else ''}")

print(f"check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
