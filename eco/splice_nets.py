#!/usr/bin/env python3
"""Put the wires of the touched nets, routed in the scratch layout, into the edited layout."""

import argparse
import re
import sys


def net_entries(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    name = None
    for index in range(start + 1, end):
        match = re.match(r"    - (\S+)", lines[index])
        if match:
            name = match.group(1)
            entries[name] = [index, index]
        elif name is not None:
            entries[name][1] = index
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    edit = open(args.edit).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    # DEF escapes the brackets of instance names, not of port nets
    _, _, edit_entries = net_entries(edit)
    _, _, scratch_entries = net_entries(scratch)

    replace = {}
    for name in wanted:
        key = name if name in edit_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edit_entries or key not in scratch_entries:
            sys.exit(f"splice: FAIL net {name} is missing from the edited or the scratch layout")
        first, last = scratch_entries[key]
        body = scratch[first:last + 1]
        if not any("ROUTED" in line for line in body):
            sys.exit(f"splice: FAIL net {name} has no wire in the scratch layout")
        replace[edit_entries[key][0]] = (edit_entries[key][1], body)

    out = []
    index = 0
    while index < len(edit):
        if index in replace:
            last, body = replace[index]
            out.extend(body)
            index = last + 1
        else:
            out.append(edit[index])
            index += 1
    open(args.out, "w").write("".join(out))
    print(f"splice: {len(replace)} nets take their wires from {args.scratch}")


if __name__ == "__main__":
    main()
