#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

ROUNDING = 0.01


def notch_from_floorplan(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3:
                figures[words[0]] = words[1:3]
    try:
        width, height = (float(value) for value in figures["die_um"])
        x, y = (float(value) for value in figures["notch_um"])
    except (KeyError, ValueError) as error:
        raise SystemExit(f"FAIL notch check: {path} gives no die_um and notch_um ({error!r})")
    return x, y, width, height


def gds_shapes_in(path, notch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"FAIL notch check: {path} has {len(top)} top cells")
    top = top[0]
    box = db.Box(*(round(value / layout.dbu) for value in notch))
    inside = db.Region(box)
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = db.Region(top.begin_shapes_rec_overlapping(layer_index, box))
        clipped = shapes & inside
        if not clipped.is_empty():
            # Shapes that only touch the notch edge have no area inside it.
            area = clipped.area() * layout.dbu ** 2
            if area > 0:
                found[f"{info.layer}/{info.datatype}"] = (clipped.count(), area, clipped.bbox().to_dtype(layout.dbu))
    return top.name, len(layout.layer_indexes()), found


def read_lef(path):
    size = None
    shapes = []
    section = None
    use = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise SystemExit(f"FAIL notch check: {path} line {number} is not a size: {line.strip()}")
                size = tuple(float(value) for value in match.groups())
            elif words[0] in ("PIN", "OBS"):
                section = words[1] if words[0] == "PIN" else "OBS"
                use = None
            elif words[0] == "USE" and section not in (None, "OBS"):
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if not match:
                    raise SystemExit(f"FAIL notch check: {path} line {number} is not a rectangle: {line.strip()}")
                corners = tuple(float(value) for value in match.groups())
                shapes.append((section, use, layer, corners, number))
            elif words[0] == "POLYGON":
                raise SystemExit(f"FAIL notch check: {path} line {number} holds a polygon, which this check can't read")
    if size is None:
        raise SystemExit(f"FAIL notch check: {path} gives no SIZE")
    return size, shapes


def lef_shapes_in(shapes, notch):
    x0, y0, x1, y1 = notch
    found = []
    for section, _, layer, (left, bottom, right, top), number in shapes:
        if left < x1 and right > x0 and bottom < y1 and top > y0:
            found.append(f"{section} {layer} {left} {bottom} {right} {top} (line {number})")
    return found


def nanometres(value):
    return round(value * 1000)


def upper_layer_cover(shapes, outline, layer):
    straps = db.Region()
    obstructions = db.Region()
    signals = []
    obstruction_count = 0
    for section, use, shape_layer, corners, number in shapes:
        if shape_layer != layer:
            continue
        box = db.Box(*(nanometres(value) for value in corners))
        if section == "OBS":
            obstructions.insert(box)
            obstruction_count += 1
        elif use in ("POWER", "GROUND"):
            straps.insert(box)
        else:
            signals.append(f"PIN {section} (line {number})")
    straps.merge()
    obstructions.merge()
    uncovered = outline - straps - obstructions
    overlap = straps & obstructions
    return {
        "obstructions": obstruction_count,
        "obstruction_area": (obstructions & outline).area() / 1e6,
        "strap_area": (straps & outline).area() / 1e6,
        "uncovered": uncovered,
        "overlap": overlap,
        "signals": signals,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="the floorplan stage's record, with die_um and notch_um")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    args = parser.parse_args()
    if not args.gds and not args.lef:
        print("FAIL notch check: no GDS and no LEF given")
        return 1

    # The record rounds to 10 nm, so a shape must reach more than that into the notch to count.
    x, y, width, height = notch_from_floorplan(args.floorplan)
    notch = (x + ROUNDING, y + ROUNDING, width - ROUNDING, height - ROUNDING)
    print(f"notch: x {x} to {width} um, y {y} to {height} um")
    status = 0

    if args.gds:
        top, layers, found = gds_shapes_in(args.gds, notch)
        for layer, (count, area, bbox) in sorted(found.items()):
            print(f"FAIL GDS layer {layer}: {count} shapes in the notch, {area:.3f} um2 within {bbox}")
            status = 1
        if not found:
            print(f"GDS {top}: none of its {layers} layers has a shape in the notch")

    if args.lef:
        size, shapes = read_lef(args.lef)
        found = lef_shapes_in(shapes, notch)
        for entry in found[:20]:
            print(f"FAIL LEF shape in the notch: {entry}")
        if found:
            print(f"FAIL LEF: {len(found)} shapes in the notch")
            status = 1
        else:
            print(f"LEF {args.lef}: no pin or obstruction in the notch")

        # M8 AND M9 OVER THE L
        # The L is taken 10 nm short of the notch, because the record is rounded to that. The strip
        # left unchecked is narrower than the 40 nm minimum width of M8 and M9.
        if abs(size[0] - width) > ROUNDING or abs(size[1] - height) > ROUNDING:
            print(f"FAIL LEF size {size[0]} by {size[1]} um is not the die of {width} by {height} um")
            status = 1
        outline = db.Region(db.Box(0, 0, nanometres(size[0]), nanometres(size[1])))
        outline -= db.Region(db.Box(nanometres(x - ROUNDING), nanometres(y - ROUNDING),
                                    nanometres(size[0]), nanometres(size[1])))
        for layer in ("M8", "M9"):
            cover = upper_layer_cover(shapes, outline, layer)
            if cover["strap_area"] == 0:
                print(f"FAIL LEF layer {layer}: no supply strap over the L")
                status = 1
            for entry in cover["signals"]:
                print(f"FAIL LEF layer {layer}: signal pin shape {entry}")
                status = 1
            if not cover["uncovered"].is_empty():
                area = cover["uncovered"].area() / 1e6
                bbox = cover["uncovered"].bbox().to_dtype(0.001)
                pieces = cover["uncovered"].count()
                print(f"FAIL LEF layer {layer}: {area:.3f} um2 of the L is neither strap nor obstruction, "
                      f"{pieces} {'piece' if pieces == 1 else 'pieces'} within {bbox}")
                status = 1
            if not cover["overlap"].is_empty():
                area = cover["overlap"].area() / 1e6
                bbox = cover["overlap"].bbox().to_dtype(0.001)
                print(f"FAIL LEF layer {layer}: obstruction covers a supply strap, {area:.3f} um2 within {bbox}")
                status = 1
            print(f"LEF layer {layer}: {cover['obstructions']} obstruction rectangles of {cover['obstruction_area']:.3f} um2 "
                  f"and straps of {cover['strap_area']:.3f} um2 over the L of {outline.area() / 1e6:.3f} um2")
    return status


if __name__ == "__main__":
    sys.exit(main())
