# MARGARET-MFNR reference model

from dataclasses import dataclass, field

CHANNELS = 4
TILE_SIZE = 8
TILE_QUADS = TILE_SIZE * TILE_SIZE
TILES_PER_ROW = 7
STRIP_WIDTH = 32
FULL_WEIGHT = 4096
MAX_FRAMES = 9

RECIPROCAL = (65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282)
RAISED_COSINE = (156, 1264, 2832, 3940, 3940, 2832, 1264, 156)

# Input tuser bits
TUSER_BURST_FIRST = 0x01
TUSER_LEVEL_FIRST = 0x02
TUSER_COARSEST = 0x04
TUSER_LEVEL_SHIFT = 3
TUSER_STRIP_FIRST = 0x40
TUSER_LAST_ROW = 0x80

# Coarse tuser bits
COARSE_STRIP_FIRST = 0x1
COARSE_BURST_FIRST = 0x2

# Merged tuser bits
MERGED_STRIP_FIRST = 0x1
MERGED_LEVEL_FIRST = 0x2
MERGED_BURST_FIRST = 0x4


@dataclass
class Settings:
    frames: int
    window: tuple = RAISED_COSINE
    noise: dict = field(default_factory=dict)


@dataclass
class Level:
    index: int
    frames: list


@dataclass
class Beat:
    data: int
    last: bool
    user: int


# Sample arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_quad(quad):
    word = 0
    for channel, sample in enumerate(quad):
        word |= (sample & 0xFFFF) << (16 * channel)
    return word


def unpack_quad(word):
    return tuple(to_signed(word >> (16 * channel), 16) for channel in range(CHANNELS))


# Tile statistics and weights

def tile_statistics(ref_quads, alt_quads):
    d2 = [0] * CHANNELS
    level_sum = [0] * CHANNELS
    for ref, alt in zip(ref_quads, alt_quads):
        for channel in range(CHANNELS):
            difference = ref[channel] - alt[channel]
            d2[channel] += difference * difference
            level_sum[channel] += ref[channel]
    return d2, level_sum


def noise_variance(level_sum, slope, offset):
    mean_level = level_sum >> 6
    return min(65535, max(0, ((slope * mean_level) >> 8) + offset))


def shrink_weight(d2, level_sum, slope, offset, shrink):
    variance = noise_variance(level_sum, slope, offset)
    total = d2 + ((shrink * variance) >> 4)
    if total == 0:
        return 0
    quotient = (2048 * d2) // total
    return min(1023, (quotient + 1) >> 1)


def tile_weights(ref_quads, alt_quads, noise):
    d2, level_sum = tile_statistics(ref_quads, alt_quads)
    return [shrink_weight(d2[channel], level_sum[channel], *noise[channel])
            for channel in range(CHANNELS)]


# Tile merge

def merge_sample(difference, weight):
    return saturate((difference * (1024 - weight) + 512) >> 10, 16)


def merge_tile(ref_quads, alt_quads, noise):
    weights = tile_weights(ref_quads, alt_quads, noise)
    return [tuple(merge_sample(ref[channel] - alt[channel], weights[channel])
                  for channel in range(CHANNELS))
            for ref, alt in zip(ref_quads, alt_quads)]


# Sum, scale and collapse

def combine_sample(ref, merge_sum, frames):
    return saturate(ref - ((merge_sum * RECIPROCAL[frames - 1] + 32768) >> 16), 16)


def combine_quad(ref, merged_quads, frames):
    return tuple(combine_sample(ref[channel], sum(quad[channel] for quad in merged_quads), frames)
                 for channel in range(CHANNELS))


def collapse_quad(merged, coarse):
    if coarse is None:
        return merged
    return tuple(saturate(merged[channel] + coarse[channel], 16) for channel in range(CHANNELS))


# Window and overlap-add

def window_pair(row, column, tile_row, tile, tile_rows, window):
    at_left = tile == 0 and column < 4
    at_right = tile == TILES_PER_ROW - 1 and column >= 4
    at_top = tile_row == 0 and row < 4
    at_bottom = tile_row == tile_rows - 1 and row >= 4
    wx = FULL_WEIGHT if at_left or at_right else window[column]
    wy = FULL_WEIGHT if at_top or at_bottom else window[row]
    return wx, wy


