import argparse
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
PLAN = os.path.join(HERE, "..", "..", "eco", "spare_plan.json")
UNITS = 1000
SITE, ROW = 54, 270
ORIGIN = 540
SITES = 1480
ROWS_PER_TILE = 6

# widths in sites, from the ASAP7 LEF
WIDTH = {"TIEHIx1": 3, "TIELOx1": 3, "INVx1": 3, "INVx4": 6, "BUFx2": 5, "BUFx4": 7, "NAND2x1": 6,
         "NOR2x1": 6, "AOI22x1": 10, "OAI22x1": 10, "XOR2x2": 11, "AO32x1": 8, "DFFASRHQNx1": 26,
         "SDFHx1": 25, "TAPCELL": 2, "FILLER": 2, "DECAPx1": 4}

# Tiles as (row, column) with the first site of their group and their count of
# design cells. Tile (1, 0) is within the reach of the group of tile (4, 0), and
# the group of tile (3, 5) runs east into tile (3, 6), which has no design cell.
TILES = (((1, 0), 30, 6), ((4, 0), 30, 10), ((3, 5), 750, 10), ((5, 10), 1390, 10))
OWN_OUTPUT_TILE = (3, 5)
DECAP_TILE = (2, 7)

# Spares in use, as (tile, cell, function, reads, driven net, index of the
# design cell whose input moves onto the driven net). The NOR2 keeps B and the
# AO32 keeps its A term on the low tie, which the function relies on.
IN_USE = (((3, 5), "buf_x2", "buffer of n18", {"A": "n18"}, "eco_buffered", 19),
          ((3, 5), "xor2", "n20 against the buffered n18", {"A": "n20", "B": "eco_buffered"}, "eco_compared", 21),
          ((4, 0), "nor2", "inverter of n8", {"A": "n8"}, "eco_inverted", 9),
          ((4, 0), "ao32", "n10 and the inverted n8", {"B1": "n10", "B2": "eco_inverted"}, "eco_gated", 11))


def width(master):
    return WIDTH[master.split("_ASAP7")[0]] * SITE


def place(x, row):
    return f"PLACED ( {x} {ORIGIN + row * ROW} ) {'N' if row % 2 == 0 else 'FS'}"


