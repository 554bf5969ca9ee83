#!/usr/bin/env python3
"""Give the nets that an ECO leaves alone their wires from the start layout.

The ECO stage routes every net globally from scratch, so that the touched
nets' global routes and the repair's wire estimates see the whole die, and
writes its layout without signal wires. This script copies each net's entry,
wires included, from the start layout's DEF into that DEF, for every net
that is not on the touched list. It fails on an untouched net that is not in
the start layout or whose connections differ there.
"""
import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def section(text, name):
    match = re.search(r'^%s (\d+) ;\n(.*?)^END %s\n' % (name, name), text, re.M | re.S)
    if not match:
        sys.exit('eco_wires: no %s section' % name)
    return match


def entries(body):
    found = []
    for line in body.splitlines(keepends=True):
        stripped = line.lstrip()
        if stripped.startswith('- '):
            found.append([stripped.split()[1], [line]])
        elif not found:
            sys.exit('eco_wires: text before the first entry: %r' % line)
        else:
            found[-1][1].append(line)
    return [(name, ''.join(lines)) for name, lines in found]


def connections(text):
    # The connections come before the first property of the entry.
    head = text.split('+', 1)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='DEF of the ECO stage, without signal wires')
    parser.add_argument('--start', required=True, help='DEF of the layout that the ECO starts from')
    parser.add_argument('--touched', required=True, help='names of the nets to be routed again, one a line')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = set(handle.read().split())
    with open(args.layout) as handle:
        layout = handle.read()
    with open(args.start) as handle:
        start = dict(entries(section(handle.read(), 'NETS').group(2)))

    nets = section(layout, 'NETS')
    base = entries(nets.group(2))
    names = {name for name, _ in base}
    unknown = touched - names
    if unknown:
        sys.exit('eco_wires: %d touched nets are not in the layout, such as %s' % (len(unknown), sorted(unknown)[0]))

    body = []
    kept = 0
    for name, text in base:
        if name in touched:
            body.append(text)
            continue
        if name not in start:
            sys.exit('eco_wires: net %s is not touched and not in the start layout' % name)
        if connections(start[name]) != connections(text):
            sys.exit('eco_wires: net %s is not touched and its connections differ from the start layout' % name)
        body.append(start[name])
        kept += 1

    result = layout[:nets.start()] + 'NETS %d ;\n' % len(base) + ''.join(body) + 'END NETS\n' + layout[nets.end():]
    with open(args.output, 'w') as handle:
        handle.write(result)
    print('eco_wires: %d of %d nets keep the wires of the start layout, %d touched' % (kept, len(base), len(touched)))


if __name__ == '__main__':
    main()
