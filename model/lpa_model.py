"""Transaction-level model of the Estoril-LPA light-point accumulator."""

from typing import NamedTuple

LANES = 4
QUADS = 256
CLASSES = 16
CHANNELS = 3

INTENSITY_MAX = 0xFFFFF
CHANNEL_MAX = 0xFFFF
DROP_MAX = 0xFFFFFFFF
TILE_DROP_MAX = 0xFFFF
TILE_NUMBER_MASK = 0xFFFF
RESOLVE_SHIFT = 19

# STATUS bits that the model keeps
STATUS_DROPPED = 1 << 12

# Merge outcomes
MERGED = "merged"
FREE_SLOT = "free_slot"
DROPPED_NEW = "dropped_new"
REPLACED = "replaced"
OUTCOMES = (MERGED, FREE_SLOT, DROPPED_NEW, REPLACED)


class Fragment(NamedTuple):
    pixel: int
    mask: int
    depth: int
    color_class: int
    intensity: int


# Pixel addressing

def lane_of(pixel):
    x = pixel & 31
    y = pixel >> 5
    return ((y & 1) << 1) | (x & 1)


def quad_of(pixel):
    x = pixel & 31
    y = pixel >> 5
    return ((y >> 1) << 4) | (x >> 1)


def pixel_at(lane, quad):
    x = ((quad & 15) << 1) | (lane & 1)
    y = ((quad >> 4) << 1) | (lane >> 1)
    return (y << 5) | x


# Fragment word

def pack_fragment(fragment):
    return ((fragment.pixel & 0x3FF) << 52
            | (fragment.mask & 0xFF) << 44
            | (fragment.depth & 0xFFFFFF) << 20
            | (fragment.color_class & 0xF) << 16
            | (fragment.intensity & 0xFFFF))


def unpack_fragment(word):
    return Fragment(pixel=(word >> 52) & 0x3FF,
                    mask=(word >> 44) & 0xFF,
                    depth=(word >> 20) & 0xFFFFFF,
                    color_class=(word >> 16) & 0xF,
                    intensity=word & 0xFFFF)


# Stored slot word

def slot_word(mask, color_class, intensity):
    return (mask & 0xFF) << 24 | (color_class & 0xF) << 20 | (intensity & INTENSITY_MAX)


def slot_mask(word):
    return (word >> 24) & 0xFF


def slot_class(word):
    return (word >> 20) & 0xF


def slot_intensity(word):
    return word & INTENSITY_MAX


def popcount(value):
    return bin(value).count("1")


def weakness(intensity, mask):
    return intensity * popcount(mask)


def slot_weakness(word):
    return weakness(slot_intensity(word), slot_mask(word))


# Occlusion and merge

def occlude(mask, depth, surface_mask, surface_depth):
    if surface_depth < depth:
        return mask & ~surface_mask & 0xFF
    return mask


def merge(slots, mask, color_class, intensity):
    """Merge one visible fragment into a pixel's two slot words.

    Returns the new slot words and the outcome. The caller discards a
    fragment whose mask is empty after occlusion before it gets here.
    """
    if mask == 0:
        raise ValueError("merge needs a non-empty mask")
    slots = list(slots)

    # Same class
    for index, word in enumerate(slots):
        if word != 0 and slot_class(word) == color_class:
            total = min(INTENSITY_MAX, slot_intensity(word) + intensity)
            slots[index] = slot_word(slot_mask(word) | mask, color_class, total)
            return tuple(slots), MERGED

    # Free slot
    for index, word in enumerate(slots):
        if word == 0:
            slots[index] = slot_word(mask, color_class, intensity)
            return tuple(slots), FREE_SLOT

    # Weakest loses
    weaker = 0 if slot_weakness(slots[0]) <= slot_weakness(slots[1]) else 1
    if weakness(intensity, mask) <= slot_weakness(slots[weaker]):
        return tuple(slots), DROPPED_NEW
    slots[weaker] = slot_word(mask, color_class, intensity)
    return tuple(slots), REPLACED


# Resolve

def palette_words(red, green, blue):
    return (green & 0xFFFF) << 16 | (red & 0xFFFF), blue & 0xFFFF


def resolve(slots, palette):
    totals = [0] * CHANNELS
    for word in slots:
        if word == 0:
            continue
        coverage = slot_intensity(word) * popcount(slot_mask(word))
        color = palette[slot_class(word)]
        for channel in range(CHANNELS):
            totals[channel] += color[channel] * coverage
    return tuple(min(CHANNEL_MAX, total >> RESOLVE_SHIFT) for total in totals)


def pack_pixel(red, green, blue):
    return (blue & 0xFFFF) << 32 | (green & 0xFFFF) << 16 | (red & 0xFFFF)


