# Layout picture
# klayout -zz -rd layout=build/tonatiuh_ibc/6_final.def -rd picture=runs/layout.png -r scripts/layout_picture.py
# Add -rd spares=FILE to mark the spare clusters of a list with lines "instance cell x_um y_um cluster".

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
SPARE_COLOR = (230, 0, 200)
SPARE_BOX_PIXELS = 13
LEGEND_PIXELS = 18

# 5 x 7 glyphs for the legend line, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    ",": ["00000", "00000", "00000", "00000", "00110", "00100", "01000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
}


def log(message):
    print(message)
    sys.stdout.flush()


def fail(message):
    """Stop with exit code 1, since KLayout ends a SystemExit with a message with code 0."""
    sys.stdout.flush()
    sys.stderr.write("layout_picture: %s\n" % message)
    sys.stderr.flush()
    sys.exit(1)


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


def read_spares(path, die):
    """Return {cluster: [(x, y), ...]} from a spare list, failing on any line it cannot read."""
    clusters = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                fail("%s line %d: expected 'instance cell x_um y_um cluster', read %r"
                     % (path, number, line.rstrip("\n")))
            try:
                x, y = float(words[2]), float(words[3])
            except ValueError:
                fail("%s line %d: coordinates %s %s are not numbers" % (path, number, words[2], words[3]))
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                fail("%s line %d: %s at (%g, %g) is outside the die" % (path, number, words[0], x, y))
            clusters.setdefault(words[4], []).append((x, y))
    if not clusters:
        fail("no spare cell in %s" % path)
    return clusters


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
    spares_path = globals().get("spares")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not def_path or not os.path.isfile(def_path):
        fail("no DEF given (-rd layout=FILE)")
    if spares_path is not None and not os.path.isfile(spares_path):
        fail("no spare list %s" % spares_path)

    # Read the cell sizes and the design
    lef_paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(flow_home, "platforms/asap7/lef", name + ".lef") for name in MACRO_COLORS]
    sizes = read_lef_sizes(lef_paths)
    log("layout_picture: read %d cell sizes from %d LEFs" % (len(sizes), len(lef_paths)))
    units, die, components, stripes = read_def(def_path)
    log("layout_picture: %d components and %d power stripes in %s" % (len(components), len(stripes), def_path))
    spares = read_spares(spares_path, die) if spares_path else {}
    if spares:
        log("layout_picture: %d spare clusters, %d cells, in %s"
            % (len(spares), sum(len(cells) for cells in spares.values()), spares_path))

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
        fail("no LEF size for %s" % ", ".join(sorted(missing)[:5]))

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

    # Mark each spare cluster by a box at its cells' centroid
    half = SPARE_BOX_PIXELS // 2
    for cluster in sorted(spares):
        cells = spares[cluster]
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        centre_x = int((x - die[0]) * scale)
        centre_y = int((die[3] - y) * scale)
        for py in range(max(0, centre_y - half), min(height, centre_y + half + 1)):
            for px in range(max(0, centre_x - half), min(width, centre_x + half + 1)):
                ring = max(abs(px - centre_x), abs(py - centre_y))
                if ring >= half - 1 or ring <= 1:
                    image[py][px] = SPARE_COLOR

    for px in range(width):
        image[0][px] = image[height - 1][px] = (0, 0, 0)
    for py in range(height):
        image[py][0] = image[py][width - 1] = (0, 0, 0)

    # Add the legend line under the die for the spare clusters
    if spares:
        text = "SPARE CLUSTERS (%d CLUSTERS, %d CELLS)" % (len(spares), sum(len(cells) for cells in spares.values()))
        strip = [[(255, 255, 255)] * width for _ in range(LEGEND_PIXELS)]
        top = (LEGEND_PIXELS - SPARE_BOX_PIXELS) // 2
        for py in range(SPARE_BOX_PIXELS):
            for px in range(SPARE_BOX_PIXELS):
                ring = max(abs(px - half), abs(py - half))
                if ring >= half - 1 or ring <= 1:
                    strip[top + py][4 + px] = SPARE_COLOR
        left = 4 + SPARE_BOX_PIXELS + 6
        top = (LEGEND_PIXELS - 7) // 2
        for character in text:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        strip[top + row][left + column] = (0, 0, 0)
            left += 6
        image += strip
        height += LEGEND_PIXELS
        log("layout_picture: legend: spare cluster box, %s" % text.lower())

    # Write the PNG
    buffer = pya.PixelBuffer(width, height)
    for py in range(height):
        for px, (red, green, blue) in enumerate(image[py]):
            buffer.set_pixel(px, py, 0xFF000000 | (red << 16) | (green << 8) | blue)
    buffer.write_png(picture)
    label = "Written by scripts/layout_picture.py from " + os.path.basename(def_path)
    if spares:
        label += " with the spare clusters of " + os.path.basename(spares_path)
    label_png(picture, label)
    log("layout_picture: wrote %s, %d x %d pixels, %d bytes" % (picture, width, height, os.path.getsize(picture)))


main()
