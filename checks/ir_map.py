#!/usr/bin/env python3
import argparse
import csv
import json
import math
import struct
import sys
import zlib
from pathlib import Path

# Static drop is linear in the current, so the drop at 1.25 times peak power is the sign-off run's
# own drop scaled by 1.25.
SCALE = 1.25
LIMIT_PCT = 3.0
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


class Unreadable(Exception):
    pass


def read_drops(path, supply, is_ground):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path} has no column {', '.join(missing)} (header {reader.fieldnames})")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {line} is not a number row: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {line} is not a number row: {row}")
            drop = volts if is_ground else supply - volts
            points.append((x, y, SCALE * max(drop, 0.0), row["Instance"]))
    if not points:
        raise Unreadable(f"{path} holds no voltages")
    return points


def colour(share):
    # blue through green and yellow to red at the line, magenta over it
    if share >= 1.0:
        return (200, 0, 200)
    share = max(share, 0.0)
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


def run_figures(folder):
    path = folder / "report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["figures"]
        status = report["checks"]["ir"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} gives no ir check: {error!r}")
    return status, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the sign-off run's out folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts (TT)")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--nets", default="VDD:power,VSS:ground")
    parser.add_argument("--data", help="folder for each net's drops at 1.25 times peak power, one CSV a net")
    args = parser.parse_args()

    folder = Path(args.out)
    nets = {}
    for entry in args.nets.split(","):
        name, kind = entry.split(":")
        nets[name] = kind == "ground"

    # VOLTAGES OF THE RUN
    # The ir check writes one voltage file a supply net, a row for each supply pin of each instance.
    try:
        status, figures = run_figures(folder)
        drops = {net: read_drops(folder / "ir" / f"{net}.voltage.csv", args.supply, is_ground)
                 for net, is_ground in nets.items()}
    except (OSError, Unreadable) as error:
        print(f"FAIL IR map: {error}")
        return 1
    print(f"sign-off ir check: {status}, ir_drop_pct {figures.get('ir_drop_pct', 'not given')} at peak power "
          f"{figures.get('power_mw', 'not given')} mW")

    if args.data:
        folder_out = Path(args.data)
        folder_out.mkdir(parents=True, exist_ok=True)
        for net, points in drops.items():
            path = folder_out / f"{net}.drop.csv"
            with open(path, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(("instance", "x_um", "y_um", "drop_mv", "drop_pct"))
                for x, y, drop, instance in sorted(points, key=lambda point: -point[2]):
                    writer.writerow((instance, f"{x:g}", f"{y:g}", f"{1e3 * drop:.3f}", f"{100 * drop / args.supply:.3f}"))
            print(f"wrote {path}: {len(points)} supply pins, worst first, drop at {SCALE} times peak power")

    xs = [x for points in drops.values() for x, _, _, _ in points]
    ys = [y for points in drops.values() for _, y, _, _ in points]
    x0, y0 = min(xs), min(ys)
    columns = int((max(xs) - x0) / args.bin) + 1
    rows = int((max(ys) - y0) / args.bin) + 1
    limit = LIMIT_PCT / 100.0 * args.supply

    # MAPS
    # One panel a net, side by side, each cell showing its worst drop against the line. Cells without
    # a supply pin stay grey, so the notch and the macros show. Cells at or over the line are drawn
    # magenta and the line itself black, where a cell over it meets one under it.
    gap = 4
    bar = max(2, rows // 12)
    width = len(nets) * columns + (len(nets) - 1) * gap
    pixels = [[(200, 200, 200)] * width for _ in range(rows)]
    over_line = 0
    for panel, net in enumerate(nets):
        worst = {}
        for x, y, drop, _ in drops[net]:
            key = (int((x - x0) / args.bin), int((y - y0) / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        left = panel * (columns + gap)
        for (column, row), drop in worst.items():
            pixels[rows - 1 - row][left + column] = colour(drop / limit)
        for (column, row), drop in worst.items():
            if drop < limit:
                continue
            for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                other = worst.get((column + step_column, row + step_row))
                if other is not None and other < limit:
                    pixels[rows - 1 - row][left + column] = (0, 0, 0)
        if panel:
            for row in range(rows):
                for column in range(left - gap, left):
                    pixels[row][column] = (255, 255, 255)
        x, y, top, instance = max(drops[net], key=lambda point: point[2])
        share = 100 * top / args.supply
        over_line += share > LIMIT_PCT
        print(f"{net}: worst drop at {SCALE} times peak power {1e3 * top:.2f} mV, {share:.2f}% of {args.supply} V "
              f"at {instance} ({x:g}, {y:g}) um, {'over' if share > LIMIT_PCT else 'within'} the {LIMIT_PCT}% line")

    # SCALE BAR
    # From no drop at the left to 1.5 times the line at the right, with the line as a black mark.
    pixels.append([(255, 255, 255)] * width)
    for _ in range(bar):
        scale_row = [colour(1.5 * column / (width - 1)) for column in range(width)]
        mark = round((width - 1) / 1.5)
        scale_row[mark] = (0, 0, 0)
        pixels.append(scale_row)

    zoom = max(1, 900 // width)
    big = [[pixel for pixel in row for _ in range(zoom)] for row in pixels for _ in range(zoom)]
    write_png(args.png, width * zoom, len(pixels) * zoom, big)
    print(f"wrote {args.png}: {', '.join(nets)} from left to right, bin {args.bin} um, "
          f"blue for no drop to red at {LIMIT_PCT}%, magenta over it, black the {LIMIT_PCT}% line")
    if over_line:
        print(f"IR map: {over_line} net(s) over {LIMIT_PCT}% at {SCALE} times peak power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
