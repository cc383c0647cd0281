PIXELS = 8
SAMPLES = 4
CHANNELS = 4
BLOCK_BITS = 1024
SECTOR_BITS = 256
HEADER_BITS = 16
ANCHOR_BITS = 32
POINTER_BITS = 6
PACK_LIMIT = 768
MASK_1024 = (1 << BLOCK_BITS) - 1


# BLOCK LAYOUT

def sample_of(block, pixel, sample):
    return (block >> (128 * pixel + 32 * sample)) & 0xFFFFFFFF


def pixel_samples(block, pixel):
    return [sample_of(block, pixel, s) for s in range(SAMPLES)]


def channel_bytes(color):
    return [(color >> (8 * c)) & 0xFF for c in range(CHANNELS)]


def color_of(values):
    color = 0
    for c, v in enumerate(values):
        color |= (v & 0xFF) << (8 * c)
    return color


def block_of(pixels):
    block = 0
    for p, samples in enumerate(pixels):
        for s, color in enumerate(samples):
            block |= (color & 0xFFFFFFFF) << (128 * p + 32 * s)
    return block


def beats(block):
    return block & ((1 << 512) - 1), block >> 512


# CODING PRIMITIVES

def to_signed(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def width(value):
    if value == 0:
        return 0
    for w in range(1, 9):
        if -(1 << (w - 1)) <= value <= (1 << (w - 1)) - 1:
            return w
    raise ValueError("value %d is not a signed 8-bit number" % value)


def dedup(samples):
    fragments = [samples[0]]
    pointers = []
    for color in samples[1:]:
        if color in fragments:
            pointers.append(fragments.index(color))
        else:
            pointers.append(len(fragments))
            fragments.append(color)
    return fragments, pointers


def med(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def predict_channel(firsts, pixel, c):
    x = pixel % 4
    y = pixel // 4
    if y == 0:
        return channel_bytes(firsts[pixel - 1])[c]
    if x == 0:
        return channel_bytes(firsts[pixel - 4])[c]
    a = channel_bytes(firsts[pixel - 1])[c]
    b = channel_bytes(firsts[pixel - 4])[c]
    upper_left = channel_bytes(firsts[pixel - 5])[c]
    return med(a, b, upper_left) & 0xFF


def predict(firsts, pixel):
    return color_of([predict_channel(firsts, pixel, c) for c in range(CHANNELS)])


def difference(color, reference):
    return [to_signed(u - v) for u, v in zip(channel_bytes(color), channel_bytes(reference))]


def sector_count(length):
    if length > PACK_LIMIT:
        return 4
    return (length + SECTOR_BITS - 1) // SECTOR_BITS


def sector_enables(count):
    return sum(1 << k for k in range(4) if count > k)


# ENCODER

class Analysis:
    """Intermediate values of one block, as the tile computes them."""

    def __init__(self, block):
        self.block = block & MASK_1024
        self.fragments = []
        self.pointers = []
        for p in range(PIXELS):
            fragments, pointers = dedup(pixel_samples(self.block, p))
            self.fragments.append(fragments)
            self.pointers.append(pointers)
        self.firsts = [f[0] for f in self.fragments]
        self.anchor = self.firsts[0]

        self.residuals = [None]
        for p in range(1, PIXELS):
            self.residuals.append(difference(self.firsts[p], predict(self.firsts, p)))
        self.differences = []
        for p in range(PIXELS):
            first = self.fragments[p][0]
            self.differences.append([difference(f, first) for f in self.fragments[p][1:]])

        self.widths = [0] * CHANNELS
        for p in range(PIXELS):
            coded = list(self.differences[p])
            if p >= 1:
                coded.append(self.residuals[p])
            for values in coded:
                for c in range(CHANNELS):
                    self.widths[c] = max(self.widths[c], width(values[c]))
        self.fragment_bits = sum(self.widths)

        self.pixel_lengths = []
        for p in range(PIXELS):
            n = len(self.fragments[p])
            length = POINTER_BITS + (n - 1) * self.fragment_bits
            if p >= 1:
                length += self.fragment_bits
            self.pixel_lengths.append(length)
        self.offsets = []
        position = HEADER_BITS + ANCHOR_BITS
        for length in self.pixel_lengths:
            self.offsets.append(position)
            position += length
        self.length = position
        self.count = sector_count(self.length)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def put(self, bits, value):
        if bits:
            self.value |= (value & ((1 << bits) - 1)) << self.position
            self.position += bits


def pack(analysis):
    writer = BitWriter()
    for c in range(CHANNELS):
        writer.put(4, analysis.widths[c])
    writer.put(ANCHOR_BITS, analysis.anchor)

    for p in range(PIXELS):
        assert writer.position == analysis.offsets[p]
        for pointer in analysis.pointers[p]:
            writer.put(2, pointer)
        coded = list(analysis.differences[p])
        if p >= 1:
            coded.insert(0, analysis.residuals[p])
        for values in coded:
            for c in range(CHANNELS):
                writer.put(analysis.widths[c], values[c])

    assert writer.position == analysis.length
    return writer.value


def encode_block(block):
    analysis = Analysis(block)
    if analysis.count == 4:
        return 4, analysis.block
    return analysis.count, pack(analysis)


def encode_bypass(block):
    return 4, block & MASK_1024


# BLOCK BUILDERS

def flat_block(color=0x80402010):
    return block_of([[color] * SAMPLES for _ in range(PIXELS)])


def pixels_from_fragments(fragment_lists, rng=None):
    """Spread each pixel's fragments over its samples so that dedup finds them again.

    Sample 0 carries fragment 0 and every new fragment first appears in sample order,
    as the pointer rule requires. Free samples repeat a random earlier fragment.
    """
    pixels = []
    for fragments in fragment_lists:
        n = len(fragments)
        if not 1 <= n <= SAMPLES:
            raise ValueError("a pixel has 1 to 4 fragments")
        slots = [0]
        next_new = 1
        for s in range(1, SAMPLES):
            remaining = SAMPLES - s
            must_new = n - next_new
            if next_new < n and (remaining == must_new or rng is None or rng.random() < 0.5):
                slots.append(next_new)
                next_new += 1
            else:
                pick = rng.randrange(next_new) if rng else 0
                slots.append(pick)
        pixels.append([fragments[i] for i in slots])
    return pixels


def random_distinct_colors(rng, n):
    colors = []
    while len(colors) < n:
        color = rng.getrandbits(32)
        if color not in colors:
            colors.append(color)
    return colors


def random_block(rng):
    """Random colors, four unique fragments in every pixel (the peak workload)."""
    return block_of([random_distinct_colors(rng, SAMPLES) for _ in range(PIXELS)])


def worst_block():
    """Largest packed length (1,088 bits): every field at width 8 and four fragments per pixel."""
    fragment_lists = []
    for p in range(PIXELS):
        first = 0x80808080 if p % 2 else 0x00000000
        fragment_lists.append([first, first ^ 0x80808080, first ^ 0x01010101, first ^ 0x81818181])
    return block_of(pixels_from_fragments(fragment_lists))


def mixed_block(rng, max_delta=15, counts=None):
    """Smooth colors with 1 to 4 fragments per pixel and small sample differences."""
    base = rng.getrandbits(32)
    fragment_lists = []
    for p in range(PIXELS):
        n = counts[p] if counts else rng.randint(1, SAMPLES)
        if max_delta == 0:
            n = 1
        first = color_of([v + rng.randint(-max_delta, max_delta) for v in channel_bytes(base)])
        fragments = [first]
        while len(fragments) < n:
            color = color_of([v + rng.randint(-max_delta, max_delta) for v in channel_bytes(first)])
            if color not in fragments:
                fragments.append(color)
        fragment_lists.append(fragments)
    return block_of(pixels_from_fragments(fragment_lists, rng))


def extreme_value(w):
    """A signed value of width exactly w (most negative of the range)."""
    return 0 if w == 0 else -(1 << (w - 1))


def width_block(widths, extra_fragments, base=0x3C5A7896, rng=None):
    """A block with exactly the given channel widths and number of difference fragments.

    Row 1 repeats row 0 and pixels 1 to 3 share one first fragment, so the only nonzero
    residual is that of pixel 1, set to the most negative value of each width. Difference
    fragments use values within the widths. Packed length is 96 + W * (7 + extra_fragments).
    """
    total = sum(widths)
    if extra_fragments and total == 0:
        raise ValueError("difference fragments need a nonzero width")
    alphabet = []
    for index in range(1, 1 << total):
        values = []
        shift = 0
        for w in widths:
            field = (index >> shift) & ((1 << w) - 1)
            values.append(field - (1 << w) if w and field >= (1 << (w - 1)) else field)
            shift += w
        alphabet.append(values)
        if len(alphabet) == SAMPLES - 1:
            break
    per_pixel = [extra_fragments // PIXELS + (1 if p < extra_fragments % PIXELS else 0) for p in range(PIXELS)]
    if max(per_pixel) > min(len(alphabet), SAMPLES - 1):
        raise ValueError("too many difference fragments for these widths")

    base_bytes = channel_bytes(base)
    second = color_of([b + extreme_value(w) for b, w in zip(base_bytes, widths)])
    firsts = [base, second, second, second] * 2
    fragment_lists = []
    for p in range(PIXELS):
        first_bytes = channel_bytes(firsts[p])
        fragments = [firsts[p]]
        for values in alphabet[:per_pixel[p]]:
            fragments.append(color_of([b + v for b, v in zip(first_bytes, values)]))
        fragment_lists.append(fragments)
    return block_of(pixels_from_fragments(fragment_lists, rng))
