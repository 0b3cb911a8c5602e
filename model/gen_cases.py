#!/usr/bin/env python3
# tonatiuh-ibc test case generator

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tonatiuh_model import Frame, block_of_index, Stream, TonatiuhModel, beats_from_pixels, rows_from_luma  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 8
TEXT_DY = range(-(2 * LANES - 8), 8)
GRAPHICS_DY = range(-4, 4)


def frame_size(width_ctus, height_blocks):
    return height_blocks << 16 | width_ctus


def random_color(rng):
    return [rng.randrange(256) for channel in range(3)]


class Painter:
    """Source frame painted block by block in coding order."""

    def __init__(self, rng, registers, blocks):
        self.rng = rng
        self.width = 64 * registers.width_ctus
        stream = Stream()
        self.positions = [stream.take(n == 0, registers) for n in range(blocks)]
        self.rows = {}
        self.painted = set()

    def canvas(self, position):
        key = (position.parity, position.ctu_y)
        if key not in self.rows:
            self.rows[key] = np.zeros((64, self.width, 3), dtype=np.int64)
        return self.rows[key]

    def region(self, position, x, y):
        top = 64 * position.ctu_y
        return self.canvas(position)[y - top:y - top + 8, x:x + 8]

    def paint(self, position, pixels):
        self.region(position, position.x, position.y)[:] = pixels
        self.painted.add((position.parity, position.x // 8, position.y // 8))

    def copy(self, position, dy_range):
        """Pixels of a random painted region that the block may point to, or None."""
        top = 64 * position.ctu_y
        for attempt in range(40):
            dx = self.rng.randrange(-48, 0)
            dy = self.rng.choice(dy_range)
            x, y = position.x + dx, position.y + dy
            if x < 0 or x < 64 * (position.ctu_x - 1) or y < top or y + 7 > top + 63:
                continue
            columns = (x // 8, (x + 7) // 8)
            rows = (y // 8, (y + 7) // 8)
            if all((position.parity, column, row) in self.painted for column in columns for row in rows):
                return self.region(position, x, y).copy()
        return None


# Block makers

def palette_block(rng, palette, colors):
    chosen = rng.sample(palette, colors)
    return np.array([[rng.choice(chosen) for column in range(8)] for row in range(8)])


def full_color_block(rng):
    base = rng.randrange(40, 200)
    slope_x, slope_y = rng.randrange(-6, 7), rng.randrange(-6, 7)
    pixels = np.zeros((8, 8, 3), dtype=np.int64)
    for row in range(8):
        for column in range(8):
            luma = base + slope_x * column + slope_y * row + rng.randrange(-12, 13)
            pixels[row, column] = [min(255, max(0, luma)), rng.randrange(256), rng.randrange(256)]
    return pixels


def exact_colors_block(rng, count):
    """Block with exactly count distinct colors."""
    colors = []
    while len(colors) < count:
        color = random_color(rng)
        if color not in colors:
            colors.append(color)
    cells = colors + [rng.choice(colors) for cell in range(64 - count)]
    rng.shuffle(cells)
    return np.array(cells).reshape(8, 8, 3)


def perturb(rng, pixels, palette=None):
    """Change a few pixels to another palette color, or their luma by a few levels."""
    pixels = pixels.copy()
    for change in range(rng.randrange(1, 5)):
        row, column = rng.randrange(8), rng.randrange(8)
        if palette:
            pixels[row, column] = rng.choice(palette)
        else:
            pixels[row, column, 0] = min(255, max(0, pixels[row, column, 0] + rng.choice([-3, -2, -1, 1, 2, 3])))
    return pixels


def pick(rng, weights):
    return rng.choices(list(weights), weights=list(weights.values()))[0]


def text_maker(rng):
    palette = [random_color(rng) for color in range(7)]

    # Give two colors the same luma so that only chroma separates them
    palette.append([palette[0][0], palette[0][1] ^ 0x40, palette[0][2]])
    glyphs = [palette_block(rng, palette, rng.randrange(2, 4)) for glyph in range(6)]

    def make(painter, position):
        kind = pick(rng, {"copy": 35, "near": 25, "glyph": 20, "noise": 20})
        if kind in ("copy", "near"):
            pixels = painter.copy(position, TEXT_DY)
            if pixels is not None:
                return perturb(rng, pixels, palette) if kind == "near" else pixels
        if kind == "glyph":
            return rng.choice(glyphs)
        return palette_block(rng, palette, 8)
    return make


def graphics_maker(rng):
    def make(painter, position):
        kind = pick(rng, {"copy": 35, "near": 25, "photo": 30, "nine": 6, "eight": 4})
        if kind in ("copy", "near"):
            pixels = painter.copy(position, GRAPHICS_DY)
            if pixels is not None:
                return perturb(rng, pixels) if kind == "near" else pixels
        if kind == "nine":
            return exact_colors_block(rng, 9)
        if kind == "eight":
            return exact_colors_block(rng, 8)
        return full_color_block(rng)
    return make


def tie_maker(rng):
    gray = [[level, 128, 128] for level in (126, 127, 128, 129, 130, 60, 200)]
    lines = [[level, 90, 160] for level in (30, 220)]

    def pattern(kind, x, y):
        row, column = np.indices((8, 8))
        row += y
        column += x
        if kind == "vertical":
            index = (column // 2) % 2
        elif kind == "horizontal":
            index = (row // 4) % 2
        elif kind == "checker":
            index = (row + column) % 2
        elif kind == "diagonal":
            index = ((row + column) % 8 == 0).astype(int)
        elif kind == "dither":
            return np.array(gray)[4 * ((row + column + rng.randrange(2)) % 2)]
        else:
            luma = 40 * (column % 4) + 10 * (row % 4) + 20
            return np.stack([luma, np.full_like(luma, 100), np.full_like(luma, 150)], axis=-1)
        return np.array(lines)[index]

    def make(painter, position):
        kind = pick(rng, {"flat": 45, "dither": 15, "vertical": 8, "horizontal": 8, "checker": 8, "diagonal": 8,
                          "tiles": 8})
        if kind == "flat":
            return np.array([[rng.choice(gray)] * 8] * 8)
        return pattern(kind, position.x, position.y)
    return make


def mixed_maker(rng):
    text = text_maker(rng)
    graphics = graphics_maker(rng)
    return lambda painter, position: text(painter, position) if rng.random() < 0.5 else graphics(painter, position)


# Planted copies

# CTU 1 block, twisted copies, exact copy and the dy of the four survivors
LANE_PLANTS = [
    (2, [(16, 2), (24, 2), (32, 2)], (40, 2), [-6, -6, -6, -6]),
    (8, [(16, 12), (24, 12), (32, 12)], (40, 20), [-4, -4, -4, 4]),
]

# Block pairs of the color table case
PALETTE_PAIRS = 14

# For each frame: the lane whose rows, at block row 1, hold the flat band, the band's level, the raised
# column, the columns of the +3/-3 pairs, and the dx of block 3's survivors
LANE_STALE_BANDS = [
    (6, 100, 33, (18, 30, 34), [-48, -47, -38, -37]),
    (1, 150, 33, (18, 30, 34), [-48, -47, -38, -37]),
    (6, 60, 34, (18, 31), [-48, -47, -46, -37]),
    (1, 90, 34, (18, 31), [-48, -47, -46, -37]),
]

# Levels of CTU 1 blocks 2 and 3 in the last frame of the case
LANE_STALE_SPLIT = (100, 160)

# CTU 1 block and the top-left pixel of its copy in CTU 0
LEFT_ROWS_PLANT = (10, (52, 27))

# CTU 2 block and the top-left pixel, inside its CTU row, of its copy in CTU 1
ODD_ROWS_PLANTS = [(34, (119, 42)), (40, (116, 45)), (41, (113, 47))]


def noise_ctu(rng):
    return np.array([[rng.randrange(256) for x in range(64)] for y in range(64)])


def noise_block(rng, luma):
    return np.stack([luma, np.full((8, 8), rng.randrange(256)), np.full((8, 8), rng.randrange(256))], axis=-1)


def text_block(rng):
    """Block of eight colors with distinct luma levels."""
    levels = rng.sample(range(40, 216, 8), 8)
    colors = [[level, rng.randrange(256), rng.randrange(256)] for level in levels]
    return np.array([[rng.choice(colors) for column in range(8)] for row in range(8)])


def twisted(rng, luma):
    """Copy with a +t/-t twist on a 2x2 square, which keeps the score at 0 and makes the SAD 4t."""
    luma = luma.copy()
    row, column, t = rng.randrange(7), rng.randrange(7), rng.randrange(4, 10)
    luma[row:row + 2, column:column + 2] += np.array([[t, -t], [-t, t]])
    return luma


def lane_list_maker(rng):
    """Noise in CTU 0 with four copies of each planted text block of CTU 1.

    The copies of one block lie in the rows of one lane, so that lane gives all four survivors. The
    twisted copies come first in scan order and the exact copy fourth, which must win on its SAD.
    """
    left = noise_ctu(rng)
    planted = {}
    for index, twisted_at, exact_at, survivor_dy in LANE_PLANTS:
        pixels = text_block(rng)
        for x, y in twisted_at:
            left[y:y + 8, x:x + 8] = twisted(rng, pixels[:, :, 0])
        x, y = exact_at
        left[y:y + 8, x:x + 8] = pixels[:, :, 0]
        planted[index] = pixels

    def make(painter, position):
        if position.ctu_x == 0:
            return noise_block(rng, left[position.y:position.y + 8, position.x:position.x + 8])
        if position.index in planted:
            return planted[position.index]
        return text_block(rng)
    return make


def left_rows_maker(rng):
    """Noise in CTU 0 and one CTU 1 block that copies a region over block rows 3 and 4 of CTU 0."""
    left = noise_ctu(rng)
    index, (x, y) = LEFT_ROWS_PLANT

    def make(painter, position):
        if position.ctu_x == 0:
            return noise_block(rng, left[position.y:position.y + 8, position.x:position.x + 8])
        if position.index == index:
            return noise_block(rng, left[y:y + 8, x:x + 8])
        return text_block(rng)
    return make


def odd_rows_maker(rng):
    """Noise in CTUs 0 and 1, and CTU 2 blocks that copy regions over the last block row of CTU 1's column 7."""
    ctus = [noise_ctu(rng) for ctu in range(2)]
    planted = dict(ODD_ROWS_PLANTS)

    def make(painter, position):
        y = position.y - 64 * position.ctu_y
        if position.ctu_x < 2:
            x = position.x - 64 * position.ctu_x
            return noise_block(rng, ctus[position.ctu_x][y:y + 8, x:x + 8])
        if position.index in planted:
            x, y = planted[position.index]
            return noise_block(rng, ctus[1][y:y + 8, x - 64:x - 56])
        return noise_block(rng, np.array([[rng.randrange(256) for x in range(8)] for y in range(8)]))
    return make
def first_colors(pixels):
    """Distinct colors of a block in beat order, which is the order the color table fills in."""
    colors = []
    for pixel in np.asarray(pixels).reshape(64, 3).tolist():
        if pixel not in colors:
            colors.append(pixel)
    return colors


def fresh_colors(rng, count, taken):
    colors = []
    while len(colors) < count:
        color = random_color(rng)
        if color not in taken and color not in colors:
            colors.append(color)
    return colors


def spread(rng, head, middle, tail):
    """Block that starts with the head pixels, ends with the tail pixels and uses every middle color between."""
    cells = middle + [rng.choice(middle) for cell in range(64 - len(head) - len(middle) - len(tail))]
    rng.shuffle(cells)
    return np.array(head + cells + tail).reshape(8, 8, 3)


def palette_maker(rng):
    """Pairs of blocks in which the second reuses colors that the first left in the color table.

    Each second block has nine colors, so it is a graphics block. In the first eight pairs, pixel k of the
    second block's first beat has the color of the first block's entry (p + 2k) mod 8, and nowhere else, so
    the pairs together put every table entry at every pixel of a beat. In the others, all or most colors of
    the second block are still in the table, past its own count of entries.
    """
    blocks = []
    for pair in range(PALETTE_PAIRS):
        kind = pair - 8 if pair >= 8 else None
        before = exact_colors_block(rng, 12 if kind is not None and kind % 3 == 2 else 8)
        table = first_colors(before)[:8]
        last = fresh_colors(rng, 1, first_colors(before))
        if kind is None:
            head = [table[(pair + 2 * k) % 8] for k in range(4)]
            after = spread(rng, head, fresh_colors(rng, 5, first_colors(before)), [])
        elif kind % 3 == 1:
            # Three new colors fill entries 0 to 2, and the table's entries 3 to 7 come back after them
            head = fresh_colors(rng, 3, first_colors(before) + last)
            after = spread(rng, head + [head[0]], table[3:], last)
        else:
            after = spread(rng, [], table, last)
        blocks += [before, after]
    sequence = iter(blocks)
    return lambda painter, position: next(sequence)


def lane_stale_maker(rng):
    """Frames of two CTUs by two block rows, with a flat band of eight rows that only one lane covers.

    CTU 1 blocks 2 and 3 are flat at the band's level, so every candidate of that lane inside the band
    scores 0, except those whose window holds the raised column. The +3/-3 pairs give a SAD to the windows
    that hold them. Block 2's four survivors are its first four columns, of which the fourth wins. Block 3
    is searched right after block 2, so the lane's entries that the merge emptied still hold score 0 when
    block 3 starts. Its survivors are its first two or three columns and the first one or two after the
    raised column, of which the last wins.
    """
    blocks = []
    for lane, level, raised, pairs, survivor_dx in LANE_STALE_BANDS:
        canvas = np.full((16, 128), level + 40, dtype=np.int64)
        canvas[lane:lane + 8] = level
        canvas[:, raised] = level + 40
        for column in pairs:
            canvas[lane + 3:lane + 5, column] += np.array([3, -3])
        canvas[8:16, 64:80] = level
        for ctu in range(2):
            for index in range(64):
                column, row = block_of_index(index)
                if row >= 2:
                    continue
                luma = canvas[8 * row:8 * row + 8, 64 * ctu + 8 * column:64 * ctu + 8 * column + 8]
                if ctu == 1 and index > 3:
                    luma = text_block(rng)[:, :, 0]
                blocks.append(noise_block(rng, luma))
    blocks += split_frame(rng)
    sequence = iter(blocks)
    return lambda painter, position: next(sequence)


def split_frame(rng):
    """Frame in which block 2 takes its survivors from lane 5 and leaves two entries of score 0 in lane 6.

    Block 2's level covers rows 5 to 12 of columns 40 to 50 and row 13 of columns 40 to 48, so lane 5 has
    four windows at score 0 and lane 6 two, and the merge takes nothing from lane 6. Block 3's level covers
    rows 6 to 13 of columns 24 to 33 and of columns 52 to 59, so its only windows at score 0 are lane 6's
    first three columns and column 52, the one that wins. A +3/-3 pair at column 31 gives the first three
    a SAD.
    """
    first, second = LANE_STALE_SPLIT
    canvas = np.full((16, 128), 30, dtype=np.int64)
    canvas[5:13, 40:51] = first
    canvas[13, 40:49] = first
    canvas[6:14, 24:34] = second
    canvas[6:14, 52:60] = second
    canvas[9:11, 31] += np.array([3, -3])
    canvas[8:16, 64:72] = first
    canvas[8:16, 72:80] = second
    blocks = []
    for ctu in range(2):
        for index in range(64):
            column, row = block_of_index(index)
            if row >= 2:
                continue
            luma = canvas[8 * row:8 * row + 8, 64 * ctu + 8 * column:64 * ctu + 8 * column + 8]
            if ctu == 1 and index > 3:
                luma = text_block(rng)[:, :, 0]
            blocks.append(noise_block(rng, luma))
    return blocks


# Schedules: the number of reconstructed blocks each source block sees

def every_block(rng, blocks):
    return list(range(blocks))


def lagging_schedule(rng, blocks):
    schedule = []
    for n in range(blocks):
        visible = max(0, n - rng.choice([0, 0, 0, 1, 2, 3]))
        schedule.append(max(visible, schedule[-1]) if schedule else visible)
    return schedule


def left_rows_schedule(rng, blocks):
    """Stop the reconstruction after block 53 of CTU 0, which leaves block rows 4 and 5 of the left CTU different."""
    return [min(n, 54) for n in range(blocks)]


# Checks that a planted case still tests what it was built for

def check_lane_lists(results):
    for index, twisted_at, exact_at, survivor_dy in LANE_PLANTS:
        result = results[64 + index]
        ranking = result.ranking
        if (not result.text or [candidate.dy for candidate in ranking[:4]] != survivor_dy or ranking[3].score != 0
                or ranking[4].score == 0 or result.winner != result.survivors[3] or result.winner.sad != 0):
            raise SystemExit(f"lane_lists: the four survivors of CTU 1 block {index} are no longer the planted copies")


def check_left_rows(results):
    index, (x, y) = LEFT_ROWS_PLANT
    result = results[64 + index]
    winner = result.winner
    if (winner is None or (result.position.x + winner.dx, result.position.y + winner.dy, winner.sad) != (x, y, 0)
            or result.ranking[1].score == 0):
        raise SystemExit(f"left_rows: CTU 1 block {index} no longer finds its copy")


def check_odd_rows(results):
    """Each planted copy must win alone, over CTU 1's block (7, 6) and inside CTU 1."""
    for index, (x, y) in ODD_ROWS_PLANTS:
        result = next(result for result in results if result.position.ctu_x == 2 and result.position.index == index)
        winner = result.winner
        top = 64 * result.position.ctu_y
        found = None if winner is None else (result.position.x + winner.dx, result.position.y + winner.dy - top, winner.sad)
        if (found != (x, y, 0) or result.ranking[1].score == 0 or not 113 <= x <= 120 or not 41 <= y <= 55):
            raise SystemExit(f"frame_edge_odd_rows: CTU 2 block {index} no longer finds its copy over block (7, 6) of CTU 1")
def check_palette_stale(results):
    classes = [result.text for result in results]
    built = [flag for pair in range(PALETTE_PAIRS) for flag in (pair < 8 or (pair - 8) % 3 != 2, False)]
    if classes != built:
        raise SystemExit("palette_stale: the pairs no longer have the classes they were built with")


def check_lane_stale(results):
    for frame, (lane, level, raised, pairs, survivor_dx) in enumerate(LANE_STALE_BANDS):
        for index, planted_dx in ((2, [-48, -47, -46, -45]), (3, survivor_dx)):
            result = results[32 * frame + 16 + index]
            survivors = [(candidate.dy, candidate.dx, candidate.score) for candidate in result.survivors]
            planted = [(lane - 8, dx, 0) for dx in planted_dx]
            if not result.text or survivors != planted or result.winner != result.survivors[3]:
                raise SystemExit(f"lane_stale: frame {frame} block {index} no longer has the planted survivors")
    frame = len(LANE_STALE_BANDS)
    for index, lane, planted_dx in ((2, 5, [-24, -23, -22, -21]), (3, 6, [-48, -47, -46, -20])):
        result = results[32 * frame + 16 + index]
        survivors = [(candidate.dy, candidate.dx, candidate.score) for candidate in result.survivors]
        if survivors != [(lane - 8, dx, 0) for dx in planted_dx]:
            raise SystemExit(f"lane_stale: frame {frame} block {index} no longer has the planted survivors")
    if results[32 * frame + 19].winner != results[32 * frame + 19].survivors[3]:
        raise SystemExit(f"lane_stale: frame {frame} block 3 no longer picks its fourth survivor")


CASE_LIST = [
    # name, seed, FRAME_SIZE, FRAME_START, blocks, block maker, lossy share, schedule, check
    ("directed_text", 1, frame_size(2, 8), 0, 144, text_maker, 0.0, every_block, None),
    ("directed_graphics", 2, frame_size(2, 8), 0, 144, graphics_maker, 0.3, lagging_schedule, None),
    ("ties", 3, frame_size(2, 8), 0, 128, tie_maker, 0.0, every_block, None),
    ("frame_edge_4k", 4, frame_size(60, 270), 33, 96, mixed_maker, 0.2, every_block, None),
    ("lane_lists", 5, frame_size(2, 8), 0, 73, lane_list_maker, 0.0, every_block, check_lane_lists),
    ("left_rows", 6, frame_size(2, 8), 0, 75, left_rows_maker, 0.0, left_rows_schedule, check_left_rows),
    ("frame_edge_odd_rows", 7, frame_size(3, 15), 1, 168, odd_rows_maker, 0.0, every_block, check_odd_rows),
    ("palette_stale", 7, frame_size(2, 8), 0, 2 * PALETTE_PAIRS, palette_maker, 0.0, every_block,
     check_palette_stale),
    ("lane_stale", 8, frame_size(2, 2), 0, 32 * len(LANE_STALE_BANDS) + 32, lane_stale_maker, 0.0, every_block,
     check_lane_stale),
]


def build(seed, size, start, blocks, maker, lossy, schedule):
    rng = random.Random(seed)
    registers = Frame.from_registers(size, start)
    painter = Painter(rng, registers, blocks)
    make = maker(rng)
    sources = []
    recons = []
    for position in painter.positions:
        pixels = np.asarray(make(painter, position), dtype=np.int64)
        painter.paint(position, pixels)
        sources.append(pixels)

        # Add coding noise to some reconstructed blocks
        luma = pixels[:, :, 0].copy()
        if rng.random() < lossy:
            noise = np.array([[rng.randrange(-2, 3) for column in range(8)] for row in range(8)])
            luma = np.clip(luma + noise, 0, 255)
        recons.append(luma)
    return sources, recons, schedule(rng, blocks)


def expect(size, start, sources, recons, schedule):
    model = TonatiuhModel(lanes=LANES, frame_size=size, frame_start=start)
    for n, luma in enumerate(recons):
        model.reconstruct(luma, sof=n == 0)
    return [model.evaluate(pixels, visible, sof=n == 0) for n, (pixels, visible) in enumerate(zip(sources, schedule))]


def write(name, suffix, seed, lines, check):
    header = f"// generated by model/gen_cases.py from seed {seed}; do not edit\n"
    text = header + "".join(line + "\n" for line in lines)
    path = CASE_DIR / f"{name}.{suffix}.hex"
    if not check:
        path.write_text(text)
        return True
    if path.exists() and path.read_text() == text:
        return True
    print(f"{path.relative_to(CASE_DIR.parent.parent)}: differs from what the generator writes")
    return False


def report(name, results):
    labels = ["text", "found", "exact", "score ties at the cut", "SAD ties", "SAD ties against score order"]
    counts = dict.fromkeys(labels, 0)
    for result in results:
        counts["text"] += result.text
        if not result.survivors:
            continue
        tied = [candidate for candidate in result.survivors if candidate.sad == result.winner.sad]
        counts["found"] += 1
        counts["exact"] += result.winner.sad == 0
        ranking = result.ranking
        counts["score ties at the cut"] += len(ranking) > 4 and ranking[3].score == ranking[4].score
        counts["SAD ties"] += len(tied) > 1
        counts["SAD ties against score order"] += tied[0] != result.winner
    print(f"{name}: {len(results)} blocks, " + ", ".join(f"{count} {label}" for label, count in counts.items()))


def main():
    check = "--check" in sys.argv[1:]
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    same = True
    for name, seed, size, start, blocks, maker, lossy, schedule_of, check_case in CASE_LIST:
        sources, recons, schedule = build(seed, size, start, blocks, maker, lossy, schedule_of)
        results = expect(size, start, sources, recons, schedule)
        if check_case:
            check_case(results)

        # Write or compare the five files of the case
        files = [
            ("cfg", [f"{value:08x}" for value in (size, start, len(sources), len(recons))]),
            ("src", [f"{beat:024x}" for pixels in sources for beat in beats_from_pixels(pixels)]),
            ("rec", [f"{row:016x}" for luma in recons for row in rows_from_luma(luma)]),
            ("sched", [f"{visible:08x}" for visible in schedule]),
            ("exp", [f"{result.word:08x}" for result in results]),
        ]
        for suffix, lines in files:
            same = write(name, suffix, seed, lines, check) and same
        report(name, results)
    if check:
        print("cases: " + ("all files match the generator" if same else "FAIL, regenerate with python3 model/gen_cases.py"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