def quad_weight(wx, wy):
    return (wx * wy + 2048) >> 12


def weight_contribution(weight):
    return (weight + 1) >> 1


def sample_contribution(sample, weight):
    return (sample * weight + 512) >> 10


def is_first_contribution(row, column, tile_row, tile):
    return (tile_row == 0 or row >= 4) and (tile == 0 or column >= 4)


def accumulate(entry, quad, weight, first):
    contributions = [sample_contribution(sample, weight) for sample in quad]
    weight_part = weight_contribution(weight)

    # The first contribution overwrites whatever the entry held, because the
    # accumulators are never cleared between tile rows, strips or levels.
    if first:
        return contributions, weight_part
    sums, weight_sum = entry
    sums = [saturate(total + part, 18) for total, part in zip(sums, contributions)]
    return sums, min(4095, weight_sum + weight_part)


def reciprocal_weight(weight_sum):
    return 0 if weight_sum == 0 else (1 << 22) // weight_sum


def normalize(entry):
    sums, weight_sum = entry
    scale = reciprocal_weight(weight_sum)
    return tuple(saturate((total * scale + 4096) >> 13, 16) for total in sums)


# Level geometry and stream orders

def tile_rows_of(height):
    if height < 8 or height % 4:
        raise ValueError(f"level height {height} is not 4 * Rt + 4")
    return height // 4 - 1


def strips_of(width):
    if width < STRIP_WIDTH or width % STRIP_WIDTH:
        raise ValueError(f"level width {width} is not a multiple of {STRIP_WIDTH}")
    return width // STRIP_WIDTH


def block_positions(tile_row, tile, tile_rows, strip):
    last_column = 4 * tile + (7 if tile == TILES_PER_ROW - 1 else 3)
    last_row = 4 * tile_row + (7 if tile_row == tile_rows - 1 else 3)
    return [(row, STRIP_WIDTH * strip + column)
            for row in range(4 * tile_row, last_row + 1)
            for column in range(4 * tile, last_column + 1)]


def tile_order(width, height):
    tile_rows = tile_rows_of(height)
    for strip in range(strips_of(width)):
        for tile_row in range(tile_rows):
            for tile in range(TILES_PER_ROW):
                yield strip, tile_row, tile


def tile_positions(strip, tile_row, tile):
    return [(4 * tile_row + row, STRIP_WIDTH * strip + 4 * tile + column)
            for row in range(TILE_SIZE) for column in range(TILE_SIZE)]


def output_order(width, height):
    tile_rows = tile_rows_of(height)
    for strip, tile_row, tile in tile_order(width, height):
        positions = block_positions(tile_row, tile, tile_rows, strip)
        for number, (row, column) in enumerate(positions):
            strip_first = tile_row == 0 and tile == 0 and number == 0
            yield row, column, number == len(positions) - 1, strip_first


def coarse_rows_of(tile_row):
    return (0, 1, 2, 3) if tile_row == 0 else (2 * tile_row + 2, 2 * tile_row + 3)


