#!/usr/bin/env python3

import argparse
import re
import sys

from read_back_views import GROUP_OF
from spare_picture import FLIPPED, read_macro_sizes


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw the floorplan of a DEF as ImageMagick vector graphics: macros with their names, the cells as a light fill, "
                    "the logic band and the port groups on their edges.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    return parser.parse_args()


# PORT GROUPS
# The pin table's groups, joined into the six that the picture marks
PICTURE_GROUP = {
    "Header in": "Header", "Header ready": "Header",
    "Payload in": "Payload in", "Payload out": "Payload out", "Verdict": "Verdict",
    "AHB in": "AHB and clocks", "AHB out": "AHB and clocks", "Clocks and resets": "AHB and clocks",
    "Scan and test": "Scan",
}
GROUP_COLOURS = {
    "Header": "#d62728", "Payload in": "#1f77b4", "Payload out": "#17becf",
    "Verdict": "#9467bd", "AHB and clocks": "#ff7f0e", "Scan": "#2ca02c",
}
UNIT_COLOURS = {"t": "#f2dca2", "s": "#c9dfb0", "b": "#f2b8a2"}
UNIT_NAMES = {"t": "tuple index SRAM", "s": "session table SRAM", "b": "backend map SRAM"}
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    macros, cells = [], []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", components, flags=re.M):
        if SKIPPED_CELLS.match(master):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in FLIPPED:
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        short = re.search(r"u_ram_([tsb]\d+)\.u_macro$", name)
        if short:
            macros.append((short.group(1), x, y, width, height))
        elif height > 2.0:
            sys.exit(f"floorplan_picture: {name} ({master}) is a macro without an SRAM name")
        else:
            cells.append((x, y, width, height))

    pins = []
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"- (\S+) \+ NET \S+", entry)
        if not found or "+ SPECIAL" in entry:
            continue
        name = found.group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        port = re.sub(r"\[\d+\]$", "", name)
        if not place or port not in GROUP_OF or GROUP_OF[port] not in PICTURE_GROUP:
            sys.exit(f"floorplan_picture: pin {name} has no place or no group")
        pins.append((PICTURE_GROUP[GROUP_OF[port]], int(place.group(1)) / units, int(place.group(2)) / units))
    return die, macros, cells, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# CELL FILL
# The share of each pixel that cells cover, blended over the die's colour
# into a PPM image that the drawing places under everything else
def cell_fill(cells, die, scale, path):
    columns = int(round((die[2] - die[0]) * scale))
    rows = int(round((die[3] - die[1]) * scale))
    cover = [[0.0] * columns for _ in range(rows)]
    for x, y, cell_width, cell_height in cells:
        left, right = (x - die[0]) * scale, (x + cell_width - die[0]) * scale
        low, high = (die[3] - y - cell_height) * scale, (die[3] - y) * scale
        for row in range(max(0, int(low)), min(rows, int(high) + 1)):
            height = min(high, row + 1) - max(low, row)
            if height <= 0:
                continue
            line = cover[row]
            for column in range(max(0, int(left)), min(columns, int(right) + 1)):
                overlap = min(right, column + 1) - max(left, column)
                if overlap > 0:
                    line[column] += overlap * height
    # A 3 by 3 mean, so that rows finer than a pixel do not draw stripes
    smooth = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            window = [cover[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2))]
            smooth[row][column] = sum(window) / len(window)
    base, colour = (250, 250, 250), (127, 159, 196)
    pixels = bytearray()
    for line in smooth:
        for share in line:
            alpha = 0.7 * min(1.0, share)
            pixels += bytes(round(b * (1 - alpha) + c * alpha) for b, c in zip(base, colour))
    with open(path, "wb") as image:
        image.write(f"P6 {columns} {rows} 255\n".encode() + pixels)
    return columns, rows


