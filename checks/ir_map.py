#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# Static drop is linear in the current, so the drop at 1.25 times peak power is the sign-off run's
# own drop scaled by 1.25.
SCALE = 1.25
LIMIT_PCT = 3.0


def read_drops(path, supply, is_ground):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                continue
            drop = volts if is_ground else supply - volts
            points.append((x, y, SCALE * max(drop, 0.0)))
    return points


def colour(share):
    # blue through green and yellow to red
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the sign-off run's out folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    args = parser.parse_args()

    folder = Path(args.out) / "ir"
    nets = {"VDD": False, "VSS": True}
    drops = {}
    for net, is_ground in nets.items():
        path = folder / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"no {path}")
        drops[net] = read_drops(path, args.supply, is_ground)
        if not drops[net]:
            sys.exit(f"{path} holds no voltages")

    xs = [x for points in drops.values() for x, _, _ in points]
    ys = [y for points in drops.values() for _, y, _ in points]
    x0, y0 = min(xs), min(ys)
    columns = int((max(xs) - x0) / args.bin) + 1
    rows = int((max(ys) - y0) / args.bin) + 1
    limit = LIMIT_PCT / 100.0 * args.supply

    # MAPS
    # One panel a net, side by side, each cell showing its worst drop against the limit. Cells without
    # an instance stay grey, so the notch and the macros show.
    gap = 4
    width = 2 * columns + gap
    pixels = [[(200, 200, 200)] * width for _ in range(rows)]
    for panel, net in enumerate(nets):
        worst = {}
        for x, y, drop in drops[net]:
            key = (int((x - x0) / args.bin), int((y - y0) / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in worst.items():
            pixels[rows - 1 - row][panel * (columns + gap) + column] = colour(drop / limit)
        for row in range(rows):
            for column in range(columns, columns + gap):
                pixels[row][column] = (255, 255, 255)
        top = max(drop for _, _, drop in drops[net])
        print(f"{net}: worst drop at {SCALE} times peak power {1e3 * top:.2f} mV, "
              f"{100 * top / args.supply:.2f}% of {args.supply} V (limit {LIMIT_PCT}%)")

    zoom = max(1, 900 // width)
    big = [[pixel for pixel in row for _ in range(zoom)] for row in pixels for _ in range(zoom)]
    write_png(args.png, width * zoom, rows * zoom, big)
    print(f"wrote {args.png}: VDD left, VSS right, blue none to red at the limit")


if __name__ == "__main__":
    main()
