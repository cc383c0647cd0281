import random

import pytest

from dcc_decode import DecodeError, decode_block
from dcc_model import (
    Analysis,
    block_of,
    color_of,
    dedup,
    encode_block,
    encode_bypass,
    flat_block,
    med,
    mixed_block,
    predict,
    random_block,
    sector_count,
    sector_enables,
    width,
    width_block,
    worst_block,
)


# WIDTHS

@pytest.mark.parametrize("value, expected", [
    (0, 0), (-1, 1), (1, 2), (-2, 2), (2, 3), (-128, 8), (127, 8), (63, 7), (64, 8), (-64, 7), (-65, 8),
])
def test_width_edges(value, expected):
    assert width(value) == expected


def test_width_rejects_nine_bit_values():
    with pytest.raises(ValueError):
        width(128)


# PREDICTION

def test_med_cases():
    assert med(10, 20, 30) == 10
    assert med(20, 10, 20) == 10
    assert med(10, 20, 5) == 20
    assert med(20, 10, 10) == 20
    assert med(10, 20, 15) == 15
    assert med(200, 100, 150) == 150


def neighbors_case():
    # distinct per-pixel red values so that the chosen neighbor is visible
    reds = [11, 22, 33, 44, 55, 66, 77, 88]
    return [color_of([r, 0, 0, 0]) for r in reds]


@pytest.mark.parametrize("pixel, expected_red", [
    (1, 11), (2, 22), (3, 33),
    (4, 11),
])
def test_edge_pixels_use_single_neighbor(pixel, expected_red):
    firsts = neighbors_case()
    assert predict(firsts, pixel) & 0xFF == expected_red


@pytest.mark.parametrize("left, upper, upper_left, expected", [
    (40, 90, 95, 40),
    (40, 90, 90, 40),
    (90, 40, 10, 90),
    (90, 40, 40, 90),
    (40, 90, 60, 70),
    (250, 5, 128, 127),
])
def test_interior_pixels_use_med(left, upper, upper_left, expected):
    firsts = [0] * 8
    for pixel in (5, 6, 7):
        firsts[pixel - 1] = color_of([left, 0, 0, 0])
        firsts[pixel - 4] = color_of([upper, 0, 0, 0])
        firsts[pixel - 5] = color_of([upper_left, 0, 0, 0])
        assert predict(firsts, pixel) & 0xFF == expected


def test_residuals_wrap_modulo_256():
    pixels = [[color_of([0, 0, 0, 0])] * 4 for _ in range(8)]
    pixels[1] = [color_of([255, 0, 0, 0])] * 4
    pixels[2] = [color_of([255, 0, 0, 0])] * 4
    pixels[3] = [color_of([255, 0, 0, 0])] * 4
    pixels[5] = [color_of([255, 0, 0, 0])] * 4
    pixels[6] = [color_of([255, 0, 0, 0])] * 4
    pixels[7] = [color_of([255, 0, 0, 0])] * 4
    analysis = Analysis(block_of(pixels))
    assert analysis.residuals[1] == [-1, 0, 0, 0]
    assert analysis.widths == [1, 0, 0, 0]


# POINTERS

@pytest.mark.parametrize("samples, pointers, fragments", [
    ("AAAA", [0, 0, 0], 1),
    ("ABCD", [1, 2, 3], 4),
    ("ABAC", [1, 0, 2], 3),
    ("ABBA", [1, 1, 0], 2),
    ("AABA", [0, 1, 0], 2),
    ("AAAB", [0, 0, 1], 2),
    ("ABCB", [1, 2, 1], 3),
])
def test_pointer_numbering(samples, pointers, fragments):
    colors = {"A": 0x11223344, "B": 0x55667788, "C": 0x99AABBCC, "D": 0xDDEEFF00}
    found, numbers = dedup([colors[k] for k in samples])
    assert numbers == pointers
    assert len(found) == fragments


def test_pointer_bits_of_pixel_zero():
    a = 0x10203040
    b = 0x10203041
    c = 0x10203042
    pixels = [[a, b, a, c]] + [[a] * 4 for _ in range(7)]
    count, data = encode_block(block_of(pixels))
    assert (data >> 48) & 0x3F == 0b10_00_01


# KNOWN LAYOUT

