import os

from dcc_decode import decode_block
from make_vectors import BLOCK_COUNT, BLOCKS_FILE, CASES, EXPECTED_FILE, render


def read(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def words(text):
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


def test_committed_vectors_match_generator():
    block_text, expected_text = render()
    assert read(BLOCKS_FILE) == block_text
    assert read(EXPECTED_FILE) == expected_text


def test_vectors_decode_to_their_blocks():
    blocks = words(read(BLOCKS_FILE))
    expected = words(read(EXPECTED_FILE))
    assert len(blocks) == len(expected) == BLOCK_COUNT
    for block, word in zip(blocks, expected):
        count = word >> 1024
        data = word & ((1 << 1024) - 1)
        assert decode_block(count, data) == block


def test_vector_lines_fit_readmemh_widths():
    for line in read(BLOCKS_FILE).splitlines()[1:]:
        assert len(line) == 256
    for line in read(EXPECTED_FILE).splitlines()[1:]:
        assert len(line) == 257
