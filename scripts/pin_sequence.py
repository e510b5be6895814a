#!/usr/bin/env python3
"""Writes each edge's signal pin sequence of a DEF, for a layout that keeps it."""

import argparse
import re
import sys


def read_pins(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        sys.exit("no PINS section")
    pins = []
    for statement in section.group(1).split(" ;")[:-1]:
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", statement)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"pin {name}: expected one shape placed N, found: {statement.strip()[:120]}")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y]
        pins.append((name, layer, box))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        units, die, pins = read_pins(handle.read())
    left, bottom, right, top = die
    rows = []
    for name, layer, box in pins:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        _, edge, along = min((x - left, "left", y), (right - x, "right", y), (y - bottom, "bottom", x), (top - y, "top", x))
        rows.append((edge, along, name, layer, box[2] - box[0], box[3] - box[1]))
    rows.sort(key=lambda row: (("left", "right", "bottom", "top").index(row[0]), row[1], row[2]))

    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.def_file} by edge, in order along it, written by scripts/pin_sequence.py\n")
        out.write("# edge port layer width height centre (um)\n")
        out.write(f"die {(right - left) / units:.3f} {(top - bottom) / units:.3f}\n")
        for edge, along, name, layer, width, height in rows:
            out.write(f"pin {edge} {name} {layer} {width / units:.3f} {height / units:.3f} {along / units:.4f}\n")
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    print("PINS " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
