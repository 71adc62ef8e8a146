import json
import os
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLAN = os.environ.get("SPARE_PLAN", os.path.join(os.path.dirname(__file__), "..", "..", "eco", "spare_plan.json"))
MODES = ("input_floating", "group_removed", "group_redundant", "group_renumbered", "master_swapped",
         "output_loaded", "tie_shared", "net_renamed", "on_chain", "list_row_removed", "list_moved",
         "in_use_on_tie", "in_use_other_net", "free_spare_wired", "in_use_input_floating", "list_use_cleared")
IN_USE_MODES = ("in_use_on_tie", "in_use_other_net", "free_spare_wired", "in_use_input_floating")
USAGE = (f"usage: spare_fault.py MODE [CHAINS or IN-USE TABLE] FILE, with MODE one of {', '.join(MODES)}; "
         f"the modes {', '.join(IN_USE_MODES)} take the table")

mode = sys.argv[1] if len(sys.argv) > 1 else ""


def fail(message):
    sys.exit(f"spare_fault: cannot {mode}: {message}")


# statements with their lines together, other lines alone
def statements(path, section):
    inside = False
    pending = []
    with open(path) as stream:
        for line in stream:
            if pending:
                pending.append(line)
                if line.rstrip().endswith(";"):
                    yield pending, True
                    pending = []
                continue
            words = line.split()
            if words[:1] == [section]:
                inside = True
            elif words[:2] == ["END", section]:
                inside = False
            elif inside and words[:1] == ["-"]:
                if line.rstrip().endswith(";"):
                    yield [line], True
                else:
                    pending = [line]
                continue
            yield [line], False
    if pending:
        fail(f"{path} ends inside a {section} statement")


def components(path):
    units = 1000
    found = []
    for lines, statement in statements(path, "COMPONENTS"):
        words = " ".join(lines).split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        if not statement:
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            continue
        found.append((name, master, int(words[place + 2]) / units, int(words[place + 3]) / units, words[place + 5]))
    return found, units


def groups_of(found, prefix):
    rule = re.compile(r"^" + re.escape(prefix) + r"(\d{2})_")
    groups = {}
    for name, master, x, y, orient in found:
        match = rule.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((name, master, x, y, orient))
    if not groups:
        fail(f"no component named {prefix}NN_<cell>")
    return groups


def rewrite(path, lines):
    with open(path + ".fault", "w") as out:
        out.writelines(lines)
    os.replace(path + ".fault", path)


def pair(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)")


# An edit returns the net's new text, or None to drop the net.
def edit_nets(path, edits):
    output = []
    dropped = 0
    count_at = None
    for lines, statement in statements(path, "NETS"):
        if not statement:
            if lines[0].split()[:1] == ["NETS"]:
                count_at = len(output)
            output.extend(lines)
            continue
        text = "".join(lines)
        changed = edits(text.split()[1], text)
        if changed is None:
            dropped += 1
        else:
            output.append(changed)
    if count_at is None:
        fail(f"{path} has no NETS section")
    if dropped:
        count = int(output[count_at].split()[1]) - dropped
        output[count_at] = f"NETS {count} ;\n"
    return output


def sizes_from_lefs():
    sizes, blocks = {}, set()
    paths = os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
    return sizes, blocks


def centre(master, x, y, orient, sizes):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# largest distance left by the loss of each group
def losses(found, groups, prefix, cells):
    sizes, blocks = sizes_from_lefs()
    if not sizes:
        print("spare_fault: no LEF sizes in SC_LEF, so lower-left corners stand for the centres")
    extents = {}
    for number, members in groups.items():
        if {name for name, *_ in members} != {f"{prefix}{number}_{cell}" for cell in cells}:
            continue
        centres = [centre(master, x, y, orient, sizes) for _, master, x, y, orient in members]
        sums = [cx + cy for cx, cy in centres]
        differences = [cx - cy for cx, cy in centres]
        extents[number] = (max(sums), min(sums), max(differences), min(differences))
    if len(extents) < 2:
        fail("fewer than two complete groups")
    nearest = {}
    second = {}
    for name, master, x, y, orient in found:
        if name.startswith(prefix) or master in blocks or PHYSICAL_CELLS.match(master):
            continue
        cx, cy = centre(master, x, y, orient, sizes)
        u, v = cx + cy, cx - cy
        distances = sorted((max(u_max - u, u - u_min, v_max - v, v - v_min), number)
                           for number, (u_max, u_min, v_max, v_min) in extents.items())
        (first, number), (runner_up, _) = distances[0], distances[1]
        nearest[number] = max(nearest.get(number, 0.0), first)
        second[number] = max(second.get(number, 0.0), runner_up)
    result = {}
    for number in extents:
        others = max((value for other, value in nearest.items() if other != number), default=0.0)
        result[number] = max(others, second.get(number, 0.0))
    return result


# rows of an in-use table as (instance, reads)
def in_use_rows(path):
    rows = []
    for line in open(path).read().splitlines()[1:]:
        if line.strip() and not line.startswith("#"):
            name, _, reads, _ = line.split("\t")
            rows.append((name, dict(item.split("=", 1) for item in reads.split())))
    if not rows:
        fail(f"no spare in use in {path}")
    return rows


