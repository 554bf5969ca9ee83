#!/usr/bin/env python3
"""Gives listed clock nets back their rule wires where the reference had them."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) TAPER (.*?)\s*$")


def segment_key(layer, rest):
    return f"{layer} {' '.join(rest.split())}"


def tapered_segments(path, names):
    """Tapered segments of each listed net in the reference, as layer and points."""
    found = {name: set() for name in names}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = NET_START.match(line)
            if start:
                net = start.group(1) if start.group(1) in found else None
            if net:
                segment = SEGMENT.match(line)
                if segment:
                    found[net].add(segment_key(segment.group(2), segment.group(3)))
                if line.rstrip().endswith(";"):
                    net = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="DEF whose taper each net keeps")
    parser.add_argument("--nets", required=True, help="clock nets to restore, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    reference = tapered_segments(args.reference, names)
    seen = set()
    restored = 0
    kept = 0
    net = None
    inside = False
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside:
                start = NET_START.match(line)
                if start:
                    net = start.group(1) if start.group(1) in reference else None
                    ruled = False
                    if net:
                        seen.add(net)
                if net:
                    ruled = ruled or "NONDEFAULTRULE" in line
                    if "ROUTED" in line and not ruled:
                        sys.exit(f"trunk taper restore: {net} has no non-default rule")
                    segment = SEGMENT.match(line)
                    if segment:
                        if segment_key(segment.group(2), segment.group(3)) in reference[net]:
                            kept += 1
                        else:
                            line = f"{segment.group(1)}{segment.group(2)} {segment.group(3)}\n"
                            restored += 1
                    if line.rstrip().endswith(";"):
                        net = None
            target.write(line)
    missing = sorted(set(names) - seen)
    if missing:
        sys.exit(f"trunk taper restore: {len(missing)} listed nets not found, such as {missing[0]}")
    print(f"trunk taper restore: {len(names)} nets, {restored} segments back on the rule, "
          f"{kept} tapered as in the reference")


if __name__ == "__main__":
    main()
