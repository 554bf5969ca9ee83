#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    # Blue for no drop through green and yellow to red at the top of the scale.
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of one supply net from its voltage file.")
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--summary", required=True, help="the early analysis' figures, with supply and limit")
    parser.add_argument("--bin", type=float, default=1.0, help="microns a pixel")
    args = parser.parse_args()

    # The top of the colour scale is the drop limit.
    try:
        with open(args.summary) as handle:
            figures = dict(line.split() for line in handle if line.strip())
        volts = float(figures["supply_v"])
        scale_mv = volts * float(figures["limit_pct"]) * 10.0
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: cannot read {args.summary}: {error}", file=sys.stderr)
        return 2
    supply = volts if args.net == "VDD" else 0.0

    drops = {}
    width = height = 0
    try:
        with open(args.voltages) as handle:
            for row in csv.DictReader(handle):
                x = int(float(row["X location"]) / args.bin)
                y = int(float(row["Y location"]) / args.bin)
                drop = abs(float(row["Voltage"]) - supply) * 1e3
                drops[(x, y)] = max(drops.get((x, y), 0.0), drop)
                width, height = max(width, x + 1), max(height, y + 1)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: cannot read {args.voltages}: {error}", file=sys.stderr)
        return 2
    if not drops:
        print(f"ir_map: {args.voltages} holds no pins", file=sys.stderr)
        return 2

    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            if (x, y) in drops:
                row += colour(min(drops[(x, y)] / scale_mv, 1.0))
            else:
                row += (0, 0, 0)
        rows.append(row)
    write_png(args.output, width, height, rows)
    print(f"ir_map: {args.net} worst {max(drops.values()):.2f} mV, scale 0 to {scale_mv:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