# one pin onto another net, or off every net when the net is None
def move_pin(path, inst, pin, net_name):
    taken = []

    def edits(name, text):
        if name.replace("\\", "") == net_name:
            head, _, tail = text.partition(name)
            return f"{head}{name} ( {inst} {pin} ){tail}"
        changed = pair(inst, pin).sub("", text)
        if changed != text:
            taken.append(name)
        return changed
    output = edit_nets(path, edits)
    if not taken:
        fail(f"{inst}/{pin} is on no net")
    rewrite(path, output)
    return taken[0]


def remove_group(path, group, members):
    output = []
    dropped = 0
    count_at = None
    for lines, statement in statements(path, "COMPONENTS"):
        if statement and lines[0].split()[1].replace("\\", "") in members:
            dropped += 1
            continue
        if not statement and lines[0].split()[:1] == ["COMPONENTS"]:
            count_at = len(output)
        output.extend(lines)
    output[count_at] = f"COMPONENTS {int(output[count_at].split()[1]) - dropped} ;\n"
    rewrite(path, output)
    pins = re.compile(r"\(\s*" + re.escape(group) + r"_\S+\s+\S+\s*\)")
    nets = []

    def edits(name, text):
        if name.startswith(group + "_"):
            nets.append(name)
            return None
        return pins.sub("", text)
    rewrite(path, edit_nets(path, edits))
    return dropped, len(nets)


