"""Places the spare-cell groups of eco/spare_plan.json on a grid of tiles over the core.

Each tile that holds standard cells gets one group. Its anchor is the standard
cell nearest the point that is closest, in Manhattan distance, to the farthest
standard cell of the tile, so the group lands in the rows that the logic uses
and never on a macro.
"""
import argparse
import json
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def standard_cells(path, sizes, blocks):
    cells = []
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, _ = match.groups()
            if PHYSICAL_CELLS.match(master) or master in blocks:
                continue
            if master not in sizes:
                sys.exit(f"spare groups: no LEF size for {master}")
            width, height = sizes[master]
            cells.append((int(x) / units + width / 2, int(y) / units + height / 2))
    if not cells:
        sys.exit(f"spare groups: no standard cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout that takes the groups")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", default=[], help="macro masters, which take no group")
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes = lef_sizes(args.lef)
    cells = standard_cells(args.layout, sizes, set(args.blocks))
    x0, y0, x1, y1 = (float(value) for value in args.core.split())
    columns, rows = plan["tiles"]
    tile_width, tile_height = (x1 - x0) / columns, (y1 - y0) / rows

    # one anchor a tile
    tiles = {}
    for x, y in cells:
        column = min(columns - 1, int((x - x0) / tile_width))
        row = min(rows - 1, int((y - y0) / tile_height))
        tiles.setdefault((row, column), []).append((x, y))
    anchors = {}
    for (row, column), members in sorted(tiles.items()):
        sums = [x + y for x, y in members]
        differences = [x - y for x, y in members]
        u = (min(sums) + max(sums)) / 2
        v = (min(differences) + max(differences)) / 2
        centre = ((u + v) / 2, (u - v) / 2)
        anchors[row * columns + column] = min(members, key=lambda cell: abs(cell[0] - centre[0]) + abs(cell[1] - centre[1]))

    # reach of the anchors alone, before the groups are legalized
    reach = 0.0
    for x, y in cells:
        reach = max(reach, min(abs(x - ax) + abs(y - ay) for ax, ay in anchors.values()))

    # cells of a group in two rows, centred on its anchor
    ties = plan["ties"]
    members = [(ties["hi"]["cell"], ties["hi"]["master"], {ties["hi"]["pin"]: "hi"}),
               (ties["lo"]["cell"], ties["lo"]["master"], {ties["lo"]["pin"]: "lo"})]
    members += [(spare["cell"], spare["master"], spare["inputs"]) for spare in plan["spares"]]
    half = sum(sizes[master][0] for _, master, _ in members) / 2
    prefix = plan["prefix"]
    with open(args.tcl, "w") as out:
        out.write("# written by eco/spare_groups.py from eco/spare_plan.json\n")
        out.write(f"set spare_prefix {prefix}\nset spare_cells {{\n")
        for number, (ax, ay) in sorted(anchors.items()):
            group = f"{prefix}{number:02d}"
            x, line = ax - half / 2, 0
            for cell, master, pins in members:
                width = sizes[master][0]
                if line == 0 and x + width > ax + half / 2:
                    x, line = ax - half / 2, 1
                y = ay - ROW_HEIGHT + line * ROW_HEIGHT
                connections = " ".join(f"{pin} {group}_{tie}" for pin, tie in pins.items())
                out.write(f"  {{{group}_{cell} {master} {x:.3f} {y:.3f} {{{connections}}}}}\n")
                x += width
        out.write("}\n")
    count = len(anchors) * len(members)
    print(f"spare groups: {len(anchors)} groups of {len(members)} cells, {count} cells, "
          f"tiles {tile_width:.2f} x {tile_height:.2f} um, anchors reach {reach:.1f} um of "
          f"{len(cells)} standard cells")


if __name__ == "__main__":
    main()
