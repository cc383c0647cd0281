from dcc_model import (
    ANCHOR_BITS,
    BLOCK_BITS,
    CHANNELS,
    PIXELS,
    SAMPLES,
    SECTOR_BITS,
    block_of,
    channel_bytes,
    color_of,
    predict,
    sector_count,
)


class DecodeError(ValueError):
    pass


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def take(self, bits):
        field = (self.value >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return field

    def take_signed(self, bits):
        field = self.take(bits)
        if bits and field >> (bits - 1):
            field -= 1 << bits
        return field


def apply(color, values):
    return color_of([b + v for b, v in zip(channel_bytes(color), values)])


def decode_block(count, data):
    """Rebuild the 1,024-bit block from a sector count and out_data.

    Raises DecodeError for anything an encoder cannot produce: a width over 8, a
    non-canonical pointer, a length that disagrees with the count, or a set bit above
    the packed length.
    """
    if data >> BLOCK_BITS:
        raise DecodeError("data wider than 1,024 bits")
    if count == 4:
        return data
    if count not in (1, 2, 3):
        raise DecodeError("count %d carries no block" % count)

    reader = BitReader(data)
    widths = [reader.take(4) for _ in range(CHANNELS)]
    if max(widths) > 8:
        raise DecodeError("channel width over 8")
    anchor = reader.take(ANCHOR_BITS)

    firsts = []
    pixels = []
    for p in range(PIXELS):
        pointers = [reader.take(2) for _ in range(SAMPLES - 1)]
        fragments_seen = 1
        for pointer in pointers:
            if pointer > fragments_seen:
                raise DecodeError("pixel %d has a pointer past the next new fragment" % p)
            if pointer == fragments_seen:
                fragments_seen += 1

        if p == 0:
            first = anchor
        else:
            residual = [reader.take_signed(w) for w in widths]
            first = apply(predict(firsts, p), residual)
        firsts.append(first)

        fragments = [first]
        for _ in range(fragments_seen - 1):
            fragments.append(apply(first, [reader.take_signed(w) for w in widths]))
        if len(set(fragments)) != len(fragments):
            raise DecodeError("pixel %d repeats a fragment" % p)
        pixels.append([fragments[0]] + [fragments[i] for i in pointers])

    length = reader.position
    if sector_count(length) != count:
        raise DecodeError("length %d does not give count %d" % (length, count))
    if data >> length:
        raise DecodeError("set bits above the packed length %d" % length)
    return block_of(pixels)


def sectors(data):
    return [(data >> (SECTOR_BITS * k)) & ((1 << SECTOR_BITS) - 1) for k in range(4)]