def coarse_order(width, height):
    tile_rows = tile_rows_of(height)
    for strip in range(strips_of(width)):
        for tile_row in range(tile_rows):
            rows = coarse_rows_of(tile_row)
            for column in range(STRIP_WIDTH // 2):
                for number, row in enumerate(rows):
                    first = tile_row == 0 and column == 0 and number == 0
                    last = column == STRIP_WIDTH // 2 - 1 and number == len(rows) - 1
                    yield row, (STRIP_WIDTH // 2) * strip + column, last, first


# Level merge

def merge_level(frames, noise, window, frame_count, coarse=None):
    ref = frames[0]
    alternates = frames[1:frame_count]
    height = len(ref)
    width = len(ref[0])
    tile_rows = tile_rows_of(height)
    output = [[None] * width for _ in range(height)]
    entries = {}

    for strip, tile_row, tile in tile_order(width, height):
        # Merge every active alternate
        positions = tile_positions(strip, tile_row, tile)
        ref_quads = [ref[row][column] for row, column in positions]
        merged = [merge_tile(ref_quads, [alt[row][column] for row, column in positions], noise)
                  for alt in alternates]

        # Collapse and accumulate each quad
        for number, (row, column) in enumerate(positions):
            tile_quad_row, tile_quad_column = divmod(number, TILE_SIZE)
            band = combine_quad(ref_quads[number], [quads[number] for quads in merged], frame_count)
            coarse_quad = None if coarse is None else coarse[row >> 1][column >> 1]
            collapsed = collapse_quad(band, coarse_quad)
            wx, wy = window_pair(tile_quad_row, tile_quad_column, tile_row, tile, tile_rows, window)
            first = is_first_contribution(tile_quad_row, tile_quad_column, tile_row, tile)
            entries[row, column] = accumulate(entries.get((row, column)), collapsed,
                                              quad_weight(wx, wy), first)

        # Read out the finished block
        for row, column in block_positions(tile_row, tile, tile_rows, strip):
            output[row][column] = normalize(entries[row, column])

    return output


# Whole burst

def check_burst(levels, settings):
    if not 1 <= settings.frames <= MAX_FRAMES:
        raise ValueError(f"N = {settings.frames} is outside 1 to {MAX_FRAMES}")
    if len(settings.window) != 8 or not all(0 <= value < 4096 for value in settings.window):
        raise ValueError("window needs eight 12-bit coefficients")
    for number, level in enumerate(levels):
        if len(level.frames) < settings.frames:
            raise ValueError(f"level {level.index} has fewer than {settings.frames} frames")
        height = len(level.frames[0])
        width = len(level.frames[0][0])
        tile_rows_of(height)
        strips_of(width)
        if number:
            coarser = levels[number - 1].frames[0]
            if (height, width) != (2 * len(coarser), 2 * len(coarser[0])):
                raise ValueError(f"level {level.index} is not twice the size of the coarser level")
        for frame in level.frames[:settings.frames]:
            for line in frame:
                for quad in line:
                    if not all(-32768 <= sample <= 32767 for sample in quad):
                        raise ValueError(f"level {level.index} holds a sample outside 16 bits")


def merge_levels(levels, settings):
    check_burst(levels, settings)
    outputs = []
    coarse = None
    for level in levels:
        coarse = merge_level(level.frames, settings.noise[level.index], settings.window,
                             settings.frames, coarse)
        outputs.append(coarse)
    return outputs


def input_stream(levels, frame):
    beats = []
    for number, level in enumerate(levels):
        image = level.frames[frame]
        height = len(image)
        width = len(image[0])
        tile_rows = tile_rows_of(height)
        for strip, tile_row, tile in tile_order(width, height):
            user = 0
            if tile_row == 0 and tile == 0:
                user |= TUSER_STRIP_FIRST
                if strip == 0:
                    user |= TUSER_LEVEL_FIRST | (level.index << TUSER_LEVEL_SHIFT)
                    if number == 0:
                        user |= TUSER_BURST_FIRST | TUSER_COARSEST
            if tile_row == tile_rows - 1:
                user |= TUSER_LAST_ROW
            positions = tile_positions(strip, tile_row, tile)
            for quad_number, (row, column) in enumerate(positions):
                beats.append(Beat(pack_quad(image[row][column]),
                                  quad_number == TILE_QUADS - 1,
                                  user if quad_number == 0 else 0))
    return beats


def coarse_stream(levels, outputs):
    beats = []
    for number in range(1, len(levels)):
        fine = levels[number].frames[0]
        coarse = outputs[number - 1]
        for row, column, last, strip_first in coarse_order(len(fine[0]), len(fine)):
            user = COARSE_STRIP_FIRST if strip_first else 0
            if strip_first and not beats:
                user |= COARSE_BURST_FIRST
            beats.append(Beat(pack_quad(coarse[row][column]), last, user))
    return beats


def output_stream(levels, outputs):
    beats = []
    for level, image in zip(levels, outputs):
        level_first = True
        for row, column, last, strip_first in output_order(len(image[0]), len(image)):
            user = MERGED_STRIP_FIRST if strip_first else 0
            if level_first:
                user |= MERGED_LEVEL_FIRST
                if not beats:
                    user |= MERGED_BURST_FIRST
                level_first = False
            beats.append(Beat(pack_quad(image[row][column]), last, user))
    return beats


def merge_burst(levels, settings):
    return output_stream(levels, merge_levels(levels, settings))