def unpack_pixel(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF


class LpaModel:
    """The block from reset: palette, surfaces and fragments in, quads and drops out."""

    def __init__(self):
        self.palette = [(0, 0, 0)] * CLASSES
        self.surface = [[(0, 0)] * QUADS for _ in range(LANES)]
        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
        self.drops = [0] * LANES
        self.stats = [dict.fromkeys(OUTCOMES + ("discarded", "saturated"), 0) for _ in range(LANES)]

        # Drops of the tile in progress, and TILE_DROPS: the last drained tile's counts and number
        self.tile_drops = [0] * LANES
        self.tile_copy = [0] * LANES
        self.tile_number = 0

    # Resets, BIST and DROP_CLEAR

    def reset(self):
        """rst_n: palette and counters to 0, a tile in progress abandoned and its slots cleared by INIT."""
        self.palette = [(0, 0, 0)] * CLASSES
        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
        self.drops = [0] * LANES
        self.tile_drops = [0] * LANES
        self.tile_copy = [0] * LANES
        self.tile_number = 0

    def run_bist(self):
        """A BIST run between tiles, with the INIT after it, which clears the slots and nothing else."""
        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]

    def bus_reset(self):
        """hresetn alone: only the AHB-Lite side restarts, so no register that the model keeps changes."""

    def drop_clear(self):
        self.drops = [0] * LANES

    # Palette

    def write_palette(self, color_class, rg_word, b_word):
        red = rg_word & 0xFFFF
        green = (rg_word >> 16) & 0xFFFF
        blue = b_word & 0xFFFF
        self.palette[color_class] = (red, green, blue)

    # Surface

    def surface_beat(self, quad, surf_data):
        for lane in range(LANES):
            word = (surf_data >> (32 * lane)) & 0xFFFFFFFF
            self.surface[lane][quad] = (word >> 24, word & 0xFFFFFF)

    def load_surface(self, beats):
        if len(beats) != QUADS:
            raise ValueError(f"a surface has {QUADS} beats, got {len(beats)}")
        for quad, surf_data in enumerate(beats):
            self.surface_beat(quad, surf_data)

    # Fragments

    def add_fragment(self, fragment):
        lane = lane_of(fragment.pixel)
        quad = quad_of(fragment.pixel)
        surface_mask, surface_depth = self.surface[lane][quad]
        mask = occlude(fragment.mask, fragment.depth, surface_mask, surface_depth)
        stats = self.stats[lane]
        if mask == 0:
            stats["discarded"] += 1
            return "discarded"

        before = self.slots[lane][quad]
        after, outcome = merge(before, mask, fragment.color_class, fragment.intensity)
        self.slots[lane][quad] = after
        stats[outcome] += 1
        if outcome == MERGED:
            matched = before[0] if before[0] and slot_class(before[0]) == fragment.color_class else before[1]
            if slot_intensity(matched) + fragment.intensity > INTENSITY_MAX:
                stats["saturated"] += 1
        if outcome in (DROPPED_NEW, REPLACED):
            self.drops[lane] = min(DROP_MAX, self.drops[lane] + 1)
            self.tile_drops[lane] = min(TILE_DROP_MAX, self.tile_drops[lane] + 1)
        return outcome

    def fragment_beat(self, frag_data, frag_keep, drop_clear=False):
        """One beat of up to two fragments. drop_clear puts a DROP_CLEAR in the cycle in which the beat's drops
        are counted, and the clear wins over them, though the tile's own counts keep them."""
        for index in range(2):
            if frag_keep >> index & 1:
                self.add_fragment(unpack_fragment(frag_data >> (64 * index)))
        if drop_clear:
            self.drop_clear()

    # Drain

    def resolve_quad(self, quad):
        pix_data = 0
        for lane in range(LANES):
            red, green, blue = resolve(self.slots[lane][quad], self.palette)
            pix_data |= pack_pixel(red, green, blue) << (48 * lane)
        return pix_data

    def start_drain(self):
        """TILE_DROPS take the tile's counts and the next number, and the counts restart from 0."""
        self.tile_copy = list(self.tile_drops)
        self.tile_drops = [0] * LANES
        self.tile_number = (self.tile_number + 1) & TILE_NUMBER_MASK

    def drain(self):
        self.start_drain()
        beats = [self.resolve_quad(quad) for quad in range(QUADS)]
        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
        return beats

    def drop_word(self):
        word = 0
        for lane in range(LANES):
            word |= self.drops[lane] << (32 * lane)
        return word

    def tile_drops_word(self, lane):
        """TILE_DROPS<lane> as read: the number in bits 31:16, the count in bits 15:0."""
        return self.tile_number << 16 | self.tile_copy[lane]

    def status_word(self):
        """STATUS as far as the model keeps it: DROPPED when any DROPS counter is not 0. Phase, IDLE and the
        BIST bits are the testbench's to check, so they read 0 here."""
        return STATUS_DROPPED if any(self.drops) else 0


# Case records

OP_END = 0x00
OP_PALETTE = 0x01
OP_SURFACE = 0x02
OP_FRAGMENT = 0x03
OP_PIXEL = 0x04
OP_DROPS = 0x05

RECORD_DIGITS = 64
MASK128 = (1 << 128) - 1
MASK192 = (1 << 192) - 1


def palette_record(color_class, rg_word, b_word):
    return OP_PALETTE << 248 | (color_class & 0xF) << 240 | rg_word << 32 | b_word


def surface_record(surf_data):
    return OP_SURFACE << 248 | surf_data


def fragment_record(frag_data, frag_keep, frag_last):
    return OP_FRAGMENT << 248 | int(frag_last) << 130 | frag_keep << 128 | frag_data


def pixel_record(pix_data, pix_last):
    return OP_PIXEL << 248 | int(pix_last) << 192 | pix_data


def drops_record(drop_word):
    return OP_DROPS << 248 | drop_word


def format_record(record):
    return f"{record:0{RECORD_DIGITS}x}"


def opcode_of(record):
    return record >> 248


def read_records(path):
    """Records of a case file, skipping `//` comments and blank lines."""
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != RECORD_DIGITS:
                raise ValueError(f"{path}:{number}: a record has {RECORD_DIGITS} hex digits")
            records.append(int(text, 16))
    return records
