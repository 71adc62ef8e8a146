#!/usr/bin/env python3
"""Put the spare scan flops that a metal-only fix takes into the chain description, each after the flop whose scan output it now reads."""

import argparse
import json
import re
import sys


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the fixed layout")
    parser.add_argument("--flop", action="append", required=True, metavar="SPARE=AFTER",
                        help="a spare flop in use and the chain flop that now drives its scan input")
    parser.add_argument("--clock", required=True, help="its clock domain")
    parser.add_argument("--spare-exempt", required=True, help="the spare flops' exemption, a glob and a reason")
    parser.add_argument("--json", required=True, help="new chain description")
    parser.add_argument("--exempt", required=True, help="the spare flops left off the chains, one name a line")
    args = parser.parse_args()

    description = json.load(open(args.chains))
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    placed = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)\s*(?:\+ \w+ \w+ )*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    # into their chains
    taken = []
    for pair in args.flop:
        flop, after = pair.split("=", 1)
        if flop not in placed:
            sys.exit(f"chains: {flop} is not in {args.def_file}")
        cell, x, y = placed[flop]
        found = [(chain, position) for chain in description["chains"]
                 for position, element in enumerate(chain["elements"]) if element["name"] == after]
        if len(found) != 1:
            sys.exit(f"chains: {after} is on {len(found)} chains, not one")
        chain, position = found[0]
        element = {"name": flop, "kind": "flop", "cell": cell, "clock": args.clock, "x": x, "y": y, "sync_first": False}
        chain["elements"].insert(position + 1, element)
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        chain["length"] = len(flops)
        chain["inversions"] = len(flops)
        chain["wire_um"] = round(sum(distance(a, b) for a, b in zip(flops, flops[1:])), 3)
        description["scan_flops"] += 1
        taken.append(flop)
        print(f"chains: {flop} ({cell}, {x:.3f} {y:.3f}) on chain {chain['index']} after {after}, "
              f"chain length {chain['length']}")
    lengths = [chain["length"] for chain in description["chains"]]
    print(f"chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    with open(args.json, "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")

    # every other spare flop stays off the chains
    pattern, reason = open(args.spare_exempt).read().strip().split("\t", 1)
    glob = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    spares = sorted(name for name, (master, _, _) in placed.items()
                    if glob.match(name) and re.match(r"(DFF|SDF)", master) and name not in taken)
    with open(args.exempt, "w") as out:
        out.writelines(f"{name}\t{reason}\n" for name in spares)
    print(f"chains: {len(spares)} spare flops stay off the chains")


if __name__ == "__main__":
    main()
