# tonatiuh-ibc reference model

from dataclasses import dataclass

import numpy as np

FRAME_SIZE_RESET = 0x010E003C
SURVIVORS = 4
DX_RANGE = range(-48, 0)


def block_of_index(index):
    """Block column and row of z-scan index 0 to 63 inside a CTU."""
    column = (index >> 4 & 1) << 2 | (index >> 2 & 1) << 1 | index & 1
    row = (index >> 5 & 1) << 2 | (index >> 3 & 1) << 1 | index >> 1 & 1
    return column, row


def signature(luma):
    """Rounded row means and column means of an 8x8 luma block."""
    luma = np.asarray(luma, dtype=np.int64)
    return (luma.sum(axis=1) + 4) >> 3, (luma.sum(axis=0) + 4) >> 3


def is_text(pixels):
    colors = {tuple(pixel) for pixel in np.asarray(pixels).reshape(64, 3).tolist()}
    return len(colors) <= 8


def pixels_from_beats(beats):
    pixels = np.zeros((8, 8, 3), dtype=np.int64)
    for beat, word in enumerate(beats):
        for k in range(4):
            pixel = word >> (24 * k) & 0xFFFFFF
            pixels[beat >> 1, 4 * (beat & 1) + k] = [pixel & 0xFF, pixel >> 8 & 0xFF, pixel >> 16]
    return pixels


def beats_from_pixels(pixels):
    beats = []
    for beat in range(16):
        word = 0
        for k in range(4):
            luma, blue, red = (int(value) for value in pixels[beat >> 1][4 * (beat & 1) + k])
            word |= (red << 16 | blue << 8 | luma) << (24 * k)
        beats.append(word)
    return beats


def luma_from_rows(rows):
    return np.array([[word >> (8 * k) & 0xFF for k in range(8)] for word in rows], dtype=np.int64)


def rows_from_luma(luma):
    return [sum(int(value) << (8 * k) for k, value in enumerate(row)) for row in luma]


@dataclass(frozen=True)
class Frame:
    width_ctus: int
    height_blocks: int
    start_ctu_row: int

    @classmethod
    def from_registers(cls, frame_size, frame_start):
        return cls(frame_size & 0x7F, frame_size >> 16 & 0x1FF, frame_start & 0x3F)


@dataclass(frozen=True)
class Position:
    parity: int
    ctu_x: int
    ctu_y: int
    index: int

    @property
    def x(self):
        return 64 * self.ctu_x + 8 * block_of_index(self.index)[0]

    @property
    def y(self):
        return 64 * self.ctu_y + 8 * block_of_index(self.index)[1]


class Stream:
    """Block position and frame parity of one port."""

    def __init__(self):
        self.frame = None
        self.parity = 0
        self.ctu_x = self.ctu_y = self.index = 0
        self.at_start = True

    def take(self, sof, registers):
        if sof or self.at_start:
            self._start(registers)
        position = Position(self.parity, self.ctu_x, self.ctu_y, self.index)
        self._advance()
        return position

    def _start(self, registers):
        if 8 * registers.start_ctu_row >= registers.height_blocks:
            raise ValueError("START_CTU_ROW lies below the frame")
        self.frame = registers
        self.parity ^= 1
        self.ctu_x, self.ctu_y, self.index = 0, registers.start_ctu_row, 0
        self.at_start = False

    def _advance(self):
        while True:
            self.index += 1
            if self.index == 64:
                self.index = 0
                self.ctu_x += 1
                if self.ctu_x == self.frame.width_ctus:
                    self.ctu_x = 0
                    self.ctu_y += 1

                    # Leave the next frame's start pending, so a flag on its first block toggles the parity only once
                    if 8 * self.ctu_y >= self.frame.height_blocks:
                        self.at_start = True
                        return
            if 8 * self.ctu_y + block_of_index(self.index)[1] < self.frame.height_blocks:
                return


@dataclass(frozen=True)
class Candidate:
    score: int
    dy: int
    dx: int
    sad: int = 0


@dataclass(frozen=True)
class Result:
    position: Position
    text: bool
    ranking: tuple
    survivors: tuple

    @property
    def winner(self):
        return min(self.survivors, key=lambda candidate: (candidate.sad, candidate.dy, candidate.dx), default=None)

    @property
    def word(self):
        winner = self.winner
        word = int(self.text) << 30
        if winner is not None:
            word |= 1 << 31 | winner.sad << 16 | (winner.dy & 0xFF) << 8 | winner.dx & 0xFF
        return word


