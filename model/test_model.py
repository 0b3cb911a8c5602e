# tonatiuh-ibc reference model tests

import numpy as np
import pytest

from tonatiuh_model import (TonatiuhModel, beats_from_pixels, block_of_index, is_text, pixels_from_beats,
                            rows_from_luma, signature)

COLUMN = np.arange(8)[None, :]
ROW = np.arange(8)[:, None]


def frame_size(width_ctus, height_blocks):
    return height_blocks << 16 | width_ctus


def gray(luma):
    """Source pixels with the given luma and zero chroma."""
    pixels = np.zeros((8, 8, 3), dtype=np.int64)
    pixels[:, :, 0] = luma
    return pixels


def flat(value):
    return np.full((8, 8), value)


def test_signature_rounding():
    luma = np.zeros((8, 8), dtype=np.int64)
    luma[0, 7] = 4
    luma[1, 7] = 3
    luma[2, :] = 255
    luma[3, :] = 1
    rows, columns = signature(luma)
    assert rows.tolist() == [1, 0, 255, 1, 0, 0, 0, 0]
    assert columns.tolist() == [32] * 7 + [33]


def test_class_counts_full_colors():
    pixels = np.zeros((8, 8, 3), dtype=np.int64)
    pixels[:, :, 0] = np.arange(64).reshape(8, 8) % 8
    assert is_text(pixels)

    # Add a ninth color that differs only in Cr
    pixels[7, 7] = [pixels[7, 7, 0], 0, 1]
    assert not is_text(pixels)


def test_beat_packing():
    pixels = np.arange(192).reshape(8, 8, 3)
    beats = beats_from_pixels(pixels)
    assert beats[0] & 0xFFFFFF == 0x020100
    assert beats[1] >> 72 == 0x171615
    assert (pixels_from_beats(beats) == pixels).all()
    assert rows_from_luma([[1, 2, 3, 4, 5, 6, 7, 8]]) == [0x0807060504030201]


def test_block_order_skips_missing_rows():
    assert block_of_index(11) == (1, 3)
    model = TonatiuhModel(frame_size=frame_size(2, 6))
    positions = [model.recon_stream.take(n == 0, model.registers) for n in range(97)]
    assert [(p.x, p.y) for p in positions[39:41]] == [(24, 40), (32, 32)]
    assert (positions[47].x, positions[47].y) == (56, 40)
    assert (positions[48].x, positions[48].y, positions[48].parity) == (64, 0, 1)
    assert (positions[96].x, positions[96].y, positions[96].parity) == (0, 0, 0)


def test_single_candidate_word():
    model = TonatiuhModel(frame_size=frame_size(1, 8))
    model.reconstruct(rows_from_luma(flat(10)), sof=True)
    assert model.search(beats_from_pixels(gray(flat(12))), visible=0, sof=True) == 0x40000000
    assert model.search(gray(flat(2)), visible=1) == 0xC20000F8


def test_winner_by_sad_not_by_score():
    # Candidate dx -16 matches the projections exactly, dx -8 is one level brighter
    source = 20 * COLUMN + 8 * ((ROW + COLUMN) % 2)
    model = TonatiuhModel(frame_size=frame_size(1, 8))
    model.reconstruct(20 * COLUMN + 8 * ((ROW + COLUMN + 1) % 2), sof=True)
    model.reconstruct(source + 1)
    for n in range(4):
        assert model.search(gray(flat(0)), visible=0, sof=n == 0) == 0x40000000
    assert model.search(gray(source), visible=2) == 0x804000F8


def test_four_survivors_in_scan_order():
    # Every candidate scores 0, so the first four in scan order survive
    diagonal = 16 * ((ROW + COLUMN) % 8 == 0)
    for phase, word in ((3, 0xC00000F3), (4, 0xC10000F0)):
        model = TonatiuhModel(frame_size=frame_size(1, 8))
        for n in range(4):
            model.reconstruct(diagonal, sof=n == 0)
        for n in range(4):
            model.search(gray(flat(0)), visible=0, sof=n == 0)
        assert model.search(gray(16 * ((ROW + COLUMN + phase) % 8 == 0)), visible=4) == word


TWO_TONE = np.where(COLUMN < 4, 100, 210) + 0 * ROW
RAMP = 100 + 10 * COLUMN + (ROW >= 4)


@pytest.mark.parametrize("lanes, source, word", [
    (12, TWO_TONE, 0xC000F0F8),
    (8, TWO_TONE, 0xCDC0F8F8),
    (12, RAMP, 0x9020FCF8),
], ids=["text-12", "text-8", "graphics-12"])
def test_rows_follow_class_and_lanes(lanes, source, word):
    model = TonatiuhModel(lanes=lanes, frame_size=frame_size(1, 8))
    model.reconstruct(source, sof=True)
    for n in range(8):
        model.reconstruct(flat(200))
    for n in range(9):
        model.search(gray(flat(0)), visible=0, sof=n == 0)
    assert model.search(gray(source), visible=9) == word


def test_wrap_needs_same_frame():
    model = TonatiuhModel(frame_size=frame_size(1, 1))
    for n in range(8):
        model.reconstruct(flat(61), sof=n == 0)
    model.reconstruct(flat(60))
    for n in range(9):
        model.search(gray(flat(50)), visible=min(n, 8), sof=n == 0)
    assert model.search(gray(flat(50)), visible=8) == 0x40000000
    assert model.search(gray(flat(62)), visible=9) == 0xC08000F0
