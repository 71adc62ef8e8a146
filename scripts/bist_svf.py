#!/usr/bin/env python3
"""Write the memory BIST tests of ost as IEEE 1149.1 SVF, from the figures of the interface document."""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# macro instances in mask order, from the collars of client_index, exchange_index and record_store
INSTANCES = [
    "u_cli_key0_ram", "u_cli_key1_ram", "u_cli_key2_ram", "u_cli_key3_ram",
    "u_exc_key0_ram", "u_exc_key1_ram", "u_exc_key2_ram", "u_exc_key3_ram",
    "u_bptr_ram",
    "u_rec0_ram", "u_rec1_ram", "u_rec2_ram", "u_rec3_ram",
]

# solid and checkerboard (Jewelwing-OST interface, section Memory BIST)
BACKGROUNDS = 2

# The wait covers the run and its overhead with 10% to spare, because the drain and the overhead
# are only given approximately. Two more TCK let BIST_STATUS cross into the tck domain.
RUN_MARGIN = 0.10
STATUS_CROSSING_TCK = 2

# start must reach the core domain and the cleared done bits must come back before the last read
CLEAR_WAIT_TCK = 4

NUMBER_WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


class MissingFigure(Exception):
    pass


def sections(text):
    lines = text.splitlines()
    found = {}
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        heading = line.strip()
        if heading and re.fullmatch(r"([=\-~^])\1+", following.strip()) and len(following.strip()) >= len(heading) \
                and not re.fullmatch(r"([=\-~^])\1+", heading):
            title = heading
            found[title] = []
            continue
        if title is not None:
            found[title].append(line)
    return {name: "\n".join(body) for name, body in found.items()}