def first_site(column, columns):
    return -(-column * SITES // columns)


def build(plan, in_use=()):
    prefix = plan["prefix"]
    columns, tile_rows = plan["tiles"]
    outputs = {spare["cell"]: spare["output"] for spare in plan["spares"]}
    rewired, added, moved = set(), {}, {}
    for (tile_row, column), cell, _, reads, driven, load in in_use:
        inst = f"{prefix}{tile_row * columns + column:02d}_{cell}"
        added.setdefault(driven, []).insert(0, f"( {inst} {outputs[cell]} )")
        for pin, net in reads.items():
            rewired.add((inst, pin))
            added.setdefault(net, []).append(f"( {inst} {pin} )")
        moved[load] = driven
    rows = tile_rows * ROWS_PER_TILE
    die = (2 * ORIGIN + SITES * SITE, 2 * ORIGIN + rows * ROW)
    ties = plan["ties"]
    members = [(ties["hi"]["cell"], ties["hi"]["master"], {}), (ties["lo"]["cell"], ties["lo"]["master"], {})]
    members += [(spare["cell"], spare["master"], spare["inputs"]) for spare in plan["spares"]]
    components, nets = [], []

    # groups in two rows of their tile
    for (tile_row, column), site, _ in TILES:
        group = f"{prefix}{tile_row * columns + column:02d}"
        group_row = tile_row * ROWS_PER_TILE + 2
        left = ORIGIN + site * SITE
        x, line = left, 0
        pins = {"hi": [], "lo": []}
        for cell, master, inputs in members:
            if line == 0 and x - left > 70 * SITE:
                x, line = left, 1
            statement = f"    - {group}_{cell} {master} + SOURCE USER + {place(x, group_row + line)} ;"
            if cell == "dff_clear":
                statement = statement.replace(" + SOURCE USER", "\n      + SOURCE USER")
            components.append(statement)
            for pin, value in inputs.items():
                if (f"{group}_{cell}", pin) not in rewired:
                    pins[value].append(f"( {group}_{cell} {pin} )")
            x += width(master)
        for value in ("hi", "lo"):
            tie = ties[value]
            head = f"    - {group}_{value} ( {group}_{tie['cell']} {tie['pin']} )"
            wrapped = [head] + [" ".join(pins[value][start:start + 6]) for start in range(0, len(pins[value]), 6)]
            nets.append("\n      ".join(wrapped) + "\n      + USE SIGNAL ;")
        if (tile_row, column) == OWN_OUTPUT_TILE:
            nets.append(f"    - {group}_nand2_y ( {group}_nand2 Y ) + USE SIGNAL ;")

    # design cells in the rows above and below the groups
    slots = []
    for (tile_row, column), _, count in TILES:
        for index in range(count):
            row = tile_row * ROWS_PER_TILE + (0, 1, 4, 5)[index % 4]
            slots.append((ORIGIN + (first_site(column, columns) + 4 + index // 4 * 40) * SITE, row))
    cells = []
    for index, (x, row) in enumerate(slots):
        if index % 9 == 4:
            name, master = f"u_link.spare_data\\[{index // 9}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R"
            pins = ("D", "QN")
        elif index % 2:
            name, master, pins = f"u_path.inv{index}", "INVx1_ASAP7_75t_R", ("A", "Y")
        else:
            name, master, pins = f"u_path.nand{index}", "NAND2x1_ASAP7_75t_R", ("A", "Y")
        statement = f"    - {name} {master} + {place(x, row)} ;"
        if index == 10:
            statement = statement.replace(" + PLACED", "\n      + PLACED")
        components.append(statement)
        cells.append((name, pins))
    for index, ((name, pins), (following, following_pins)) in enumerate(zip(cells, cells[1:])):
        loads = [] if index + 1 in moved else [f"( {following} {following_pins[0]} )"]
        loads += added.get(f"n{index}", [])
        nets.append(f"    - n{index} ( {name} {pins[1]} ) {' '.join(loads)} + USE SIGNAL ;")
    nets.append(f"    - in ( PIN in ) ( {cells[0][0]} {cells[0][1][0]} ) + USE SIGNAL ;")
    nets.append(f"    - out ( PIN out ) ( {cells[-1][0]} {cells[-1][1][1]} ) + USE SIGNAL ;")
    for load, driven in moved.items():
        name, pins = cells[load]
        nets.append(f"    - {driven} {' '.join(added[driven])} ( {name} {pins[0]} ) + USE SIGNAL ;")

    # physical cells, mostly in tiles without design cells
    for row in range(0, rows, ROWS_PER_TILE):
        components.append(f"    - TAP_{row}_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + {place(ORIGIN, row)} ;")
        components.append(f"    - FILLER_{row}_0 FILLER_ASAP7_75t_R + SOURCE DIST + "
                          f"{place(ORIGIN + (SITES - 2) * SITE, row)} ;")
    decap_x = ORIGIN + (first_site(DECAP_TILE[1], columns) + 20) * SITE
    components.append(f"    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + "
                      f"{place(decap_x, DECAP_TILE[0] * ROWS_PER_TILE + 1)} ;")

    flops = [name.replace("\\", "") for name, (pin, _) in cells if pin == "D"]
    lines = ["# generated by tests/cases/spare_small.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN spare_small ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    lines += [f"ROW ROW_{row} asap7sc7p5t {ORIGIN} {ORIGIN + row * ROW} {'N' if row % 2 == 0 else 'FS'} "
              f"DO {SITES} BY 1 STEP {SITE} 0 ;" for row in range(rows)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += ["PINS 2 ;", "    - in + NET in + DIRECTION INPUT + USE SIGNAL ;",
              "    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;", "END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n", {"design": "spare_small", "chains": [
        {"index": 0, "scan_in": "in", "scan_out": "out", "elements": [{"name": name, "kind": "flop"} for name in flops]}]}


def table(plan):
    columns = plan["tiles"][0]
    lines = ["instance\tfunction\treads\tdrives"]
    for (tile_row, column), cell, function, reads, driven, _ in IN_USE:
        output = next(spare["output"] for spare in plan["spares"] if spare["cell"] == cell)
        name = f"{plan['prefix']}{tile_row * columns + column:02d}_{cell}"
        reads = " ".join(f"{pin}={net}" for pin, net in reads.items())
        lines.append(f"{name}\t{function}\t{reads}\t{output}={driven}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the small spare-cell test layout and its scan chain.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--in-use-def", dest="in_use_layout")
    parser.add_argument("--in-use-table", dest="in_use_table")
    arguments = parser.parse_args()
    with open(PLAN) as stream:
        plan = json.load(stream)
    layout, chains = build(plan)
    with open(arguments.layout, "w") as out:
        out.write(layout)
    if arguments.in_use_layout:
        with open(arguments.in_use_layout, "w") as out:
            out.write(build(plan, IN_USE)[0])
    if arguments.in_use_table:
        with open(arguments.in_use_table, "w") as out:
            out.write(table(plan))
    if arguments.chains:
        with open(arguments.chains, "w") as out:
            json.dump(chains, out, indent=1)
            out.write("\n")


if __name__ == "__main__":
    main()
