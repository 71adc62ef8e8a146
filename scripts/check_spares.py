import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUPPLY = ("POWER", "GROUND")
SHOWN = 5

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def give_up(message):
    print("FAIL  " + message)
    print("spare-check: FAIL " + message)
    sys.exit(1)


def listed(items):
    return "; ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def found(items):
    return f" ({listed(items)})" if items else ""


def plain(name):
    return name.replace("\\", "")


def pairs(items):
    return " ".join(f"{pin}={net}" for pin, net in items.items()) or "nothing"


def setting(name):
    if name not in os.environ:
        give_up(f"{name} is not set")
    return os.environ[name]


parser = argparse.ArgumentParser(prog="check_spares.py")
parser.add_argument("layout")
parser.add_argument("plan")
parser.add_argument("--chains")
parser.add_argument("--in-use", dest="in_use", metavar="TABLE")
arguments = parser.parse_args(sys.argv[1:])

# the plan
try:
    with open(arguments.plan) as stream:
        plan = json.load(stream)
    prefix = plan["prefix"]
    reach_um = float(plan["reach_um"])
    columns, rows = (int(count) for count in plan["tiles"])
    ties = {value: (tie["cell"], tie["master"], tie["pin"]) for value, tie in plan["ties"].items()}
    spares = {spare["cell"]: (spare["master"], dict(spare["inputs"]), spare["output"]) for spare in plan["spares"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    give_up(f"cannot read the plan {arguments.plan}: {error!r}")
if columns < 1 or rows < 1:
    give_up(f"the plan {arguments.plan} needs at least one tile, not {columns} by {rows}")
if set(ties) != {"hi", "lo"} or not spares or any(value not in ties for _, inputs, _ in spares.values()
                                                  for value in inputs.values()):
    give_up(f"the plan {arguments.plan} needs ties hi and lo and spares whose inputs name them")
masters = {cell: master for cell, master, _ in ties.values()}
masters.update({cell: master for cell, (master, _, _) in spares.items()})
print(f"read  plan {arguments.plan}: prefix {prefix}, {len(spares)} spares and 2 ties a group, "
      f"{columns} by {rows} tiles, reach {reach_um:g} um")

# spares in use
in_use = {}
in_use_groups = []
if arguments.in_use:
    try:
        with open(arguments.in_use) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        give_up(f"cannot read the table {arguments.in_use}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "function", "reads", "drives"]:
        give_up(f"the table {arguments.in_use} needs the columns instance, function, reads and drives")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            name, function, reads, drives = fields
            reads, drives = ([item.split("=", 1) for item in text.split()] for text in (reads, drives))
            if any(len(item) != 2 for item in reads + drives) or len(drives) != 1:
                raise ValueError
        except ValueError:
            give_up(f"the table {arguments.in_use} has a row that is not instance, function, PIN=NET reads "
                    f"and one PIN=NET drive: {line}")
        if name in in_use or len(dict(reads)) != len(reads):
            give_up(f"the table {arguments.in_use} lists {name} or one of its pins twice")
        in_use[name] = (function, dict(reads), dict(drives))
    if not in_use:
        give_up(f"the table {arguments.in_use} lists no spare")
    group_rule = re.compile(r"^" + re.escape(prefix) + r"(\d{2})_")
    in_use_groups = sorted({match.group(1) for match in map(group_rule.match, in_use) if match})
    print(f"read  in use: {len(in_use)} spares of {arguments.in_use} in {len(in_use_groups)} groups "
          f"({', '.join(prefix + number for number in in_use_groups)})")
table_pins = {(name, pin) for name, (_, reads, drives) in in_use.items() for pin in list(reads) + list(drives)}

# the layout
if not os.path.isfile(arguments.layout):
    give_up(f"cannot read the layout {arguments.layout}")
tech = Tech()
tech.readLef(setting("TECH_LEF"))
for lef in setting("SC_LEF").split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
try:
    design.readDef(arguments.layout)
except RuntimeError as error:
    give_up(f"cannot read the layout {arguments.layout}: {error}")
block = design.getBlock()
if block is None:
    give_up(f"cannot read the layout {arguments.layout}")
dbu = block.getDbUnitsPerMicron()
instances = list(block.getInsts())
print(f"read  layout {arguments.layout}: {len(instances)} instances, {len(list(block.getNets()))} nets")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def term_name(term):
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def signal_terms(net):
    return [term for term in net.getITerms() if term.getMTerm().getSigType() not in SUPPLY]


def drivers(net):
    pins = [term_name(term) for term in signal_terms(net) if term.getMTerm().getIoType() in ("OUTPUT", "INOUT")]
    ports = [f"port {port.getName()}" for port in net.getBTerms() if port.getIoType() in ("INPUT", "INOUT")]
    return pins + ports


# groups
name_rule = re.compile(r"^" + re.escape(prefix) + r"(\d{2})_(.+)$")
groups = {}
strays = []
extras = []
for inst in instances:
    name = inst.getName()
    if not name.startswith(prefix):
        continue
    match = name_rule.match(name)
    if not match:
        strays.append(name)
        continue
    number, cell = match.groups()
    groups.setdefault(number, {})
    if cell in masters:
        groups[number][cell] = inst
    else:
        extras.append(name)
spare_cells = sum(len(cells) for cells in groups.values()) + len(extras) + len(strays)
check(bool(groups), f"groups: {len(groups)} groups of {prefix}NN with {spare_cells} cells found "
      f"({prefix}{min(groups)} to {prefix}{max(groups)})" if groups
      else f"groups: no groups found, no instance named {prefix}NN_<cell> in {arguments.layout}")

problems = []
broken = set()
for number, cells in sorted(groups.items()):
    group = f"{prefix}{number}"
    for cell, master in masters.items():
        inst = cells.get(cell)
        if inst is None:
            problems.append(f"{group}_{cell} missing")
        elif inst.getMaster().getName() != master:
            problems.append(f"{group}_{cell} is {inst.getMaster().getName()}, not {master}")
        elif not inst.isPlaced():
            problems.append(f"{group}_{cell} not placed")
        else:
            continue
        broken.add(number)
for name in extras:
    problems.append(f"{name} extra")
    broken.add(name_rule.match(name).group(1))
complete = {number: cells for number, cells in groups.items() if number not in broken}
check(not problems, f"groups: {len(complete)} of {len(groups)} groups have the plan's {len(masters)} cells "
      f"with their masters{found(problems)}")

outside = strays + extras + sorted(inst.getName() for number in broken for inst in groups[number].values())
check(not outside, f"groups: every instance named {prefix}* is in a complete group "
      f"({len(outside)} outside{': ' + listed(outside) if outside else ''})")

spare_instances = [inst for cells in groups.values() for inst in cells.values()]
spare_instances += [block.findInst(name) for name in extras + strays]
touched = {}
for inst in spare_instances:
    for term in inst.getITerms():
        if (inst.getName(), term.getMTerm().getName()) in table_pins:
            continue
        net = term.getNet()
        if net is not None and net.getSigType() not in SUPPLY and term.getMTerm().getSigType() not in SUPPLY:
            touched.setdefault(net.getName(), term_name(term))
unnamed = sorted(f"{net} at {pin}" for net, pin in touched.items() if not net.startswith(prefix))
check(not unnamed, f"groups: all {len(touched)} nets on spare and tie pins are named {prefix}*{found(unnamed)}")

# inputs
bad_inputs = []
planned_pins = 0
for number, cells in sorted(groups.items()):
    group = f"{prefix}{number}"
    for cell, (master, inputs, _) in spares.items():
        inst = cells.get(cell)
        if inst is None or inst.getMaster().getName() != master or inst.getName() in in_use:
            continue
        for term in inst.getITerms():
            mterm = term.getMTerm()
            if (mterm.getIoType() == "INPUT" and mterm.getSigType() not in SUPPLY
                    and mterm.getName() not in inputs):
                bad_inputs.append(f"{term_name(term)} is not in the plan")
        for pin, value in inputs.items():
            planned_pins += 1
            term = inst.findITerm(pin)
            if term is None:
                bad_inputs.append(f"{group}_{cell}/{pin} does not exist")
                continue
            net = term.getNet()
            if net is None:
                bad_inputs.append(f"{group}_{cell}/{pin} floats")
                continue
            tie_cell, _, tie_pin = ties[value]
            wanted_net, wanted_driver = f"{group}_{value}", f"{group}_{tie_cell}/{tie_pin}"
            sources = drivers(net)
            if net.getName() != wanted_net:
                bad_inputs.append(f"{group}_{cell}/{pin} on {net.getName()}, not {wanted_net}")
            elif sources != [wanted_driver]:
                bad_inputs.append(f"{group}_{cell}/{pin} on {net.getName()} driven by "
                                  f"{' and '.join(sources) or 'nothing'}, not by {wanted_driver} alone")
check(planned_pins > 0 and not bad_inputs,
      f"inputs: {planned_pins} planned input pins{' of free spares' if in_use else ''} each on its group's "
      f"{prefix}NN_hi or _lo, driven by the group's tie alone{found(bad_inputs)}")

# outputs
loaded = []
spare_outputs = 0
for number, cells in sorted(groups.items()):
    for cell, (_, _, output) in spares.items():
        inst = cells.get(cell)
        if inst is None or inst.getName() in in_use:
            continue
        planned = inst.findITerm(output)
        if planned is None or planned.getMTerm().getIoType() != "OUTPUT":
            loaded.append(f"{inst.getName()} has no output {output}")
        for term in inst.getITerms():
            if term.getMTerm().getIoType() != "OUTPUT" or term.getMTerm().getSigType() in SUPPLY:
                continue
            spare_outputs += 1
            net = term.getNet()
            if net is None:
                continue
            others = [term_name(other) for other in signal_terms(net) if other != term]
            others += [f"port {port.getName()}" for port in net.getBTerms()]
            if others:
                loaded.append(f"{term_name(term)} drives {len(others)} pins on {net.getName()}, "
                              f"first {others[0]}")
check(spare_outputs > 0 and not loaded,
      f"outputs: {spare_outputs} {'free ' if in_use else ''}spare outputs unloaded{found(loaded)}")

leaks = []
tie_nets = 0
for number, cells in sorted(groups.items()):
    for value, (cell, _, pin) in ties.items():
        inst = cells.get(cell)
        if inst is None:
            continue
        term = inst.findITerm(pin)
        net = term.getNet() if term is not None else None
        if net is None:
            continue
        tie_nets += 1
        outsiders = [term_name(other) for other in signal_terms(net)
                     if not other.getInst().getName().startswith(f"{prefix}{number}_")]
        outsiders += [f"port {port.getName()}" for port in net.getBTerms()]
        if outsiders:
            leaks.append(f"{net.getName()} reaches {', '.join(outsiders[:SHOWN])}"
                         + (f" and {len(outsiders) - SHOWN} more" if len(outsiders) > SHOWN else ""))
check(not leaks, f"outputs: {tie_nets} tie nets reach no instance outside their group{found(leaks)}")


def loads(net):
    pins = [term_name(term) for term in signal_terms(net) if term.getMTerm().getIoType() == "INPUT"]
    return pins + [f"port {port.getName()}" for port in net.getBTerms() if port.getIoType() == "OUTPUT"]


# Each pin of a spare in use is on its table net, or else on its group's tie
# at the plan's level, and no other pin is connected.
def in_use_problems(inst, number, reads, drives):
    master, inputs, output = spares[name_rule.match(inst.getName()).group(2)]
    problems = [f"{pin} is no pin of {master}" for pin in list(reads) + list(drives) if inst.findITerm(pin) is None]
    for term in inst.getITerms():
        mterm = term.getMTerm()
        if mterm.getSigType() in SUPPLY:
            continue
        pin, net = mterm.getName(), term.getNet()
        net_name = plain(net.getName()) if net is not None else None
        if pin in reads:
            wanted = plain(reads[pin])
            if pin not in inputs:
                problems.append(f"{pin} is no input of {master}")
            elif net is None:
                problems.append(f"{pin} floats, not on {wanted}")
            elif net_name in tie_net_names:
                problems.append(f"{pin} on the tie net {net_name}, not {wanted}")
            elif net_name != wanted:
                problems.append(f"{pin} on {net_name}, not {wanted}")
            elif not drivers(net):
                problems.append(f"{pin} on {wanted}, which has no driver")
        elif pin in drives:
            wanted = plain(drives[pin])
            if pin != output:
                problems.append(f"{pin} is not the output {output} of {master}")
            elif net is None:
                problems.append(f"{pin} floats, not on {wanted}")
            elif net_name != wanted:
                problems.append(f"{pin} on {net_name}, not {wanted}")
            else:
                others = [source for source in drivers(net) if source != term_name(term)]
                if others:
                    problems.append(f"{wanted} is also driven by {' and '.join(others[:SHOWN])}")
                if not loads(net):
                    problems.append(f"{wanted} has no load")
        elif pin in inputs:
            tie_cell, _, tie_pin = ties[inputs[pin]]
            wanted, wanted_driver = f"{prefix}{number}_{inputs[pin]}", f"{prefix}{number}_{tie_cell}/{tie_pin}"
            if net is None:
                problems.append(f"{pin} floats, not on its tie {wanted}")
            elif net_name != wanted:
                problems.append(f"{pin} on {net_name}, not on its tie {wanted}")
            elif drivers(net) != [wanted_driver]:
                problems.append(f"{pin} on {wanted} driven by {' and '.join(drivers(net)) or 'nothing'}, "
                                f"not by {wanted_driver} alone")
        elif net is not None:
            problems.append(f"{pin} on {net_name}, which neither the table nor the plan gives it")
    return problems


# spares in use
if in_use:
    tie_net_names = {plain(term.getNet().getName()) for cells in groups.values()
                     for cell, _, pin in ties.values() if cell in cells
                     for term in [cells[cell].findITerm(pin)] if term is not None and term.getNet() is not None}
    tie_net_names |= {plain(net.getName()) for net in block.getNets()
                      if re.match(r"^" + re.escape(prefix) + r"\d{2}_(hi|lo)$", net.getName())}
    for name, (function, reads, drives) in in_use.items():
        match = name_rule.match(name)
        inst = block.findInst(name)
        if not match or match.group(2) not in spares:
            problems = ["no spare of the plan"]
        elif inst is None:
            problems = ["missing"]
        elif inst.getMaster().getName() != spares[match.group(2)][0]:
            problems = [f"is {inst.getMaster().getName()}, not {spares[match.group(2)][0]}"]
        elif not inst.isPlaced():
            problems = ["not placed"]
        else:
            problems = in_use_problems(inst, match.group(1), reads, drives)
        check(not problems, f"in use: {name} ({function}) reads {pairs(reads)}, drives {pairs(drives)}"
              f"{found(problems)}")

# chains
if arguments.chains:
    try:
        with open(arguments.chains) as stream:
            chains = json.load(stream)["chains"]
        elements = [element["name"].replace("\\", "") for chain in chains for element in chain["elements"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"cannot read the chains {arguments.chains}: {error!r}")
    # a spare flop that a fix takes may join a chain, and every other spare stays off
    stitched = [name for name in elements if name.startswith(prefix) and name not in in_use]
    joined = sorted(name for name in elements if name in in_use)
    check(bool(elements) and not stitched,
          f"chains: none of the {len(elements)} elements of {len(chains)} chains in {arguments.chains} "
          f"is a spare{' but the spares in use ' + ', '.join(joined) if joined else ''}{found(stitched)}")
else:
    print("note  chains not checked: no --chains given")

# standard cells
standard_cells = []
for inst in instances:
    master = inst.getMaster()
    if (master.isBlock() or PHYSICAL_CELLS.match(master.getName()) or not inst.isPlaced()
            or inst.getName().startswith(prefix)):
        continue
    standard_cells.append(inst)

# tiles
# Without rows the core area falls back to the die, so a layout with no rows fails.
core = block.getCoreArea()
if not block.getRows() or core.dx() <= 0 or core.dy() <= 0:
    give_up(f"the layout {arguments.layout} has no core area (no rows)")


# Cell centres are kept in doubled database units to keep the tile index exact.
# A centre beyond the core counts in the nearest edge tile.
def tile_of(inst):
    box = inst.getBBox()
    column = (box.xMin() + box.xMax() - 2 * core.xMin()) * columns // (2 * core.dx())
    row = (box.yMin() + box.yMax() - 2 * core.yMin()) * rows // (2 * core.dy())
    return min(max(row, 0), rows - 1) * columns + min(max(column, 0), columns - 1)


tile_count = columns * rows
occupied = {tile_of(inst) for inst in standard_cells}
tile_width, tile_height = core.dx() / columns / dbu, core.dy() / rows / dbu
print(f"read  tiles: {tile_count} ({columns} by {rows}) of {tile_width:.3f} x {tile_height:.3f} um over the core "
      f"({core.xMin() / dbu:.3f}, {core.yMin() / dbu:.3f}) to ({core.xMax() / dbu:.3f}, {core.yMax() / dbu:.3f}), "
      f"{len(occupied)} with standard cells, {len(groups)} groups")

overshoot, overshoot_group = 0.0, None
for number, cells in sorted(groups.items()):
    tile = int(number)
    if tile >= tile_count:
        continue
    left = core.xMin() / dbu + tile % columns * tile_width
    bottom = core.yMin() / dbu + tile // columns * tile_height
    for inst in cells.values():
        box = inst.getBBox()
        distance = (max(left - box.xMin() / dbu, box.xMax() / dbu - left - tile_width, 0.0)
                    + max(bottom - box.yMin() / dbu, box.yMax() / dbu - bottom - tile_height, 0.0))
        if distance > overshoot:
            overshoot, overshoot_group = distance, number
if overshoot_group is not None:
    print(f"read  tiles: a group's cell lies at most {overshoot:.2f} um outside its tile ({prefix}{overshoot_group})")

uncovered = []
for tile in sorted(occupied):
    number = f"{tile:02d}"
    if number not in groups:
        uncovered.append(f"tile {tile} has no {prefix}{number}")
    elif number not in complete:
        uncovered.append(f"tile {tile} has {prefix}{number} incomplete")
check(bool(occupied) and not uncovered,
      f"tiles: each of the {len(occupied)} tiles with standard cells has a complete group of its number"
      f"{found(uncovered)}")

misplaced = []
for number in sorted(groups):
    if int(number) >= tile_count:
        misplaced.append(f"{prefix}{number} names no tile of the {tile_count}")
    elif int(number) not in occupied:
        misplaced.append(f"{prefix}{number} names tile {int(number)}, which has no standard cell")
check(not misplaced, f"tiles: each of the {len(groups)} groups names a tile with standard cells{found(misplaced)}")

# reach
points = {}
spread = {}
for number, cells in sorted(complete.items()):
    centres = [centre(inst) for inst in cells.values()]
    sums = [x + y for x, y in centres]
    differences = [x - y for x, y in centres]
    points[number] = (max(sums), min(sums), max(differences), min(differences))
    mean_x = sum(x for x, _ in centres) / len(centres)
    mean_y = sum(y for _, y in centres) / len(centres)
    spread[number] = max(abs(x - mean_x) + abs(y - mean_y) for x, y in centres)
if spread:
    print(f"read  group spread (largest distance from a group's centre of cells to its cells) "
          f"from {min(spread.values()):.2f} to {max(spread.values()):.2f} um:")
    figures = [f"{prefix}{number} {value:.2f}" for number, value in sorted(spread.items())]
    for start in range(0, len(figures), 8):
        print("read    " + ", ".join(figures[start:start + 8]))

def farthest(extents):
    largest, worst_cell, worst_group = 0.0, None, None
    for inst in standard_cells:
        x, y = centre(inst)
        u, v = x + y, x - y
        nearest, nearest_group = None, None
        for number, (u_max, u_min, v_max, v_min) in extents:
            distance = max(u_max - u, u - u_min, v_max - v, v - v_min)
            if nearest is None or distance < nearest:
                nearest, nearest_group = distance, number
        if nearest is None or nearest > largest or worst_cell is None:
            largest = nearest if nearest is not None else float("inf")
            worst_cell, worst_group = inst, nearest_group
    return largest, worst_cell, worst_group


largest, worst_cell, worst_group = farthest(list(points.items()))
used = [number for number in points if number in in_use_groups]
if in_use:
    target, tally = "group of the plan", f"{len(complete)} groups, {len(used)} of them with spares in use"
else:
    target, tally = "complete group", f"{len(complete)} complete groups"
if not complete:
    check(False, f"reach: no complete group for {len(standard_cells)} standard cells of the core")
elif not standard_cells:
    check(False, "reach: no standard cell of the core found")
else:
    x, y = centre(worst_cell)
    check(largest <= reach_um,
          f"reach: largest distance {largest:.2f} um from a standard cell of the core to its nearest {target}, "
          f"limit {reach_um:g} um ({worst_cell.getName()} at ({x:.3f}, {y:.3f}) to {prefix}{worst_group}; "
          f"{len(standard_cells)} cells, {tally})")

# The reach without the groups that lend a spare has no limit, because the
# plan's rule was set for the placement of release 1.2.
free_largest = None
if in_use and standard_cells:
    free_points = [(number, extent) for number, extent in points.items() if number not in used]
    if free_points:
        free_largest, free_cell, free_group = farthest(free_points)
        x, y = centre(free_cell)
        print(f"note  reach: largest distance {free_largest:.2f} um from a standard cell of the core to its nearest "
              f"complete group, where a group with a spare in use is not complete ({free_cell.getName()} at "
              f"({x:.3f}, {y:.3f}) to {prefix}{free_group}; {len(standard_cells)} cells, {len(free_points)} "
              f"complete groups), not bounded, as the plan's {reach_um:g} um rule applies to release 1.2's placement")
    else:
        print("note  reach: no complete group is left, as every group has a spare in use")

if failures:
    print(f"spare-check: FAIL {failures[0]}")
else:
    in_use_figure = ""
    if in_use:
        in_use_figure = f", {len(in_use)} spares in use, " + (
            f"largest distance {free_largest:.2f} um to a complete group" if free_largest is not None
            else "no complete group left")
    print(f"spare-check: PASS {len(groups)} groups, {spare_cells} cells, largest distance {largest:.2f} um "
          f"(limit {reach_um:g} um){in_use_figure}")
sys.exit(1 if failures else 0)