def list_tables(body):
    tables = []
    rows = None
    for line in body.splitlines():
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        if line.strip() and not line[0].isspace():
            rows = None
            continue
        row_start = re.match(r"^\s+\* - ?(.*)$", line)
        cell_start = re.match(r"^\s+- ?(.*)$", line)
        if row_start:
            rows.append([row_start.group(1).strip()])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1).strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def need(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise MissingFigure(what)
    return match


def plain(cell):
    return cell.replace("``", "").strip()


def megahertz(rows, port):
    for row in rows:
        if plain(row[0]).split(",")[0].strip() == port:
            return float(need(r"([\d.]+)\s*MHz", row[-1], f"frequency of {port}").group(1))
    raise MissingFigure(f"port {port}")


def read_idcode(document, value):
    tap = sections(Path(document).read_text()).get("Test access port", "")
    for table in list_tables(tap):
        for row in table[1:]:
            if len(row) >= 3 and plain(row[0]) == "IDCODE":
                length = int(need(r"(\d+) bits", row[2], "length of IDCODE").group(1))
                listed = {int(code, 16) for code in re.findall(r"0x([0-9A-Fa-f]+)", row[2])}
                if value not in listed:
                    raise MissingFigure(f"IDCODE value 0x{value:08X}")
                need(r"selected in Test-Logic-Reset", row[1], "IDCODE selected in Test-Logic-Reset")
                return {"length": length, "value": value}
    raise MissingFigure("instruction IDCODE")


def read_figures(document):
    text = Path(document).read_text()
    parts = sections(text)
    for name in ("Ports", "Test access port", "Memory BIST"):
        if name not in parts:
            raise MissingFigure(f"section {name}")
    figures = {}

    # clocks
    ports = [row for table in list_tables(parts["Ports"]) for row in table]
    figures["core_mhz"] = megahertz(ports, "core_clk")
    figures["tck_mhz"] = megahertz(ports, "tck")

    # instruction register and data registers
    tap = parts["Test access port"]
    size = need(r"(\w+)-bit instruction register", tap, "instruction register length").group(1)
    if not size.isdigit() and size.lower() not in NUMBER_WORDS:
        raise MissingFigure("instruction register length")
    figures["ir_length"] = int(size) if size.isdigit() else NUMBER_WORDS[size.lower()]
    figures["ir_capture"] = int(need(r"Capture-IR loads 0b([01]+)", tap, "Capture-IR value").group(1), 2)
    need(r"least significant bit first", tap, "shift order")
    instructions = {}
    for table in list_tables(tap):
        for row in table[1:]:
            if len(row) >= 3:
                instructions[plain(row[0])] = row
    for name in ("BIST_CTRL", "BIST_STATUS"):
        if name not in instructions:
            raise MissingFigure(f"instruction {name}")
        row = instructions[name]
        figures[name] = {
            "code": int(need(r"0b([01]+)", row[1], f"code of {name}").group(1), 2),
            "length": int(need(r"(\d+) bits", row[2], f"length of {name}").group(1)),
        }

    control = instructions["BIST_CTRL"][2]
    figures["start_bit"] = int(need(r"bit (\d+) start", control, "start bit").group(1))
    high, low = need(r"bits (\d+):(\d+) macro mask", control, "mask bits").groups()
    figures["mask_field"] = (int(high), int(low))

    status = instructions["BIST_STATUS"][2]
    for field in ("done", "fail"):
        high, low = need(rf"bits (\d+):(\d+) {field}", status, f"{field} bits").groups()
        figures[f"{field}_field"] = (int(high), int(low))
    figures["running_bit"] = int(need(r"bit (\d+) running", status, "running bit").group(1))

    # macros and groups
    bist = parts["Memory BIST"]
    macros = {}
    for table in list_tables(bist):
        for row in table[1:]:
            numbers = re.fullmatch(r"(\d+)(?: to (\d+))?", row[0].strip())
            if not numbers or len(row) < 3:
                continue
            first = int(numbers.group(1))
            last = int(numbers.group(2) or first)
            shape = need(r"\((\d+) x (\d+)\)", row[1], f"shape of macros {row[0]}")
            function = re.sub(r"\s*\(.*\)", "", row[1]).strip()
            for number in range(first, last + 1):
                single = re.sub(r"(\w+?)s (\d+) to \d+", lambda m: f"{m.group(1)} {int(m.group(2)) + number - first}",
                                function)
                single = re.sub(r"\bbanks\b", "bank", single)
                macros[number] = {"function": single, "group": row[2].strip(),
                                  "words": int(shape.group(1)), "bits": int(shape.group(2))}
    if sorted(macros) != list(range(len(INSTANCES))):
        raise MissingFigure(f"macros 0 to {len(INSTANCES) - 1} in the numbering table")
    figures["macros"] = macros

    total = int(need(r"takes ([\d,]+) cycles for both groups", bist, "run cycles").group(1).replace(",", ""))
    figures["overhead"] = int(need(r"about (\d+) cycles of overhead", bist, "overhead cycles").group(1))
    march = need(r"March C- \(([^)]*)\)", bist, "March elements").group(1)
    operations = len(re.findall(r"\b[rw][01]\b", march))
    groups = sorted({macro["group"] for macro in macros.values()})
    if total % len(groups):
        raise MissingFigure("run cycles that divide among the groups")
    figures["group_cycles"] = total // len(groups)
    words = {macro["words"] for macro in macros.values()}
    if len(words) != 1 or operations * words.pop() * BACKGROUNDS != figures["group_cycles"]:
        raise MissingFigure(f"run of {figures['group_cycles']} cycles a group that matches {operations} "
                            f"March operations on every word and {BACKGROUNDS} backgrounds")
    figures["groups"] = groups
    return figures


def field_mask(field):
    high, low = field
    return ((1 << (high - low + 1)) - 1) << low


def hex_value(value, length):
    return f"{value:0{(length + 3) // 4}X}"


def scan(kind, length, tdi, tdo, mask):
    return (f"{kind} {length} TDI ({hex_value(tdi, length)}) TDO ({hex_value(tdo, length)}) "
            f"MASK ({hex_value(mask, length)});")


def wait(figures, cycles):
    core_ns = 1000.0 / figures["core_mhz"]
    tck_ns = 1000.0 / figures["tck_mhz"]
    budget_ns = (cycles + figures["overhead"]) * (1 + RUN_MARGIN) * core_ns
    count = math.ceil(budget_ns / tck_ns) + STATUS_CROSSING_TCK
    seconds = math.ceil(budget_ns / 10.0) * 1e-8
    return count, seconds


def tests(figures):
    macros = figures["macros"]
    for number, instance in enumerate(INSTANCES):
        macro = macros[number]
        yield (f"macro{number:02d}_{instance}", 1 << number,
               f"{macro['function']}, {macro['words']} x {macro['bits']}, group {macro['group']}")
    for group in figures["groups"]:
        mask = sum(1 << number for number, macro in macros.items() if macro["group"] == group)
        yield f"group_{group.lower()}", mask, f"every macro of group {group}"


def idcode_test(idcode):
    length = idcode["length"]
    # Test-Logic-Reset selects IDCODE, so the register is shifted without an instruction scan.
    return [
        "",
        "! test idcode",
        f"! identification code {hex_value(idcode['value'], length)}, selected by the reset",
        "STATE RESET;",
        "STATE IDLE;",
        scan("SDR", length, 0, idcode["value"], (1 << length) - 1),
    ]


def write_svf(figures, output, idcode=None):
    control = figures["BIST_CTRL"]
    status = figures["BIST_STATUS"]
    ir_length = figures["ir_length"]
    ir_mask = (1 << ir_length) - 1
    start = 1 << figures["start_bit"]
    mask_width = figures["mask_field"][0] - figures["mask_field"][1] + 1
    mask_low = figures["mask_field"][1]
    control_defined = start | field_mask(figures["mask_field"])
    status_defined = field_mask(figures["done_field"]) | field_mask(figures["fail_field"]) | \
        (1 << figures["running_bit"])
    ratio = figures["core_mhz"] / figures["tck_mhz"]

    select_control = scan("SIR", ir_length, control["code"], figures["ir_capture"], ir_mask)
    select_status = scan("SIR", ir_length, status["code"], figures["ir_capture"], ir_mask)

    lines = [
        "! Generated by scripts/bist_svf.py from the figures of the Jewelwing-OST interface document.",
        "! Do not edit: change the document or the generator and run make svf.",
        f"! TCK {figures['tck_mhz']:g} MHz against core_clk {figures['core_mhz']:g} MHz, "
        f"{ratio:.2f} core_clk cycles a TCK.",
        f"! Each run waits its March cycles plus {figures['overhead']} cycles of overhead, "
        f"{RUN_MARGIN:.0%} more, and {STATUS_CROSSING_TCK} TCK for the status crossing.",
        "",
        f"FREQUENCY {figures['tck_mhz'] * 1e6:.1E} HZ;",
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "TRST ON;",
        "TRST OFF;",
        "STATE RESET;",
    ]
    if idcode:
        lines += idcode_test(idcode)

    for name, mask, description in tests(figures):
        groups = {figures["macros"][number]["group"] for number in range(len(INSTANCES)) if mask >> number & 1}
        cycles = figures["group_cycles"] * len(groups)
        count, seconds = wait(figures, cycles)
        mask_value = mask << mask_low
        done = mask << figures["done_field"][1]
        # A reset by TMS clears start, but the document leaves the mask after it undefined, so the
        # first capture of BIST_CTRL compares the start bit alone.
        lines += [
            "",
            f"! test {name}",
            f"! {description}, mask {hex_value(mask, mask_width)}, {cycles} core_clk cycles",
            "STATE RESET;",
            "STATE IDLE;",
            select_control,
            scan("SDR", control["length"], mask_value, 0, start),
            scan("SDR", control["length"], start | mask_value, mask_value, control_defined),
            f"RUNTEST IDLE {count} TCK {seconds:.2E} SEC ENDSTATE IDLE;",
            select_status,
            scan("SDR", status["length"], 0, done, status_defined),
            select_control,
            scan("SDR", control["length"], mask_value, start | mask_value, control_defined),
            f"RUNTEST IDLE {CLEAR_WAIT_TCK} TCK ENDSTATE IDLE;",
            select_status,
            scan("SDR", status["length"], 0, 0, status_defined),
        ]
    lines += ["", "STATE RESET;", ""]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--document", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--out", default=str(ROOT / "build/svf/ost_bist.svf"))
    parser.add_argument("--idcode", type=lambda text: int(text, 0),
                        help="also check this identification code (0x20057001), ahead of the BIST tests")
    args = parser.parse_args()
    if args.idcode is not None and (args.idcode < 0 or not args.idcode & 1):
        parser.error("--idcode needs bit 0 set, as IEEE 1149.1 asks")
    idcode = None
    try:
        figures = read_figures(args.document)
        if args.idcode is not None:
            idcode = read_idcode(args.document, args.idcode)
    except OSError as error:
        print(f"bist_svf: FAIL, {error}", file=sys.stderr)
        return 1
    except MissingFigure as error:
        print(f"bist_svf: FAIL, {args.document} lacks {error}", file=sys.stderr)
        return 1
    write_svf(figures, args.out, idcode)
    print(f"bist_svf: {args.out}, {len(INSTANCES) + len(figures['groups']) + bool(idcode)} tests, "
          f"{figures['group_cycles']} core_clk cycles a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
