#!/usr/bin/env python3
"""Join the spare tables of successive metal-only fixes into the table of the spares in use after the last."""

import argparse
import re
import sys


def rows(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    return lines[0], lines[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="spare tables, oldest first")
    parser.add_argument("--cuts", action="append", default=[], help="pin tables of the later fixes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = None
    spares = {}
    for path in args.tables:
        head, body = rows(path)
        header = header or head
        for instance, function, reads, drives in body:
            if instance in spares:
                sys.exit(f"spares-in-use: {instance} is taken twice, again in {path}")
            spares[instance] = [instance, function, reads, drives]

    # a pin that a later fix puts back on its group's tie leaves the reads
    for path in args.cuts:
        _, body = rows(path)
        for pin, _, new_net, _ in body:
            instance, name = pin.rsplit("/", 1)
            if instance not in spares:
                continue
            if not re.fullmatch(r"spare_g\d+_(lo|hi)", new_net):
                sys.exit(f"spares-in-use: {pin} of a spare in use moves to {new_net}, not to a tie")
            reads = [pair for pair in spares[instance][2].split() if pair.split("=")[0] != name]
            spares[instance][2] = " ".join(reads)

    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        out.writelines("\t".join(row) + "\n" for row in spares.values())
    print(f"spares-in-use: {len(spares)} spares in {args.out}")


if __name__ == "__main__":
    main()