def main():
    if len(sys.argv) < 3 or mode not in MODES:
        sys.exit(USAGE)
    path = sys.argv[-1]
    plan = json.load(open(PLAN))
    prefix = plan["prefix"]
    cells = [tie["cell"] for tie in plan["ties"].values()] + [spare["cell"] for spare in plan["spares"]]

    # spare list faults
    if mode == "list_use_cleared":
        lines = open(path).readlines()
        row = next((index for index, line in enumerate(lines)
                    if line.startswith(prefix) and line.rstrip("\n").split("\t")[-1] != "free"), None)
        if row is None:
            fail(f"no spare in use in {path}")
        fields = lines[row].rstrip("\n").split("\t")
        lines[row] = "\t".join(fields[:-1] + ["free"]) + "\n"
        rewrite(path, lines)
        print(f"spare_fault {mode}: {fields[0]} marked free in {path}, not {fields[-1]}")
        return
    if mode in ("list_row_removed", "list_moved"):
        lines = open(path).readlines()
        rows = [index for index, line in enumerate(lines)
                if re.match(re.escape(prefix) + r"\d{2}_nand2\t", line)]
        if not rows:
            fail(f"no nand2 row in {path}")
        fields = lines[rows[0]].rstrip("\n").split("\t")
        if mode == "list_row_removed":
            del lines[rows[0]]
            print(f"spare_fault {mode}: row {fields[0]} removed from {path}")
        else:
            decimals = len(fields[2].partition(".")[2])
            fields[2] = f"{float(fields[2]) + 0.054:.{decimals}f}"
            lines[rows[0]] = "\t".join(fields) + "\n"
            print(f"spare_fault {mode}: {fields[0]} moved to x = {fields[2]} um in {path}")
        rewrite(path, lines)
        return

    # layout faults, on the lowest-numbered group unless chosen otherwise
    found, _ = components(path)
    groups = groups_of(found, prefix)
    first = min(groups)
    group = f"{prefix}{first}"

    if mode == "input_floating":
        spare = next((spare for spare in plan["spares"] if spare["cell"] == "nand2"), plan["spares"][0])
        pin = sorted(spare["inputs"])[-1]
        inst, net_name = f"{group}_{spare['cell']}", f"{group}_{spare['inputs'][pin]}"
        taken = move_pin(path, inst, pin, None)
        print(f"spare_fault {mode}: {inst}/{pin} taken off {taken} (planned on {net_name})")

    elif mode in ("group_removed", "group_redundant"):
        loss = losses(found, groups, prefix, cells)
        if mode == "group_removed":
            number = max(sorted(loss), key=lambda key: loss[key])
        else:
            kept = [number for number in sorted(loss) if loss[number] <= float(plan["reach_um"])]
            if not kept:
                fail(f"every group is needed for the reach of {plan['reach_um']} um")
            number = kept[0]
        group = f"{prefix}{number}"
        dropped, nets = remove_group(path, group, {name for name, *_ in groups[number]})
        print(f"spare_fault {mode}: {group} removed ({dropped} components, {nets} nets); "
              f"the largest distance to a group becomes about {loss[number]:.2f} um")

    # The highest free tile number is taken, because on a layout that passes the
    # tile rule a tile without a group holds no standard cell.
    elif mode == "group_renumbered":
        columns, rows = plan["tiles"]
        free = [number for number in range(columns * rows) if f"{number:02d}" not in groups]
        if not free:
            fail("every tile has a group")
        new = f"{prefix}{free[-1]:02d}"
        name_start = re.compile(r"(?<!\S)" + re.escape(group) + "_")
        renamed = 0
        for section in ("COMPONENTS", "NETS"):
            output = []
            for lines, statement in statements(path, section):
                if statement:
                    changed = [name_start.sub(new + "_", line) for line in lines]
                    renamed += changed != lines
                    lines = changed
                output.extend(lines)
            rewrite(path, output)
        print(f"spare_fault {mode}: {group} renamed {new} ({renamed} components and nets)")

    elif mode == "master_swapped":
        inst = f"{group}_inv_x1"
        output = []
        swapped = 0
        for lines, statement in statements(path, "COMPONENTS"):
            if statement and lines[0].split()[1] == inst:
                lines = [re.sub(r"\bINVx1_ASAP7_75t_R\b", "INVx2_ASAP7_75t_R", line) for line in lines]
                swapped += 1
            output.extend(lines)
        if swapped != 1:
            fail(f"no {inst} of master INVx1_ASAP7_75t_R")
        rewrite(path, output)
        print(f"spare_fault {mode}: {inst} is now INVx2_ASAP7_75t_R")

    # spare output or design inverter onto the lo net
    elif mode in ("output_loaded", "tie_shared"):
        net_name = f"{group}_lo"
        if mode == "output_loaded":
            inst, pin = f"{group}_nand2", "Y"
        else:
            inst = next((name for name, master, *_ in found if master.startswith("INVx")
                         and not name.startswith(prefix) and re.match(r"^[\w.]+$", name)), None)
            if inst is None:
                fail("no standard inverter in the design")
            pin = "A"
        moved = []

        def edits(name, text):
            if name != net_name:
                changed = pair(inst, pin).sub("", text)
                if changed != text:
                    moved.append(name)
                return changed
            head, _, tail = text.partition(name)
            return f"{head}{name} ( {inst} {pin} ){tail}"
        output = edit_nets(path, edits)
        rewrite(path, output)
        print(f"spare_fault {mode}: {inst}/{pin} moved onto {net_name}"
              + (f" from {', '.join(moved)}" if moved else ""))

    elif mode == "net_renamed":
        old, new = f"{group}_hi", f"renamed_{first}_hi"

        def edits(name, text):
            if name == old:
                return text.replace(f"- {old} ", f"- {new} ", 1)
            return text
        rewrite(path, edit_nets(path, edits))
        print(f"spare_fault {mode}: net {old} renamed {new}")

    # spares in use, from the first row of the table that fits
    elif mode in IN_USE_MODES:
        rows = in_use_rows(sys.argv[2])
        inputs = {spare["cell"]: spare["inputs"] for spare in plan["spares"]}
        rule = re.compile(r"^" + re.escape(prefix) + r"(\d{2})_(.+)$")
        name, reads = rows[0]
        number, cell = rule.match(name).groups()
        if mode == "in_use_on_tie":
            pin, wanted = next(iter(reads.items()))
            tie = f"{prefix}{number}_{inputs[cell][pin]}"
            move_pin(path, name, pin, tie)
            print(f"spare_fault {mode}: {name}/{pin} moved from {wanted} back onto {tie}")
        elif mode == "in_use_other_net":
            pin, wanted = next(iter(reads.items()))
            other = next((net for _, other_reads in rows[1:] for net in other_reads.values() if net != wanted), None)
            if other is None:
                fail(f"no other row of {sys.argv[2]} reads a net other than {wanted}")
            move_pin(path, name, pin, other)
            print(f"spare_fault {mode}: {name}/{pin} moved from {wanted} onto {other}")
        elif mode == "free_spare_wired":
            listed = {row_name for row_name, _ in rows}
            spare = next(spare for spare in plan["spares"] if f"{prefix}{number}_{spare['cell']}" not in listed)
            inst, pin = f"{prefix}{number}_{spare['cell']}", next(iter(spare["inputs"]))
            wanted = next(iter(reads.values()))
            tie = move_pin(path, inst, pin, wanted)
            print(f"spare_fault {mode}: {inst}/{pin} moved from {tie} onto {wanted}, which {name} reads")
        else:
            found_row = next(((row_name, pin) for row_name, row_reads in rows
                              for pin in inputs[rule.match(row_name).group(2)] if pin not in row_reads), None)
            if found_row is None:
                fail(f"no spare in use of {sys.argv[2]} keeps an input on its tie")
            inst, pin = found_row
            tie = move_pin(path, inst, pin, None)
            print(f"spare_fault {mode}: {inst}/{pin} taken off {tie}")

    # scan flop onto the first chain
    elif mode == "on_chain":
        chains_path = sys.argv[2]
        flop = next((name for name, master, *_ in groups[first] if master.startswith("SDF")), None)
        if flop is None:
            fail(f"{group} has no scan flop")
        chains = json.load(open(chains_path)) if os.path.exists(chains_path) else {"chains": []}
        if not chains["chains"]:
            chains["chains"].append({"index": 0, "elements": []})
        chains["chains"][0]["elements"].append({"name": flop, "kind": "flop"})
        with open(chains_path, "w") as out:
            json.dump(chains, out, indent=1)
        print(f"spare_fault {mode}: {flop} added to chain 0 of {chains_path}")


if __name__ == "__main__":
    main()
