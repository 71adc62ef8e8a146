#!/usr/bin/env python3
"""Check the scan chain description or scan procedure, and with --netlist the chains as wired."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 16
LENGTH_SPREAD = 0.01


def check_description(description, exempt):
    faults = []
    chains = description["chains"]
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        faults.append("chain indices are not 0 to 15")

    lengths = []
    for chain in chains:
        index = chain["index"]
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        lockups = [element for element in elements if element["kind"] == "lockup"]
        lengths.append(len(flops))
        if chain["length"] != len(flops):
            faults.append(f"chain {index}: length {chain['length']} but {len(flops)} flops")
        if chain["inversions"] != len(flops):
            faults.append(f"chain {index}: {chain['inversions']} inversions for {len(flops)} flops")
        if chain["lockups"] != len(lockups):
            faults.append(f"chain {index}: {chain['lockups']} lockups stated, {len(lockups)} listed")
        if not elements or elements[0]["kind"] != "flop" or elements[-1]["kind"] != "flop":
            faults.append(f"chain {index}: does not begin and end on a flop")
            continue
        if elements[-1].get("sync_first"):
            faults.append(f"chain {index}: ends on synchronizer first stage {elements[-1]['name']}")

        previous = None
        for position, element in enumerate(elements):
            if element["kind"] == "lockup":
                following = elements[position + 1] if position + 1 < len(elements) else None
                if previous is None or following is None or following["kind"] != "flop":
                    faults.append(f"chain {index}: lockup {element['name']} is not between two flops")
                elif previous["clock"] == following["clock"]:
                    faults.append(f"chain {index}: lockup {element['name']} where the clock does not change")
                elif element["clock"] != previous["clock"]:
                    faults.append(f"chain {index}: lockup {element['name']} is not on the launching clock")
                if previous is not None and previous.get("sync_first"):
                    faults.append(f"chain {index}: synchronizer first stage {previous['name']} feeds a lockup")
                continue
            before = elements[position - 1] if position > 0 else None
            if before is not None and before["kind"] == "flop" and before["clock"] != element["clock"]:
                faults.append(f"chain {index}: no lockup from {before['name']} ({before['clock']}) "
                              f"to {element['name']} ({element['clock']})")
            previous = element

    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) / min(lengths) > LENGTH_SPREAD:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 1%")
    if sum(lengths) != description["scan_flops"]:
        faults.append(f"{sum(lengths)} flops in chains, {description['scan_flops']} stated")

    names = [element["name"] for chain in chains for element in chain["elements"]]
    if len(names) != len(set(names)):
        faults.append("an element appears twice")

    for flop in description["non_scan"]:
        if not any(re.fullmatch(pattern, flop["name"]) for pattern in exempt):
            faults.append(f"non-scan flop {flop['name']} is not on the exempt list")
    return faults


def check_procedure(procedure):
    faults = []
    cells = procedure.get("scan_cells", {})
    for chain in procedure["chains"]:
        index = chain["index"]
        inversions = 0
        for element in chain["elements"]:
            cell = cells.get(element["cell"])
            if cell is None:
                faults.append(f"chain {index}: cell {element['cell']} of {element['name']} is not described")
                continue
            if element.get("inverting") != cell["inverting"]:
                faults.append(f"chain {index}: {element['name']} is marked inverting={element.get('inverting')}, "
                              f"its cell {element['cell']} inverting={cell['inverting']}")
            inversions += cell["inverting"]
            if element["kind"] == "lockup" and not element.get("edge"):
                faults.append(f"chain {index}: lockup {element['name']} has no edge")
        stated = "inverted" if chain.get("inverted") else "true"
        actual = "inverted" if inversions % 2 else "true"
        if stated != actual:
            faults.append(f"chain {index}: stated {stated} end to end, its {inversions} inverting cells make it {actual}")

    modes = procedure["modes"]
    required = {"shift": {"scan_mode": 1, "scan_en": 1}, "capture": {"scan_mode": 1, "scan_en": 0, "scan_in": 0}}
    for mode, pins in required.items():
        values = {record["port"]: record["value"] for record in modes[mode]["inputs"]}
        for port, value in pins.items():
            if values.get(port) != value:
                faults.append(f"{mode}: {port} is {values.get(port)}, not {value}")
        for port in modes[mode]["clocks"]:
            if values.get(port) != "pulsed":
                faults.append(f"{mode}: clock {port} is {values.get(port)}, not pulsed")
    for flop in procedure["non_scan"]:
        if not flop.get("held"):
            faults.append(f"non-scan flop {flop['name']} has no hold")
    if "do not edit" not in procedure.get("generated", ""):
        faults.append("the procedure does not say that it is generated")
    return faults


def read_exempt(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            glob = line.split("\t")[0]
            patterns.append(re.escape(glob).replace(r"\*", ".*").replace(r"\?", "."))
    return patterns


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases[left] = right
    cells = {}
    for cell, name, pins in re.findall(
            r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (cell, connections)
    return cells, aliases


def check_netlist(description, path, top, exempt):
    cells, aliases = read_netlist(path, top)
    faults = []
    readers = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("SDF"):
            readers.setdefault(pins.get("SI"), []).append(name)
        elif re.match(r"^(DLL|DHL)", cell):
            readers.setdefault(pins.get("D"), []).append(name)
        elif re.match(r"^(BUF|HB|INV)", cell):
            readers.setdefault(pins.get("A"), []).append(name)
    driven_ports = {right: left for left, right in aliases.items()}
    scan_cells = {name for name, (cell, _) in cells.items() if cell.startswith("SDF")}
    chained = set()

    def reach(net):
        """Scan inputs and nets that a net reaches, through buffers and inverter pairs the layout added."""
        found, nets, pending = [], [net], [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for name in readers.get(current, []):
                cell, pins = cells[name]
                if re.match(r"^(BUF|HB|INV)", cell):
                    output = pins.get("Y")
                    parity = inverted ^ cell.startswith("INV")
                    if not parity:
                        nets.append(output)
                    pending.append((output, parity))
                elif name not in chained:
                    if inverted:
                        faults.append(f"{name} takes its scan input through an odd number of inverters")
                    found.append(name)
        return found, nets

    for chain in description["chains"]:
        index = chain["index"]
        net = f"scan_in[{index}]"
        traced = []
        for _ in range(len(chain["elements"]) + 1):
            following, _ = reach(net)
            if not following:
                break
            if len(following) > 1:
                faults.append(f"chain {index}: {net} reaches {len(following)} scan inputs")
                break
            name = following[0]
            chained.add(name)
            traced.append(name)
            cell, pins = cells[name]
            net = pins.get("QN") or pins.get("Q")
        expected = [element["name"] for element in chain["elements"]]
        if traced != expected:
            for position, (seen, listed) in enumerate(zip(traced, expected)):
                if seen != listed:
                    faults.append(f"chain {index}: position {position} is {seen} in the netlist, "
                                  f"{listed} in the description")
                    break
            else:
                faults.append(f"chain {index}: {len(traced)} elements wired, {len(expected)} described")
        port = f"scan_out[{index}]"
        _, nets = reach(net)
        if port not in nets and not any(driven_ports.get(end) == port for end in nets):
            faults.append(f"chain {index}: {port} is not driven by the last flop")
    # spare scan cells wait off the chains, each under an exempt pattern
    unchained = {name for name in scan_cells - chained
                 if not any(re.fullmatch(pattern, name) for pattern in exempt)}
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", default=str(ROOT / "build/scan/chains.json"))
    parser.add_argument("--exempt", nargs="+", default=[str(ROOT / "flow/scan_exempt.tsv")])
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="ost")
    args = parser.parse_args()

    for path in (args.chains, *args.exempt, args.netlist):
        if path and not Path(path).is_file():
            print(f"check chains: FAIL, missing {path}")
            return 1
    description = json.loads(Path(args.chains).read_text())
    exempt = [pattern for path in args.exempt for pattern in read_exempt(path)]
    faults = check_description(description, exempt)
    if "modes" in description:
        faults += check_procedure(description)
    if args.netlist:
        faults += check_netlist(description, args.netlist, args.top, exempt)

    lengths = [chain["length"] for chain in description["chains"]]
    lockups = sum(chain["lockups"] for chain in description["chains"])
    print(f"check chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockups, {len(description['non_scan'])} flops not scanned")
    for fault in faults[:40]:
        print(f"check chains: {fault}")
    print("check chains: PASS" if not faults else f"check chains: FAIL, {len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