def test_hand_packed_block():
    a = 0x04030201
    b = 0x04030202
    pixels = [[a, b, a, a]] + [[a] * 4 for _ in range(7)]
    expected = 0x0002 | (a << 16) | (0b000001 << 48) | (0b01 << 54)
    analysis = Analysis(block_of(pixels))
    assert analysis.length == 112
    assert encode_block(block_of(pixels)) == (1, expected)


def test_flat_block_is_one_sector():
    analysis = Analysis(flat_block())
    assert analysis.length == 96
    assert analysis.widths == [0, 0, 0, 0]
    count, data = encode_block(flat_block())
    assert count == 1
    assert data == 0x80402010 << 16


def test_worst_block_falls_back_to_raw():
    block = worst_block()
    analysis = Analysis(block)
    assert analysis.length == 1088
    assert encode_block(block) == (4, block)


# RAW RULE

@pytest.mark.parametrize("length, count", [
    (96, 1), (256, 1), (257, 2), (512, 2), (513, 3), (768, 3), (769, 4), (1088, 4),
])
def test_sector_count(length, count):
    assert sector_count(length) == count


@pytest.mark.parametrize("count, enables", [(0, 0b0000), (1, 0b0001), (2, 0b0011), (3, 0b0111), (4, 0b1111)])
def test_sector_enables(count, enables):
    assert sector_enables(count) == enables


@pytest.mark.parametrize("widths, extra", [((8, 8, 8, 8), 14), ((7, 7, 7, 7), 17), ((6, 6, 6, 6), 21)])
def test_exactly_768_bits_packs(widths, extra):
    block = width_block(widths, extra)
    analysis = Analysis(block)
    assert analysis.length == 768
    count, data = encode_block(block)
    assert count == 3
    assert data >> 768 == 0
    assert decode_block(count, data) == block


def test_no_block_is_769_bits_long():
    # T - 96 = W * (7 + K), and 673 is prime, so the first length over 768 is 771
    lengths = {96 + w * (7 + k) for w in range(33) for k in range(25)}
    assert 769 not in lengths and 770 not in lengths
    assert min(t for t in lengths if t > 768) == 771


@pytest.mark.parametrize("widths, extra", [((7, 7, 7, 6), 18), ((7, 6, 6, 6), 20)])
def test_first_length_over_768_is_raw(widths, extra):
    block = width_block(widths, extra)
    assert Analysis(block).length == 771
    assert encode_block(block) == (4, block)


def test_bypass_is_raw():
    block = random_block(random.Random(3))
    assert encode_bypass(block) == (4, block)


# PADDING AND ROUND TRIPS

def test_zero_above_packed_length():
    rng = random.Random(7)
    for _ in range(200):
        block = mixed_block(rng, max_delta=rng.choice([1, 4, 15, 40]))
        analysis = Analysis(block)
        count, data = encode_block(block)
        if count < 4:
            assert data >> analysis.length == 0
            assert data >> (256 * count) == 0


def test_random_round_trips():
    rng = random.Random(11)
    for _ in range(300):
        block = random_block(rng)
        assert decode_block(*encode_block(block)) == block
        block = mixed_block(rng, max_delta=rng.choice([0, 1, 2, 8, 30, 127]))
        assert decode_block(*encode_block(block)) == block
        block = rng.getrandbits(1024)
        assert decode_block(*encode_block(block)) == block


def test_every_width_round_trips():
    rng = random.Random(13)
    for w in range(9):
        for c in range(4):
            widths = [rng.randint(0, 8) for _ in range(4)]
            widths[c] = w
            extra = rng.randint(1, 24) if sum(widths) >= 2 else 0
            block = width_block(widths, extra, rng=rng)
            analysis = Analysis(block)
            assert analysis.widths == widths
            assert decode_block(*encode_block(block)) == block


# DECODER REJECTS

def test_decoder_rejects_bit_above_length():
    count, data = encode_block(flat_block())
    with pytest.raises(DecodeError):
        decode_block(count, data | (1 << 200))


def test_decoder_rejects_skipped_pointer():
    count, data = encode_block(flat_block())
    with pytest.raises(DecodeError):
        decode_block(count, data | (0b10 << 48))


def test_decoder_rejects_wrong_count():
    count, data = encode_block(flat_block())
    with pytest.raises(DecodeError):
        decode_block(2, data)
    with pytest.raises(DecodeError):
        decode_block(0, data)


def test_decoder_rejects_width_nine():
    count, data = encode_block(flat_block())
    with pytest.raises(DecodeError):
        decode_block(count, data | 9)
