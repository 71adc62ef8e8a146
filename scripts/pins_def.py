#!/usr/bin/env python3
"""Write the pins of a layout's DEF, with its units and die area, as a DEF of its own."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--source", required=True, help="what the DEF is, for the first line")
args = parser.parse_args()

header = []
pins = []
in_pins = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith(("VERSION ", "DIVIDERCHAR ", "BUSBITCHARS ", "DESIGN ", "UNITS ", "DIEAREA ")):
            header.append(line)
        elif line.startswith("PINS "):
            in_pins = True
        if in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                break

if len(header) != 6 or not pins or not pins[-1].startswith("END PINS"):
    sys.exit(f"pins_def: {args.def_file} lacks its header lines or a whole PINS section")

with open(args.out, "w") as out:
    out.write(f"# pins of {args.source}, written by scripts/pins_def.py\n")
    out.writelines(header)
    out.write("\n")
    out.writelines(pins)
    out.write("\nEND DESIGN\n")