class TonatiuhModel:
    def __init__(self, lanes=8, frame_size=FRAME_SIZE_RESET, frame_start=0):
        self.lanes = lanes
        self.configure(frame_size, frame_start)
        self.source_stream = Stream()
        self.recon_stream = Stream()
        self.reconstructed = []
        self._clear_map()

    def configure(self, frame_size, frame_start):
        self.registers = Frame.from_registers(frame_size, frame_start)

    def reconstruct(self, rows, sof=False):
        """Take one reconstructed block, as 8 row words or 8x8 luma bytes."""
        luma = luma_from_rows(rows) if np.ndim(rows) == 1 else np.asarray(rows, dtype=np.int64)
        self.reconstructed.append((self.recon_stream.take(sof, self.registers), luma))

    def search(self, pixels, visible, sof=False):
        """Return the result word of one source block that sees the first visible reconstructed blocks."""
        return self.evaluate(pixels, visible, sof).word

    def evaluate(self, pixels, visible, sof=False):
        """Result of one source block, with its ranked candidates and survivors."""
        pixels = pixels_from_beats(pixels) if np.ndim(pixels) == 1 else np.asarray(pixels, dtype=np.int64)
        position = self.source_stream.take(sof, self.registers)
        source = pixels[:, :, 0]
        text = is_text(pixels)
        source_rows, source_columns = signature(source)
        window, known = self._window(position, visible)

        # Score every valid candidate
        low_dy = -(2 * self.lanes - 8) if text else -4
        high_dy = 7 if text else 3
        left = 64 * (position.ctu_x - 1)
        top = 64 * position.ctu_y
        ranking = []
        for dy in range(low_dy, high_dy + 1):
            for dx in DX_RANGE:
                u = position.x + dx - left
                v = position.y + dy - top
                if v < 0 or v + 7 > 63 or position.x + dx < 0 or u < 0:
                    continue
                if not known[v // 8:(v + 7) // 8 + 1, u // 8:(u + 7) // 8 + 1].all():
                    continue
                rows, columns = signature(window[v:v + 8, u:u + 8])
                score = int(np.abs(rows - source_rows).sum() + np.abs(columns - source_columns).sum())
                ranking.append(Candidate(score, dy, dx))
        ranking.sort(key=lambda candidate: (candidate.score, candidate.dy, candidate.dx))

        # Check the survivors
        survivors = []
        for candidate in ranking[:SURVIVORS]:
            u = position.x + candidate.dx - left
            v = position.y + candidate.dy - top
            sad = int(np.abs(window[v:v + 8, u:u + 8] - source).sum())
            survivors.append(Candidate(candidate.score, candidate.dy, candidate.dx, sad))
        return Result(position, text, tuple(ranking), tuple(survivors))

    def _clear_map(self):
        self.slots = [None, None]
        self.applied = 0

    def _update_map(self, visible):
        if visible > len(self.reconstructed):
            raise ValueError(f"{visible} blocks visible but only {len(self.reconstructed)} reconstructed")
        if visible < self.applied:
            self._clear_map()

        # Retag a slot and clear its blocks at the first block of a new CTU
        for position, luma in self.reconstructed[self.applied:visible]:
            tag = (position.parity, position.ctu_y, position.ctu_x)
            slot = position.ctu_x % 2
            if self.slots[slot] is None or self.slots[slot][0] != tag:
                self.slots[slot] = (tag, {})
            self.slots[slot][1][position.index] = luma
        self.applied = visible

    def _window(self, position, visible):
        """Luma of the left and current CTU with a map of the visible blocks."""
        self._update_map(visible)
        window = np.zeros((64, 128), dtype=np.int64)
        known = np.zeros((8, 16), dtype=bool)

        # Place the blocks of slots whose tag is the left or current CTU of this frame
        for side, ctu_x in enumerate((position.ctu_x - 1, position.ctu_x)):
            if ctu_x < 0:
                continue
            entry = self.slots[ctu_x % 2]
            if entry is None or entry[0] != (position.parity, position.ctu_y, ctu_x):
                continue
            for index, luma in entry[1].items():
                column, row = block_of_index(index)
                column += 8 * side
                window[8 * row:8 * row + 8, 8 * column:8 * column + 8] = luma
                known[row, column] = True
        return window, known
