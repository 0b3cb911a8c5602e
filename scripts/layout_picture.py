# Layout picture
# klayout -zz -rd layout=build/tonatiuh_ibc/6_final.def -rd picture=runs/layout.png -r scripts/layout_picture.py

import glob
import os
import re
import struct
import sys
import zlib

import pya

WIDTH_PIXELS = 900
BIN_UM = 2.0
CELL_COLOR = (52, 84, 150)
STRAP_COLOR = (200, 60, 60)
STRAP_WEIGHT = 0.12
MACRO_COLORS = {"fakeram_256x128": (222, 150, 40), "fakeram7_256x32": (70, 150, 80)}
OTHER_MACRO_COLOR = (120, 120, 120)


def log(message):
    print(message)
    sys.stdout.flush()


def read_lef_sizes(paths):
    """Return {macro: (width, height, class)} in um from LEF files."""
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in pattern.finditer(text):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    """Return the DEF's units, die box, components and M8/M9 stripes."""
    with open(path) as design:
        text = design.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    components = []
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        where = placed.search(entry)
        if where:
            components.append((words[2], float(where.group(1)) / units, float(where.group(2)) / units, where.group(3)))

    stripes = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        shape = re.compile(r"(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
        for layer, width, x0, y0, x1, y1 in shape.findall(special.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / units / 2
            xs = sorted([float(x0) / units, float(x1) / units])
            ys = sorted([float(y0) / units, float(y1) / units])
            if xs[0] == xs[1]:
                stripes.append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
            else:
                stripes.append((xs[0], ys[0] - half, xs[1], ys[1] + half))
    return units, die, components, stripes


def blend(base, color, weight):
    return tuple(int(round(b + (c - b) * weight)) for b, c in zip(base, color))


def label_png(path, text):
    """Put a Comment text chunk right after the PNG header chunk."""
    with open(path, "rb") as png:
        data = png.read()
    header_end = 8 + 4 + 4 + 13 + 4
    body = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


def main():
    def_path = globals().get("layout")
    picture = globals().get("picture") or "runs/layout.png"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not def_path or not os.path.isfile(def_path):
        raise SystemExit("layout_picture: no DEF given (-rd layout=FILE)")

    # Read the cell sizes and the design
    lef_paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(flow_home, "platforms/asap7/lef", name + ".lef") for name in MACRO_COLORS]
    sizes = read_lef_sizes(lef_paths)
    log("layout_picture: read %d cell sizes from %d LEFs" % (len(sizes), len(lef_paths)))
    units, die, components, stripes = read_def(def_path)
    log("layout_picture: %d components and %d power stripes in %s" % (len(components), len(stripes), def_path))

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = WIDTH_PIXELS / die_width
    width = WIDTH_PIXELS
    height = int(round(die_height * scale))

    # Sum standard-cell area in bins, and collect the macros
    columns = int(die_width / BIN_UM) + 1
    rows = int(die_height / BIN_UM) + 1
    density = [[0.0] * columns for _ in range(rows)]
    macros = []
    missing = set()
    for master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if kind.startswith("BLOCK"):
            macros.append((master, x, y, x + cell_width, y + cell_height))
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        column = min(columns - 1, int((x - die[0] + cell_width / 2) / BIN_UM))
        row = min(rows - 1, int((y - die[1] + cell_height / 2) / BIN_UM))
        density[row][column] += cell_width * cell_height / (BIN_UM * BIN_UM)
    if missing:
        raise SystemExit("layout_picture: no LEF size for %s" % ", ".join(sorted(missing)[:5]))

    # Paint cell density, then straps, then macros, then the die edge
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for py in range(height):
        row = min(rows - 1, int((die_height - (py + 0.5) / scale) / BIN_UM))
        line = image[py]
        for px in range(width):
            column = min(columns - 1, int((px + 0.5) / scale / BIN_UM))
            fill = min(1.0, density[row][column])
            if fill > 0:
                line[px] = blend((255, 255, 255), CELL_COLOR, 0.15 + 0.85 * fill)

    def box_pixels(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int(round((x1 - die[0]) * scale))))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int(round((die[3] - y0) * scale))))
        return left, right, top, bottom

    for x0, y0, x1, y1 in stripes:
        left, right, top, bottom = box_pixels(x0, y0, x1, y1)
        for py in range(top, bottom):
            for px in range(left, right):
                image[py][px] = blend(image[py][px], STRAP_COLOR, STRAP_WEIGHT)

    for master, x0, y0, x1, y1 in macros:
        color = MACRO_COLORS.get(master, OTHER_MACRO_COLOR)
        edge = blend(color, (0, 0, 0), 0.45)
        left, right, top, bottom = box_pixels(x0, y0, x1, y1)
        for py in range(top, bottom):
            for px in range(left, right):
                on_edge = py in (top, bottom - 1) or px in (left, right - 1)
                image[py][px] = edge if on_edge else color

    for px in range(width):
        image[0][px] = image[height - 1][px] = (0, 0, 0)
    for py in range(height):
        image[py][0] = image[py][width - 1] = (0, 0, 0)

    # Write the PNG
    buffer = pya.PixelBuffer(width, height)
    for py in range(height):
        for px, (red, green, blue) in enumerate(image[py]):
            buffer.set_pixel(px, py, 0xFF000000 | (red << 16) | (green << 8) | blue)
    buffer.write_png(picture)
    label_png(picture, "Written by scripts/layout_picture.py from " + os.path.basename(def_path))
    log("layout_picture: wrote %s, %d x %d pixels, %d bytes" % (picture, width, height, os.path.getsize(picture)))


main()
