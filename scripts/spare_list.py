import json
import os
import re
import sys

COLUMNS = ("instance", "master", "x_um", "y_um", "orient", "ties", "group")
IN_USE_COLUMNS = ("instance", "master", "x_um", "y_um", "orient", "nets", "group", "use")
USAGE = "usage: spare_list.py LAYOUT.def PLAN.json LIST.tsv [--in-use TABLE]"


def fail(message):
    sys.exit(f"spare-list: FAIL {message}")


# units, spare components and the nets on their pins, in database units
def read_layout(path, prefix):
    units = None
    components = {}
    pins = {}
    section = None
    statement = []
    connecting = False
    net = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if words[:1] and words[0].startswith("#"):
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                # statements over several lines
                statement.extend(words)
                if not statement or statement[-1] != ";" and not statement[-1].endswith(";"):
                    continue
                tokens, statement = statement, []
                if tokens[0] != "-":
                    fail(f"{path}: cannot read the component {' '.join(tokens[:3])}")
                name = tokens[1].replace("\\", "")
                if not name.startswith(prefix):
                    continue
                place = next((index for index, word in enumerate(tokens) if word in ("PLACED", "FIXED")), None)
                if place is None:
                    fail(f"{path}: {name} is not placed")
                components[name] = (tokens[2], int(tokens[place + 2]), int(tokens[place + 3]), tokens[place + 5])
            else:
                # pins up to the first + or ;
                if words[:1] == ["-"] and net is None:
                    net, connecting, words = words[1], True, words[2:]
                if connecting:
                    for index, word in enumerate(words):
                        if word in ("+", ";") or word.startswith(";"):
                            connecting = False
                            break
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            inst = words[index + 1].replace("\\", "")
                            if inst.startswith(prefix):
                                pins[(inst, words[index + 2])] = net
                if line.rstrip().endswith(";"):
                    net, connecting = None, False
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, pins


# function of each spare in use
def read_in_use(path):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "function", "reads", "drives"]:
        fail(f"{path} needs the columns instance, function, reads and drives")
    functions = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] in functions:
            fail(f"{path}: cannot read the row {line}")
        functions[fields[0]] = fields[1]
    return functions


def main():
    arguments = sys.argv[1:]
    table = None
    if "--in-use" in arguments:
        at = arguments.index("--in-use")
        table = arguments[at + 1] if at + 1 < len(arguments) else sys.exit(USAGE)
        del arguments[at:at + 2]
    if len(arguments) != 3:
        sys.exit(USAGE)
    layout, plan_path, out_path = arguments
    try:
        with open(plan_path) as stream:
            plan = json.load(stream)
        prefix = plan["prefix"]
        members = [(tie["cell"], tie["master"], None, tie["pin"]) for tie in (plan["ties"]["hi"], plan["ties"]["lo"])]
        members += [(spare["cell"], spare["master"], spare["inputs"], None) for spare in plan["spares"]]
        outputs = {spare["cell"]: spare["output"] for spare in plan["spares"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the plan {plan_path}: {error!r}")
    units, components, pins = read_layout(layout, prefix)
    if not components:
        fail(f"no component named {prefix}* in {layout}")

    rule = re.compile(r"^" + re.escape(prefix) + r"(\d{2})_(.+)$")
    functions = read_in_use(table) if table else {}
    for name in functions:
        match = rule.match(name)
        if not match or name not in components or match.group(2) not in outputs:
            fail(f"{name} of {table} is no spare in {layout}")
        if (name, outputs[match.group(2)]) not in pins:
            fail(f"{name} of {table} drives no net in {layout}")
    groups = {}
    for name in components:
        match = rule.match(name)
        if not match or match.group(2) not in {cell for cell, *_ in members}:
            fail(f"{name} is no cell of the plan")
        groups.setdefault(match.group(1), set()).add(match.group(2))

    decimals = len(str(units - 1))
    rows = []
    for number in sorted(groups):
        group = f"{prefix}{number}"
        for cell, master, inputs, tie_pin in members:
            name = f"{group}_{cell}"
            if name not in components:
                fail(f"{name} is missing from {layout}")
            found, x, y, orient = components[name]
            if found != master:
                fail(f"{name} is {found}, not {master}")
            connected = []
            for pin in (inputs or {tie_pin: None}):
                if (name, pin) not in pins:
                    fail(f"{name}/{pin} is on no net")
                connected.append(f"{pin}={pins[(name, pin)]}")
            row = (name, master, f"{x / units:.{decimals}f}", f"{y / units:.{decimals}f}", orient)
            if not table:
                rows.append(row + (" ".join(connected), number))
                continue
            if name in functions:
                connected += [f"{pin}={net}" for (inst, pin), net in sorted(pins.items())
                              if inst == name and pin not in inputs]
            rows.append(row + (" ".join(connected), number, functions.get(name, "free")))

    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path + ".new", "w") as out:
        if table:
            out.write(f"# generated by scripts/spare_list.py from {layout} and {plan_path}, with the spares in use "
                      f"of {table}: {len(groups)} groups, {len(rows)} cells, {len(functions)} in use\n")
            out.write("\t".join(IN_USE_COLUMNS) + "\n")
        else:
            out.write(f"# generated by scripts/spare_list.py from {layout} and {plan_path}: "
                      f"{len(groups)} groups, {len(rows)} cells\n")
            out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    os.replace(out_path + ".new", out_path)
    print(f"spare-list: {out_path}, {len(groups)} groups, {len(rows)} cells"
          + (f", {len(functions)} in use" if table else ""))


if __name__ == "__main__":
    main()
