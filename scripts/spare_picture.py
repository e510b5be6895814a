#!/usr/bin/env python3

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw the macros, the logic band and the spare clusters of a DEF as SVG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="spares.plan of the same build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    return parser.parse_args()


FLIPPED = {"E", "W", "FE", "FW"}


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              open(path).read(), flags=re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, macro_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros, spares = [], {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text, flags=re.M):
        x, y = int(x) / units, int(y) / units
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in FLIPPED:
                width, height = height, width
            macros.append((name, x, y, width, height))
        found = re.match(r"(spare_\d+)_", name)
        if found:
            spares.setdefault(found.group(1), []).append((x, y))
    return die, macros, spares


def main():
    args = parse_arguments()
    die, macros, spares = read_def(args.def_file, read_macro_sizes(args.lef))
    band = None
    radius = None
    for line in open(args.plan):
        fields = line.split()
        if fields and fields[0] == "band":
            band = [float(value) for value in fields[1:5]]
        if fields and fields[0] == "tiles":
            radius = float(fields[-1])
    if band is None or radius is None or not spares or not macros:
        sys.exit("spare_picture: the plan has no band or radius, or the DEF no macros or spares")

    scale = args.width / die[2]
    height = die[3] * scale

    def box(x, y, width, height_um, style):
        return (f'<rect x="{x * scale:.1f}" y="{height - (y + height_um) * scale:.1f}" '
                f'width="{width * scale:.1f}" height="{height_um * scale:.1f}" {style}/>')

    shapes = [box(0, 0, die[2], die[3], 'fill="black" stroke="white"')]
    shapes.append(box(band[0], band[1], band[2] - band[0], band[3] - band[1],
                      'fill="#202020" stroke="#808080" stroke-dasharray="4,3"'))
    for name, x, y, width, height_um in macros:
        shapes.append(box(x, y, width, height_um, 'fill="#6b7d3a" stroke="#c8d88a"'))

    # Each cluster with the circle that it must cover
    for cluster, places in sorted(spares.items()):
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        cx, cy = (min(xs) + max(xs) + 0.3) / 2, (min(ys) + max(ys) + 0.27) / 2
        shapes.append(f'<circle cx="{cx * scale:.1f}" cy="{height - cy * scale:.1f}" r="{radius * scale:.1f}" '
                      f'fill="#ff5050" fill-opacity="0.05" stroke="#ff5050" stroke-opacity="0.25"/>')
        shapes.append(box(min(xs), cy - 1.2, max(xs) - min(xs) + 0.6, 2.4, 'fill="#ff4040"'))

    with open(args.out, "w") as picture:
        picture.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height:.0f}">\n')
        picture.write("\n".join(shapes) + "\n</svg>\n")
    print(f"spare picture: {len(spares)} clusters, {len(macros)} macros, written to {args.out}")


if __name__ == "__main__":
    main()
