#!/usr/bin/env python3
"""Take registers off the scan chains of a chain description and restore the length balance."""

import argparse
import fnmatch
import json
import math
import sys

LENGTH_SPREAD = 0.01


def flops(chain):
    return [element for element in chain["elements"] if element["kind"] == "flop"]


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def data_pin(element):
    return "D" if element["kind"] == "lockup" else "SI"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the start layout")
    parser.add_argument("--exempt", required=True, help="registers to take off, a glob and a reason a line")
    parser.add_argument("--cell", required=True, help="their new cell")
    parser.add_argument("--clock", required=True, help="their new clock domain, such as tck/fall")
    parser.add_argument("--json", required=True, help="new chain description")
    parser.add_argument("--tcl", required=True, help="scan input moves for the layout")
    args = parser.parse_args()

    description = json.load(open(args.chains))
    chains = {chain["index"]: chain for chain in description["chains"]}
    moves = []  # (pin owner, pin, source): source is ("si", name) for the old net at a data pin, ("qn", name)

    exempt = [line.split("\t", 1) for line in open(args.exempt).read().splitlines() if line.strip()]

    def reason_of(name):
        return next((reason for pattern, reason in exempt if fnmatch.fnmatchcase(name, pattern)), None)

    # off the chains
    taken = []
    for chain in chains.values():
        elements = chain["elements"]
        kept = []
        for position, element in enumerate(elements):
            if element["kind"] == "flop" and reason_of(element["name"]):
                if position == 0 or position == len(elements) - 1:
                    sys.exit(f"chains: {element['name']} ends chain {chain['index']}")
                taken.append((chain["index"], element))
                continue
            kept.append(element)
        for position, element in enumerate(kept[1:], 1):
            previous = elements.index(kept[position - 1])
            if elements.index(element) != previous + 1:
                moves.append((element["name"], data_pin(element), ("si", elements[previous + 1]["name"])))
        chain["elements"] = kept
    if not taken:
        sys.exit(f"chains: no register matches {args.exempt}")

    # restore the balance
    # Runs come from the chains whose ends lie next to the short chain's core part: the
    # last flops but one of the chain that ends nearest its head go in at its head, and the
    # first flops of the chain that begins nearest its last core flop go in ahead of its lockup.
    longest = max(len(flops(chain)) for chain in chains.values())
    floor = math.ceil(longest / (1 + LENGTH_SPREAD))
    for chain in sorted(chains.values(), key=lambda chain: chain["index"]):
        missing = floor - len(flops(chain))
        if missing <= 0:
            continue
        spare = longest - floor
        head = chain["elements"][0]
        lockup = next((position for position, element in enumerate(chain["elements"])
                       if element["kind"] == "lockup"), len(chain["elements"]))
        last_core = chain["elements"][lockup - 1]
        others = [other for other in chains.values() if other is not chain and len(other["domains"]) == 1
                  and other["domains"] == [head["clock"]]]
        tail_donor = min(others, key=lambda other: distance(flops(other)[-1], head))
        head_donor = min((other for other in others if other is not tail_donor),
                         key=lambda other: distance(flops(other)[0], last_core))
        from_tail = min(spare, math.ceil(missing / 2))
        from_head = missing - from_tail
        if from_head > spare:
            sys.exit(f"chains: chain {chain['index']} needs {missing} flops, two neighbours give {2 * spare}")

        # run from the tail donor to the head
        donor = tail_donor["elements"]
        run = donor[-1 - from_tail:-1]
        moves.append((donor[-1]["name"], data_pin(donor[-1]), ("si", run[0]["name"])))
        moves.append((run[0]["name"], "SI", ("si", head["name"])))
        moves.append((head["name"], data_pin(head), ("qn", run[-1]["name"])))
        tail_donor["elements"] = donor[:-1 - from_tail] + donor[-1:]
        chain["elements"] = run + chain["elements"]
        lockup += len(run)

        # run from the head donor to the end of the core part
        if from_head:
            donor = head_donor["elements"]
            run = donor[:from_head]
            follower = chain["elements"][lockup] if lockup < len(chain["elements"]) else None
            if follower is None:
                sys.exit(f"chains: chain {chain['index']} has no lockup to insert ahead of")
            moves.append((donor[from_head]["name"], data_pin(donor[from_head]), ("si", run[0]["name"])))
            moves.append((run[0]["name"], "SI", ("si", follower["name"])))
            moves.append((follower["name"], data_pin(follower), ("qn", run[-1]["name"])))
            head_donor["elements"] = donor[from_head:]
            chain["elements"] = chain["elements"][:lockup] + run + chain["elements"][lockup:]
        print(f"chains: chain {chain['index']} takes {from_tail} flops from the end of chain "
              f"{tail_donor['index']} and {from_head} from the head of chain {head_donor['index']}")

    # description
    total = 0
    for chain in chains.values():
        chain_flops = flops(chain)
        chain["length"] = len(chain_flops)
        chain["inversions"] = len(chain_flops)
        chain["lockups"] = len(chain["elements"]) - len(chain_flops)
        domains = []
        for element in chain_flops:
            if element["clock"] not in domains:
                domains.append(element["clock"])
        chain["domains"] = domains
        chain["wire_um"] = round(sum(distance(a, b) for a, b in zip(chain_flops, chain_flops[1:])), 3)
        total += len(chain_flops)
    description["scan_flops"] = total
    for _, element in taken:
        description["non_scan"].append({"name": element["name"], "cell": args.cell, "clock": args.clock,
                                        "reason": reason_of(element["name"])})
    description["non_scan"].sort(key=lambda flop: flop["name"])
    with open(args.json, "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")

    with open(args.tcl, "w") as out:
        out.write("# written by eco/chains.py\nset eco_scan_moves {\n")
        for owner, pin, (kind, name) in moves:
            out.write(f"  {{{{{owner}}} {pin} {kind} {{{name}}}}}\n")
        out.write("}\n")
    lengths = sorted(len(flops(chain)) for chain in chains.values())
    print(f"chains: {len(taken)} flops taken off, {len(moves)} scan inputs moved, "
          f"lengths {lengths[0]} to {lengths[-1]}, {total} flops")


if __name__ == "__main__":
    main()
