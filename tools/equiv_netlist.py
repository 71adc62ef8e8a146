#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def header(text, top):
    match = re.search(r'^\s*module\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.M | re.S)
    if not match:
        sys.exit(f'equiv_netlist: no module {top}')
    return match


def drop_output(text, top, port):
    match = header(text, top)
    ports = [entry for entry in match.group(1).split(',') if entry.strip() != port]
    text = text[:match.start(1)] + ','.join(ports) + text[match.end(1):]
    declared = re.search(r'^\s*wire(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;', text, re.M)
    replacement = '' if declared else r'\1wire\2 ' + port + ';'
    text, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;',
                          replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'equiv_netlist: no output {port}')
    return text


def free_latches(text, pattern):
    instance = re.compile(r'^\s*(' + NAME + r')\s+(' + NAME + r')\s*\((.*?)\)\s*;[ \t]*\n', re.M | re.S)
    nets = []
    kept = []
    position = 0
    for match in instance.finditer(text):
        cell, name, pins = match.groups()
        if not fnmatch.fnmatchcase(name.lstrip('\\').rstrip(), pattern):
            continue
        if not re.match(r'(DLL|DHL)', cell):
            sys.exit(f'equiv_netlist: {name} is a {cell}, not a latch')
        output = re.search(r'\.Q\s*\(\s*(' + NAME + r')\s*\)', pins)
        if not output:
            sys.exit(f'equiv_netlist: {name} drives no net')
        nets.append(output.group(1).strip())
        kept.append(text[position:match.start()])
        position = match.end()
    kept.append(text[position:])
    text = ''.join(kept)
    for net in nets:
        text = re.sub(r'^\s*wire\s+' + re.escape(net) + r'\s*;[ \t]*\n', '', text, flags=re.M)
    return text, nets


def add_inputs(text, top, nets):
    if not nets:
        return text
    match = header(text, top)
    ports = match.group(1).rstrip() + ''.join(f',\n    {net}' for net in nets)
    declarations = ''.join(f'\n  input {net};' for net in nets)
    return text[:match.start(1)] + ports + text[match.end(1):match.end()] + declarations + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--top', default='ost')
    parser.add_argument('--drop-output', action='append', default=[])
    parser.add_argument('--free', help='instance names of lockup latches to cut out')
    parser.add_argument('--freed', help='file that lists the nets made inputs by --free')
    parser.add_argument('--inputs', help='such a file, whose nets become unused inputs')
    parser.add_argument('--rename', action='append', default=[], metavar='OLD=NEW',
                        help='an instance that takes the name of its register in the other netlist')
    parser.add_argument('--drop', help='instances to leave out, such as the free spare flip-flops')
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    for port in args.drop_output:
        text = drop_output(text, args.top, port)
    for pair in args.rename:
        old, new = pair.split('=', 1)
        text, count = re.subn(r'(?m)^(\s*\w+\s+)' + re.escape(old) + r'(\s*\()', lambda m: m.group(1) + '\\' + new + ' ' + m.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f'equiv_netlist: {old} names {count} instances, not one')
    dropped = 0
    if args.drop:
        def keep(match):
            nonlocal dropped
            if fnmatch.fnmatchcase(match.group(2).lstrip('\\'), args.drop):
                dropped += 1
                return ''
            return match.group(0)
        text = re.sub(r'(?ms)^(\s*\w+\s+)(' + NAME + r')\s*\(.*?\);\n', keep, text)

    nets = []
    if args.free:
        text, nets = free_latches(text, args.free)
        if args.freed:
            with open(args.freed, 'w') as handle:
                handle.write(''.join(net + '\n' for net in nets))
    if args.inputs:
        with open(args.inputs) as handle:
            nets += [line.strip() for line in handle if line.strip()]
    text = add_inputs(text, args.top, nets)

    with open(args.target, 'w') as handle:
        handle.write(text)
    print(f'equiv_netlist: {args.target}: {len(nets)} inputs added, {dropped} instances left out')


if __name__ == '__main__':
    main()
