#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    masters = Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters[words[2]] += 1
    if declared is None or not inside:
        raise ValueError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Checks the share of SLVT cells in a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_vt_mix: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 2

    # Logic cells are the standard cells with a function: macros and the
    # physical-only tap, filler and decap cells are left out.
    counts = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if not match:
            counts["macro"] += count
        elif PHYSICAL.match(master):
            counts["physical"] += count
        else:
            counts[match.group(1)] += count
    logic = counts["R"] + counts["L"] + counts["SL"]
    if logic == 0:
        print(f"check_vt_mix: {args.def_file} has no logic cells", file=sys.stderr)
        return 2

    share = {flavour: 100.0 * counts[flavour] / logic for flavour in ("R", "L", "SL")}
    print(f"check_vt_mix: {args.def_file}")
    print(f"  logic cells {logic}: RVT {counts['R']} ({share['R']:.1f} %), LVT {counts['L']} ({share['L']:.1f} %), "
          f"SLVT {counts['SL']} ({share['SL']:.1f} %)")
    print(f"  left out: {counts['physical']} tap, filler and decap cells and {counts['macro']} macro instances")
    if share["SL"] > args.limit_pct:
        print(f"VT MIX FAIL: SLVT {share['SL']:.1f} % of logic cells, limit {args.limit_pct:g} %")
        return 1
    print(f"VT MIX PASS: SLVT {share['SL']:.1f} % of logic cells, limit {args.limit_pct:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
