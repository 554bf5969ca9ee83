#!/usr/bin/env python3
import argparse
import os
import re
import sys

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (M[4-7]) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with one signal wire added on the track "
                                     "next to a clock trunk wire.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--length-um", type=float, default=1.0)
    args = parser.parse_args()

    # Trunk segment and track steps
    steps = {}
    units = None
    current = None
    trunk = None
    found = None
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["TRACKS"]:
                steps[words[-2], words[1]] = int(words[6])
            elif words[:1] == ["-"]:
                current = words[1]
                trunk = None
            if "NONDEFAULTRULE clock_trunk" in line:
                trunk = current
            if trunk and "TAPER" not in line:
                match = SEGMENT.search(line)
                if match:
                    layer, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if abs(x1 - x0) + abs(y1 - y0) >= 2 * args.length_um * units:
                        found = (trunk, layer, x0, y0, x1, y1)
                        break
    if found is None:
        raise SystemExit(f"plant_neighbour: no trunk wire of 2 um or more on M4 to M7 in {args.def_file}")
    trunk, layer, x0, y0, x1, y1 = found
    half = round(args.length_um * units / 2)
    if y0 == y1:
        y = y0 + steps[layer, "Y"]
        middle = (x0 + x1) // 2
        wire = f"NEW {layer} ( {middle - half} {y} ) ( {middle + half} * )"
    else:
        x = x0 + steps[layer, "X"]
        middle = (y0 + y1) // 2
        wire = f"NEW {layer} ( {x} {middle - half} ) ( * {middle + half} )"

    # Copy with the wire on the first routed signal net
    victim = None
    inside = False
    entry = []
    with open(args.def_file) as source, open(args.output + ".new", "w") as target:
        for line in source:
            if inside and (line.lstrip().startswith("- ") or line.startswith("END NETS")) and entry:
                text = "".join(entry)
                if victim is None and "+ ROUTED" in text and "USE CLOCK" not in text and "NONDEFAULTRULE" not in text:
                    victim = text.split()[1]
                    body = text.rstrip()
                    if not body.endswith(";"):
                        raise SystemExit(f"plant_neighbour: net {victim} does not end with ;")
                    text = body[:-1].rstrip() + f"\n      {wire} ;\n"
                target.write(text)
                entry = []
            if line.startswith("END NETS"):
                inside = False
            if inside:
                entry.append(line)
            else:
                target.write(line)
            if line.startswith("NETS "):
                inside = True
    if victim is None:
        raise SystemExit("plant_neighbour: no routed signal net")
    os.replace(args.output + ".new", args.output)
    print(f"plant_neighbour: {victim} gets {wire}, on the track next to {trunk}")


if __name__ == "__main__":
    sys.exit(main())
