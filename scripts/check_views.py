import argparse
import os
import re
import sys
from collections import Counter

EDGES = ("south", "west", "north", "east")
TOLERANCE_UM = 0.001

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def edge_of(box, width, height):
    distances = {
        "south": box[1],
        "north": height - box[3],
        "west": box[0],
        "east": width - box[2],
    }
    return min(distances, key=distances.get)


def lef_size(path):
    with open(path) as lef:
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
    if not found:
        raise SystemExit(f"FAIL  no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def summary(pins):
    for edge in EDGES:
        layers = Counter(layer for pin_edge, layer in pins.values() if pin_edge == edge)
        listed = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"read    {edge}: {listed or 'none'}")


# abstract against the routed layout
def check_lef(arguments):
    import odb
    from openroad import Design, Tech

    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    library = odb.read_lef(database, arguments.lef)
    master = library.findMaster("ost") if library else None
    if master is None:
        raise SystemExit(f"FAIL  {arguments.lef} has no macro ost")
    dbu = library.getDbUnitsPerMicron()
    width, height = master.getWidth() / dbu, master.getHeight() / dbu
    print(f"read  {arguments.lef}: macro ost, class {master.getType()}, {width:.3f} x {height:.3f} um")

    abstract = {}
    supplies = {}
    for term in master.getMTerms():
        boxes = [box for pin in term.getMPins() for box in pin.getGeometry()]
        if term.getSigType() in ("POWER", "GROUND"):
            supplies[term.getName()] = sorted({box.getTechLayer().getName() for box in boxes})
            continue
        if not boxes:
            abstract[term.getName()] = (None, None, term.getIoType())
            continue
        box = boxes[0]
        corners = [coordinate / dbu for coordinate in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        abstract[term.getName()] = (edge_of(corners, width, height), box.getTechLayer().getName(),
                                    term.getIoType())
    print(f"read  {len(abstract)} signal pins by edge and layer:")
    summary({name: (edge, layer) for name, (edge, layer, _) in abstract.items()})
    for name, layers in sorted(supplies.items()):
        print(f"read  supply pin {name} on {', '.join(layers)}")
    obstructed = Counter(box.getTechLayer().getName() for box in master.getObstructions())
    print(f"read  obstructions on {', '.join(f'{layer} ({count})' for layer, count in sorted(obstructed.items()))}")

    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    layout_dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width, die_height = die.dx() / layout_dbu, die.dy() / layout_dbu
    layout = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBPins()[0].getBoxes()[0]
        corners = [(coordinate - origin) / layout_dbu for coordinate, origin in
                   ((box.xMin(), die.xMin()), (box.yMin(), die.yMin()), (box.xMax(), die.xMin()),
                    (box.yMax(), die.yMin()))]
        layout[term.getName()] = (edge_of(corners, die_width, die_height), box.getTechLayer().getName(),
                                  term.getIoType())

    check(abs(width - die_width) <= TOLERANCE_UM and abs(height - die_height) <= TOLERANCE_UM,
          f"size {width:.3f} x {height:.3f} um against the die of {arguments.def_file}, "
          f"{die_width:.3f} x {die_height:.3f} um")
    missing = sorted(set(layout) - set(abstract))
    check(not missing, f"every one of {len(layout)} signal pins of the layout is in the abstract"
          + (f" (missing: {', '.join(missing[:10])})" if missing else ""))
    extra = sorted(set(abstract) - set(layout))
    check(not extra, "the abstract has no signal pin that the layout lacks"
          + (f" (extra: {', '.join(extra[:10])})" if extra else ""))
    moved = sorted(name for name in set(layout) & set(abstract) if layout[name] != abstract[name])
    check(not moved, "each pin has the layout's edge, layer and direction"
          + (f" (differ: {', '.join(f'{name} {abstract[name]} for {layout[name]}' for name in moved[:5])})"
             if moved else ""))
    check({"VDD", "VSS"} <= set(supplies), "supply pins VDD and VSS are present")
    check(bool(obstructed), "the abstract has obstructions")


# layout against the abstract's size
def check_gds(arguments):
    import klayout.db as kdb

    width, height = lef_size(arguments.lef)
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    print(f"read  {arguments.gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}")
    check(len(tops) == 1 and tops[0].name == "ost", "one top cell, named ost")
    box = tops[0].dbbox()
    print(f"read  bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    check(abs(box.left) <= TOLERANCE_UM and abs(box.bottom) <= TOLERANCE_UM
          and abs(box.width() - width) <= TOLERANCE_UM and abs(box.height() - height) <= TOLERANCE_UM,
          f"bounding box from the origin, {box.width():.3f} x {box.height():.3f} um, "
          f"against the abstract's {width:.3f} x {height:.3f} um")


# hand-off spare list against the layout
SPARE_COLUMNS = ["instance", "master", "x_um", "y_um", "orient", "ties", "group"]
IN_USE_COLUMNS = ["instance", "master", "x_um", "y_um", "orient", "nets", "group", "use"]


# statements of the named DEF sections, and the UNITS line with no section
def def_statements(path, sections):
    section = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield None, words
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                yield section, tokens
                tokens = []


def pin_nets(nets):
    return " ".join(f"{pin}={net}" for pin, net in sorted(nets.items())) or "-"


def check_spares(arguments):
    import json

    with open(arguments.plan) as plan_file:
        prefix = json.load(plan_file)["prefix"]
    columns = IN_USE_COLUMNS if arguments.in_use else SPARE_COLUMNS
    functions = {}
    if arguments.in_use:
        try:
            table = [line.rstrip("\n").split("\t") for line in open(arguments.in_use)
                     if line.strip() and not line.startswith("#")]
        except OSError as error:
            raise SystemExit(f"FAIL  cannot read {arguments.in_use}: {error.strerror}")
        if not table or table[0] != ["instance", "function", "reads", "drives"] or \
                any(len(fields) != 4 for fields in table[1:]):
            raise SystemExit(f"FAIL  {arguments.in_use} needs the columns instance, function, reads and drives")
        functions = {fields[0]: fields[1] for fields in table[1:]}
        print(f"read  {arguments.in_use}: {len(functions)} spares in use")
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(arguments.list) if not line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {arguments.list}: {error.strerror}")
    header, rows = (rows[0], rows[1:]) if rows else ([], [])
    listed = {}
    malformed = []
    for row in rows:
        try:
            ties = dict(item.split("=", 1) for item in row[5].split()) if row[5] != "-" else {}
            entry = (row[1], float(row[2]), float(row[3]), row[4], ties, row[6],
                     row[7] if arguments.in_use else "free")
        except (IndexError, ValueError):
            malformed.append("\t".join(row))
            continue
        listed.setdefault(row[0], []).append(entry)
        if len(row) != len(columns):
            malformed.append("\t".join(row))
    print(f"read  {arguments.list}: {len(rows)} rows, {len({entries[0][5] for entries in listed.values()})} groups")

    if not os.path.isfile(arguments.def_file):
        raise SystemExit(f"FAIL  cannot read {arguments.def_file}")
    units = None
    placed = {}
    connections = {}
    for section, tokens in def_statements(arguments.def_file, ("COMPONENTS", "NETS")):
        if section is None:
            units = int(tokens[3])
        elif section == "COMPONENTS":
            name = tokens[1].replace("\\", "")
            if name.startswith(prefix) or name in listed:
                status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
                placed[name] = (tokens[2], None if status is None else
                                (int(tokens[status + 2]), int(tokens[status + 3]), tokens[status + 5]))
        else:
            end = next((index for index, token in enumerate(tokens) if token in ("+", ";")), len(tokens))
            for index in range(2, end - 3):
                if tokens[index] == "(" and tokens[index + 3] == ")":
                    name = tokens[index + 1].replace("\\", "")
                    if name in listed:
                        connections.setdefault(name, {})[tokens[index + 2]] = tokens[1]
    if units is None:
        raise SystemExit(f"FAIL  {arguments.def_file} has no UNITS")
    spares = sorted(name for name in placed if name.startswith(prefix))
    print(f"read  {arguments.def_file}: {len(spares)} components named {prefix}*")
    # tie nets of the list and the layout
    tie_nets = {net for entries in listed.values() for entry in entries if entry[6] == "free"
                for net in entry[4].values()}
    tie_nets |= {net for name, (master, _) in placed.items() if master.startswith("TIE")
                 for net in connections.get(name, {}).values()}

    check(header == columns and not malformed and rows,
          f"the list has the columns {' '.join(columns)} and {len(rows)} rows"
          + (f" (cannot read: {'; '.join(malformed[:3])})" if malformed else ""))
    doubled = sorted(name for name, entries in listed.items() if len(entries) > 1)
    check(not doubled, "each cell is listed once" + (f" (twice: {', '.join(doubled[:5])})" if doubled else ""))
    missing = sorted(name for name in listed if name not in placed)
    check(not missing, f"every one of {len(listed)} listed cells is in the layout"
          + (f" (missing: {', '.join(missing[:5])})" if missing else ""))
    differ = []
    for name, entries in sorted(listed.items()):
        if name not in placed:
            continue
        master, x, y, orient, *_ = entries[0]
        layout_master, place = placed[name]
        if layout_master != master:
            differ.append(f"{name} is {layout_master}, listed {master}")
        elif place is None:
            differ.append(f"{name} is not placed")
        elif abs(place[0] - x * units) > 0.5 or abs(place[1] - y * units) > 0.5 or place[2] != orient:
            differ.append(f"{name} at ({place[0] / units}, {place[1] / units}) {place[2]}, "
                          f"listed ({x}, {y}) {orient}")
    check(not differ, "each listed cell has the layout's master, place and orientation"
          + (f" (differ: {'; '.join(differ[:5])})" if differ else ""))
    wired = []
    for name, entries in sorted(listed.items()):
        ties = entries[0][4]
        if entries[0][6] != "free":
            continue
        layout_ties = {pin: net for pin, net in connections.get(name, {}).items() if net in tie_nets}
        if name in placed and (layout_ties != ties):
            wired.append(f"{name} has {' '.join(f'{pin}={net}' for pin, net in sorted(layout_ties.items())) or '-'}, "
                         f"listed {' '.join(f'{pin}={net}' for pin, net in sorted(ties.items())) or '-'}")
    check(not wired, f"each listed cell has the layout's connections to the {len(tie_nets)} tie nets"
          + (f" (differ: {'; '.join(wired[:5])})" if wired else ""))
    if arguments.in_use:
        marked = [f"{name} marked {entries[0][6]}, not {functions.get(name, 'free')}"
                  for name, entries in sorted(listed.items()) if entries[0][6] != functions.get(name, "free")]
        marked += [f"{name} not listed" for name in functions if name not in listed]
        check(not marked, f"each of the {len(functions)} spares in use of {arguments.in_use} is marked with its "
              f"function, and every other cell free" + (f" (differ: {'; '.join(marked[:5])})" if marked else ""))
        rewired = []
        for name, entries in sorted(listed.items()):
            nets = entries[0][4]
            layout_nets = connections.get(name, {})
            if entries[0][6] != "free" and name in placed and layout_nets != nets:
                rewired.append(f"{name} has {pin_nets(layout_nets)}, listed {pin_nets(nets)}")
        check(not rewired, "each spare in use has the layout's nets on all its pins"
              + (f" (differ: {'; '.join(rewired[:5])})" if rewired else ""))
    unlisted = [name for name in spares if name not in listed]
    check(not unlisted, f"every one of {len(spares)} components named {prefix}* is listed"
          + (f" (unlisted: {', '.join(unlisted[:5])})" if unlisted else ""))


parser = argparse.ArgumentParser()
views = parser.add_subparsers(dest="view", required=True)
lef_view = views.add_parser("lef")
lef_view.add_argument("lef")
lef_view.add_argument("def_file")
gds_view = views.add_parser("gds")
gds_view.add_argument("gds")
gds_view.add_argument("lef")
spares_view = views.add_parser("spares")
spares_view.add_argument("list")
spares_view.add_argument("def_file")
spares_view.add_argument("--in-use", dest="in_use", metavar="TABLE")
spares_view.add_argument("--plan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco",
                                                        "spare_plan.json"))
arguments = parser.parse_args(sys.argv[1:])

{"lef": check_lef, "gds": check_gds, "spares": check_spares}[arguments.view](arguments)
print(f"check_views {arguments.view}: {len(failures)} failed")
sys.exit(1 if failures else 0)