def main():
    args = parse_arguments()
    sizes = read_macro_sizes(args.lef)
    die, macros, cells, pins = read_def(args.def_file, sizes)
    if len(macros) != 18 or not cells or not pins:
        sys.exit(f"floorplan_picture: {len(macros)} SRAM macros, {len(cells)} cells and {len(pins)} pins in {args.def_file}")

    margin = 24
    legend_width = 200
    scale = (args.height - 2 * margin - 20) / (die[3] - die[1])
    die_width = (die[2] - die[0]) * scale
    width = int(die_width + 2 * margin + legend_width)
    top = margin + 20

    def px(x):
        return margin + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    def box(x, y, box_width, box_height, style):
        return (f"push graphic-context {style} rectangle {px(x):.2f},{py(y + box_height):.2f} "
                f"{px(x + box_width):.2f},{py(y):.2f} pop graphic-context")

    def text(x, y, content, size=11, style="", anchor="start"):
        return (f"push graphic-context fill '#202020' stroke none font 'DejaVu-Sans' font-size {size} "
                f"text-anchor {anchor} {style} text {x:.1f},{y:.1f} '{content}' pop graphic-context")

    def swatch(x, y, style):
        return f"push graphic-context {style} rectangle {x:.1f},{y - 9:.1f} {x + 14:.1f},{y:.1f} pop graphic-context"

    fill_path = args.out + ".cells.ppm"
    columns, rows = cell_fill(cells, die, scale, fill_path)
    shapes = [f"viewbox 0 0 {width} {args.height}",
              f"push graphic-context fill white rectangle 0,0 {width},{args.height} pop graphic-context",
              f"image over {px(die[0]):.2f},{py(die[3]):.2f} {columns},{rows} '{fill_path}'",
              box(die[0], die[1], die[2] - die[0], die[3] - die[1], "fill none stroke '#404040' stroke-width 1.5")]

    # LOGIC BAND
    reach = 0.1 * (die[3] - die[1])
    south = [y + height for _, _, y, _, height in macros if y < die[1] + reach]
    north = [y for _, _, y, _, height in macros if y + height > die[3] - reach]
    if not south or not north:
        sys.exit("floorplan_picture: the macros do not stand in a south and a north row")
    band_bottom, band_top = max(south), min(north)
    shapes.append(box(die[0], band_bottom, die[2] - die[0], band_top - band_bottom,
                      "fill none stroke '#3d4f66' stroke-width 1 stroke-dasharray 6 3"))

    # MACROS
    for short, x, y, macro_width, macro_height in sorted(macros):
        shapes.append(box(x, y, macro_width, macro_height,
                          f"fill '{UNIT_COLOURS[short[0]]}' stroke '#303030' stroke-width 1"))
        centre_x, centre_y = px(x + macro_width / 2), py(y + macro_height / 2)
        if macro_width * scale < 34:
            shapes.append(f"push graphic-context fill '#202020' stroke none font 'DejaVu-Sans-Bold' font-size 12 "
                          f"text-anchor middle translate {centre_x:.1f},{centre_y:.1f} rotate -90 "
                          f"text 0,4 '{short}' pop graphic-context")
        else:
            shapes.append(text(centre_x, centre_y + 4, short, 12, "font 'DejaVu-Sans-Bold'", "middle"))

    # PORTS
    tick = 7
    counts = {}
    for group, x, y in pins:
        counts[group] = counts.get(group, 0) + 1
        edge = edge_of(x, y, die)
        style = f"fill '{GROUP_COLOURS[group]}' stroke none"
        if edge in ("west", "east"):
            x0 = px(die[0]) - tick if edge == "west" else px(die[2])
            shapes.append(f"push graphic-context {style} rectangle {x0:.2f},{py(y) - 0.5:.2f} "
                          f"{x0 + tick:.2f},{py(y) + 0.5:.2f} pop graphic-context")
        else:
            y0 = py(die[3]) - tick if edge == "north" else py(die[1])
            shapes.append(f"push graphic-context {style} rectangle {px(x) - 0.5:.2f},{y0:.2f} "
                          f"{px(x) + 0.5:.2f},{y0 + tick:.2f} pop graphic-context")

    # TITLE, SCALE AND LEGEND
    shapes.append(text(margin, 16, args.title, 12, "font 'DejaVu-Sans-Bold'"))
    bar_um = 20.0
    left = margin + die_width + 26
    shapes.append(f"push graphic-context fill '#303030' stroke none rectangle {left:.1f},{top:.1f} "
                  f"{left + bar_um * scale:.1f},{top + 3:.1f} pop graphic-context")
    shapes.append(text(left, top + 16, f"{bar_um:.0f} um", 10))
    row = top + 44
    shapes.append(text(left, row, "Ports", 11, "font 'DejaVu-Sans-Bold'"))
    for group, colour in GROUP_COLOURS.items():
        row += 17
        shapes.append(swatch(left, row, f"fill '{colour}' stroke none"))
        shapes.append(text(left + 20, row, f"{group} ({counts.get(group, 0)})", 10))
    row += 30
    shapes.append(text(left, row, "SRAM macros", 11, "font 'DejaVu-Sans-Bold'"))
    for unit, colour in UNIT_COLOURS.items():
        row += 17
        shapes.append(swatch(left, row, f"fill '{colour}' stroke '#303030'"))
        shapes.append(text(left + 20, row, UNIT_NAMES[unit], 10))
    row += 30
    shapes.append(text(left, row, "Core", 11, "font 'DejaVu-Sans-Bold'"))
    row += 17
    shapes.append(swatch(left, row, "fill '#9fb6d2' stroke none"))
    shapes.append(text(left + 20, row, "standard cells (shade: density)", 10))
    row += 17
    shapes.append(swatch(left, row, "fill none stroke '#3d4f66' stroke-dasharray 3 2"))
    shapes.append(text(left + 20, row, "logic band between macro rows", 10))
    row += 30
    shapes.append(text(left, row, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", 10))
    shapes.append(text(left, row + 15, f"{band_top - band_bottom:.3f} um between macro rows", 10))

    with open(args.out, "w") as picture:
        picture.write("\n".join(shapes) + "\n")
    print(f"floorplan picture: {len(macros)} macros, {len(cells)} cells, {len(pins)} pins, "
          f"band {band_bottom:.3f} to {band_top:.3f} um, written to {args.out}")


if __name__ == "__main__":
    main()
