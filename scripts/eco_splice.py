#!/usr/bin/env python3
"""Put the wiring of an ECO's touched nets into the patched layout.

The touched nets, and the few nets that the routing passes freed beside them,
are routed in a scratch session in which every other net is special
(eco/eco_route.tcl). This script takes the patched layout's DEF, whose
touched nets have no wires and whose other nets keep their wires, and replaces
each touched net's entry by the routed one of the scratch session's DEF. Its
components come from the scratch session too, which may have added antenna
diodes. It fails on a touched net without a routed entry, on a routed net that
is not touched, or on a component that moved.
"""
import argparse
import re
import sys


def read_text(path):
    """The whole DEF as text."""
    with open(path) as handle:
        text = handle.read()
    return text


def section(text, name):
    match = re.search(r'^%s (\d+) ;\n(.*?)^END %s\n' % (name, name), text, re.M | re.S)
    if not match:
        sys.exit('eco_splice: no %s section' % name)
    return match


def entries(body):
    """Entries of a NETS or COMPONENTS section, in order, by name."""
    found = []
    current = None
    for line in body.splitlines(keepends=True):
        stripped = line.lstrip()
        if stripped.startswith('- '):
            current = [stripped.split()[1], [line]]
            found.append(current)
        elif current is None:
            sys.exit('eco_splice: text before the first entry: %r' % line)
        else:
            current[1].append(line)
    return [(name, ''.join(lines)) for name, lines in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patched', required=True, help='DEF of the patched layout, touched nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF of the scratch session')
    parser.add_argument('--nets', required=True, nargs='+',
                        help='files of the names of the nets routed in the scratch session, one a line')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    touched = set()
    for path in args.nets:
        with open(path) as handle:
            touched.update(handle.read().split())
    patched = read_text(args.patched)
    routed = read_text(args.routed)

    patched_nets = section(patched, 'NETS')
    routed_nets = dict(entries(section(routed, 'NETS').group(2)))
    base = entries(patched_nets.group(2))
    names = [name for name, _ in base]
    missing = touched - set(routed_nets)
    if missing:
        sys.exit('eco_splice: %d touched nets have no routed entry, such as %s' % (len(missing), sorted(missing)[0]))
    stray = [name for name, text in routed_nets.items()
             if name not in touched and '+ ROUTED' in text]
    if stray:
        sys.exit('eco_splice: %d untouched nets were routed, such as %s' % (len(stray), stray[0]))
    unknown = touched - set(names)
    if unknown:
        sys.exit('eco_splice: %d touched nets are not in the patched layout, such as %s'
                 % (len(unknown), sorted(unknown)[0]))
    unrouted = [name for name in touched if '+ ROUTED' not in routed_nets[name]
                and routed_nets[name].count('( ') > 1]
    if unrouted:
        sys.exit('eco_splice: %d touched nets with pins have no wires, such as %s' % (len(unrouted), unrouted[0]))

    body = ''.join(routed_nets[name] if name in touched else text for name, text in base)
    result = (patched[:patched_nets.start()] + 'NETS %d ;\n' % len(base) + body + 'END NETS\n'
              + patched[patched_nets.end():])

    # Components: those of the scratch session, which hold the patched ones
    # unchanged, with any antenna diode added.
    old = dict(entries(section(patched, 'COMPONENTS').group(2)))
    new_match = section(routed, 'COMPONENTS')
    new = entries(new_match.group(2))
    changed = [name for name, text in new if name in old and old[name] != text]
    if changed:
        sys.exit('eco_splice: %d components changed in routing, such as %s' % (len(changed), changed[0]))
    lost = set(old) - {name for name, _ in new}
    if lost:
        sys.exit('eco_splice: %d components lost in routing, such as %s' % (len(lost), sorted(lost)[0]))
    added = [name for name, _ in new if name not in old]
    result_components = section(result, 'COMPONENTS')
    result = (result[:result_components.start()] + 'COMPONENTS %d ;\n' % len(new) + new_match.group(2)
              + 'END COMPONENTS\n' + result[result_components.end():])

    with open(args.output, 'w') as handle:
        handle.write(result)
    print('eco_splice: %d of %d nets take the routed wiring, %d components added in routing'
          % (len(touched), len(base), len(added)))


if __name__ == '__main__':
    main()
