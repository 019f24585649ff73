# Depth unit reference model

LANES = 8
SLOTS = 8
QUADS_PER_TILE = 16
SAMPLES_PER_QUAD = 16
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1

STATUS_OK = 0
STATUS_RESET = 1
STATUS_ERROR = 2
STATUS_BUSY = 3

DEPTH_CTRL = 0x000
DEPTH_BASE = 0x001
COMMAND = 0x002
STATUS = 0x003
SAMPLE_PATTERN = 0x010

DEPTH_CTRL_BITS = 0x31F

FUNC_NEVER = 0
FUNC_LESS = 1
FUNC_EQUAL = 2
FUNC_LESS_EQUAL = 3
FUNC_GREATER = 4
FUNC_NOT_EQUAL = 5
FUNC_GREATER_EQUAL = 6
FUNC_ALWAYS = 7

FORMAT_D24 = 0
FORMAT_D32F = 1

ENCODING_RAW = 0
ENCODING_BASE_DELTA = 1
ENCODING_PLANE = 2

BEATS_PER_SLOT = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def ctrl_word(func, write_enable, depth_format, pattern):
    return func | (write_enable << 3) | (depth_format << 4) | (pattern << 8)


def quad_word(qx, qy, cover, plane_index):
    return qx | (qy << 10) | (cover << 20) | (plane_index << 36)


def decode_quad(word):
    return field(word, 0, 10), field(word, 10, 10), field(word, 20, 16), field(word, 36, 2)


def tile_address(qx, qy):
    return ((qy >> 2) << 8) | (qx >> 2)


def quad_index(qx, qy):
    return ((qy & 3) << 2) | (qx & 3)


def plane_word(z0, dzdx, dzdy):
    return (z0 & MASK40) | ((dzdx & MASK32) << 40) | ((dzdy & MASK32) << 72)


def decode_plane(word):
    return signed(field(word, 0, 40), 40), signed(field(word, 40, 32), 32), signed(field(word, 72, 32), 32)


def offset_word(offsets):
    word = 0
    for sample, (x, y) in enumerate(offsets):
        word |= ((x & 15) | ((y & 15) << 4)) << (8 * sample)
    return word


def decode_offsets(word):
    return [(signed(field(word, 8 * j, 4), 4), signed(field(word, 8 * j + 4, 4), 4)) for j in range(4)]


def evaluate_quad(plane, qx, qy, pixel_offsets):
    """Return the 16 sample depths of a quad as signed 40-bit values."""
    z0, dzdx, dzdy = decode_plane(plane)
    depths = []
    for pixel in range(4):
        x = 2 * qx + pixel % 2
        y = 2 * qy + pixel // 2
        for ox, oy in decode_offsets(pixel_offsets[pixel]):
            z = z0 + dzdx * x + dzdy * y + ((dzdx * ox + dzdy * oy) >> 4)
            depths.append(signed(z, 40))
    return depths


def to_d24(z):
    if z < 0:
        return 0
    if z >= 1 << 32:
        return 0x00FFFFFF
    return z >> 8


def to_d32f(z):
    if z <= 0:
        return 0
    if z >= 1 << 32:
        return 0x3F800000
    lead = z.bit_length() - 1
    if lead >= 23:
        mantissa = (z >> (lead - 23)) & 0x7FFFFF
    else:
        mantissa = (z << (23 - lead)) & 0x7FFFFF
    return ((95 + lead) << 23) | mantissa


def convert(z, depth_format):
    return to_d32f(z) if depth_format == FORMAT_D32F else to_d24(z)


def depth_test(func, new, old):
    return [False, new < old, new == old, new <= old,
            new > old, new != old, new >= old, True][func]


def slot_address(base, tile):
    return ((base + tile) & 0xFFFFFF) << 6


def pattern_is_uniform(pixel_words):
    return all(word == pixel_words[0] for word in pixel_words)


def encode_tile(samples, plane_fit, offsets_word):
    """Return the beats of an evicted tile, header first.

    samples is a list of 16 quads of 16 stored depths. plane_fit is the
    recorded plane word when the tile qualifies for plane encoding, else None.
    """
    if plane_fit is not None:
        z0, dzdx, dzdy = decode_plane(plane_fit)
        header = (ENCODING_PLANE | ((z0 & MASK40) << 40) | ((dzdx & MASK32) << 80)
                  | ((dzdy & MASK32) << 112) | (offsets_word << 144))
        return [header]

    base = samples[0][0]
    if all(-32768 <= value - base <= 32767 for quad in samples for value in quad):
        beats = [ENCODING_BASE_DELTA | (base << 32)]
        for quad in samples:
            beat = 0
            for k, value in enumerate(quad):
                beat |= ((value - base) & 0xFFFF) << (16 * k)
            beats.append(beat)
        return beats

    beats = [ENCODING_RAW]
    for quad in samples:
        for half in range(2):
            beat = 0
            for k in range(8):
                beat |= quad[8 * half + k] << (32 * k)
            beats.append(beat)
    return beats


def encoding_of(header):
    return field(header, 0, 2)


def data_beats(header):
    encoding = encoding_of(header)
    if encoding == ENCODING_PLANE:
        return 0
    if encoding == ENCODING_BASE_DELTA:
        return 16
    return 32


def decode_tile(beats, tile, depth_format):
    """Rebuild the 16 x 16 stored depths of a tile from its header and data beats."""
    header = beats[0]
    encoding = encoding_of(header)
    samples = []
    if encoding == ENCODING_PLANE:
        plane = (field(header, 40, 40) | (field(header, 80, 32) << 40)
                 | (field(header, 112, 32) << 72))
        offsets = [field(header, 144, 32)] * 4
        tile_x = tile & 0xFF
        tile_y = tile >> 8
        for w in range(QUADS_PER_TILE):
            qx = 4 * tile_x + (w & 3)
            qy = 4 * tile_y + (w >> 2)
            depths = evaluate_quad(plane, qx, qy, offsets)
            samples.append([convert(z, depth_format) for z in depths])
        return samples

    if encoding == ENCODING_BASE_DELTA:
        base = field(header, 32, 32)
        for w in range(QUADS_PER_TILE):
            beat = beats[1 + w]
            samples.append([(base + signed(field(beat, 16 * k, 16), 16)) & MASK32
                            for k in range(SAMPLES_PER_QUAD)])
        return samples

    for w in range(QUADS_PER_TILE):
        quad = []
        for half in range(2):
            beat = beats[1 + 2 * w + half]
            quad.extend(field(beat, 32 * k, 32) for k in range(8))
        samples.append(quad)
    return samples


class L2Memory:
    def __init__(self):
        self.beats = {}
        self.written = set()

    def read(self, address):
        return self.beats.get(address, 0)

    def write(self, address, value):
        self.beats[address] = value
        self.written.add(address)

    def read_slot(self, address):
        header = self.read(address)
        return [header] + [self.read(address + 1 + i) for i in range(data_beats(header))]

    def write_slot(self, address, beats):
        for i, beat in enumerate(beats):
            self.write(address + i, beat)


class TileSlot:
    def __init__(self):
        self.valid = False
        self.tile = 0
        self.dirty = False
        self.samples = None
        self.used = 0
        self.clear_plane_fit()
        self.broken = False
        self.nonuniform = False

    def clear_plane_fit(self):
        self.plane = None
        self.fit_mask = 0


class Slice:
    def __init__(self, unit):
        self.unit = unit
        self.slots = [TileSlot() for _ in range(SLOTS)]
        self.clock = 0
        self.evictions = []
        self.fills = []

    def touch(self, slot):
        self.clock += 1
        slot.used = self.clock

    def find(self, tile):
        for slot in self.slots:
            if slot.valid and slot.tile == tile:
                return slot
        return None

    def victim(self):
        for slot in self.slots:
            if not slot.valid:
                return slot
        return min(self.slots, key=lambda slot: slot.used)

    def write_back(self, slot):
        unit = self.unit
        pixel_words = unit.active_pattern_words()
        plane_fit = None
        if (slot.fit_mask == 0xFFFF and not slot.broken and not slot.nonuniform
                and pattern_is_uniform(pixel_words)):
            plane_fit = slot.plane
        beats = encode_tile(slot.samples, plane_fit, pixel_words[0])
        address = slot_address(unit.base, slot.tile)
        unit.l2.write_slot(address, beats)
        self.evictions.append((slot.tile, address, encoding_of(beats[0])))
        slot.dirty = False

    def fill(self, slot, tile):
        unit = self.unit
        address = slot_address(unit.base, tile)
        beats = unit.l2.read_slot(address)
        self.fills.append(address >> 6)
        slot.valid = True
        slot.tile = tile
        slot.dirty = False
        slot.samples = decode_tile(beats, tile, unit.depth_format)
        slot.clear_plane_fit()
        slot.broken = False
        slot.nonuniform = False

    def lookup(self, tile):
        slot = self.find(tile)
        if slot is None:
            slot = self.victim()
            if slot.valid and slot.dirty:
                self.write_back(slot)
            self.fill(slot, tile)
        self.touch(slot)
        return slot

    def access(self, word, plane):
        unit = self.unit
        qx, qy, cover, _ = decode_quad(word)
        slot = self.lookup(tile_address(qx, qy))
        stored = slot.samples[quad_index(qx, qy)]
        pixel_words = unit.active_pattern_words()
        depths = [convert(z, unit.depth_format) for z in evaluate_quad(plane, qx, qy, pixel_words)]

        passed = 0
        written = 0
        for k in range(SAMPLES_PER_QUAD):
            if cover >> k & 1 and depth_test(unit.func, depths[k], stored[k]):
                passed |= 1 << k
                if unit.write_enable:
                    stored[k] = depths[k]
                    written += 1

        if written:
            slot.dirty = True
            self.record_plane_fit(slot, plane, quad_index(qx, qy), written, pixel_words)
        return passed

    @staticmethod
    def record_plane_fit(slot, plane, index, written, pixel_words):
        if not pattern_is_uniform(pixel_words):
            slot.nonuniform = True
        if slot.broken:
            return
        if slot.plane is None:
            slot.plane = plane
        if slot.plane != plane:
            slot.clear_plane_fit()
            slot.broken = True
            return
        if written == SAMPLES_PER_QUAD:
            slot.fit_mask |= 1 << index

    def flush(self):
        for slot in self.slots:
            if slot.valid and slot.dirty:
                self.write_back(slot)

    def invalidate(self):
        for slot in self.slots:
            slot.valid = False

    def reload_pattern(self):
        for slot in self.slots:
            slot.clear_plane_fit()


class DepthUnit:
    """Bit-accurate model of one depth unit as seen at its ports."""

    def __init__(self, memory=None):
        self.l2 = memory if memory is not None else L2Memory()
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.base = 0
        self.flush_done = False
        self.invalidate_done = False
        self.patterns = [0] * 16
        self.planes = [0] * 4
        self.sequence = [0] * LANES
        self.slices = [Slice(self) for _ in range(LANES)]

    @property
    def func(self):
        return field(self.ctrl, 0, 3)

    @property
    def write_enable(self):
        return field(self.ctrl, 3, 1)

    @property
    def depth_format(self):
        return field(self.ctrl, 4, 1)

    @property
    def pattern(self):
        return field(self.ctrl, 8, 2)

    def active_pattern_words(self):
        return self.patterns[4 * self.pattern:4 * self.pattern + 4]

    def plane_write(self, index, word):
        self.planes[index] = word

    def quad(self, lane, word):
        """Accept one quad on a lane and return its 22-bit mask word."""
        plane = self.planes[field(word, 36, 2)]
        passed = self.slices[lane].access(word, plane)
        sequence = self.sequence[lane]
        self.sequence[lane] = (sequence + 1) % 64
        return passed | (sequence << 16)

    def flush(self):
        for unit_slice in self.slices:
            unit_slice.flush()

    def invalidate(self):
        for unit_slice in self.slices:
            unit_slice.invalidate()

    def reload_pattern(self):
        for unit_slice in self.slices:
            unit_slice.reload_pattern()

    def write(self, address, data):
        """Apply a ring write to a core register and return its status."""
        data &= MASK32
        if address == DEPTH_CTRL:
            old_format = self.depth_format
            old_pattern = self.pattern
            new = data & DEPTH_CTRL_BITS
            if field(new, 4, 1) != old_format:
                self.flush()
                self.invalidate()
            self.ctrl = new
            if self.pattern != old_pattern:
                self.reload_pattern()
            return STATUS_OK
        if address == DEPTH_BASE:
            self.flush()
            self.invalidate()
            self.base = data & 0xFFFFFF
            return STATUS_OK
        if address == COMMAND:
            if data & 3:
                self.flush_done = False
                self.invalidate_done = False
            if data & 1:
                self.flush()
                self.flush_done = True
            if data & 2:
                self.invalidate()
                self.invalidate_done = True
            return STATUS_OK
        if address == STATUS:
            return STATUS_OK
        if SAMPLE_PATTERN <= address < SAMPLE_PATTERN + 16:
            entry = address - SAMPLE_PATTERN
            self.patterns[entry] = data
            if entry // 4 == self.pattern:
                self.reload_pattern()
            return STATUS_OK
        return STATUS_ERROR

    def status_word(self):
        return (int(self.flush_done) << 1) | (int(self.invalidate_done) << 2)

    def read(self, address):
        """Return (status, data) of a ring read of a core register."""
        if address == DEPTH_CTRL:
            return STATUS_OK, self.ctrl
        if address == DEPTH_BASE:
            return STATUS_OK, self.base
        if address == COMMAND:
            return STATUS_OK, 0
        if address == STATUS:
            return STATUS_OK, self.status_word()
        if SAMPLE_PATTERN <= address < SAMPLE_PATTERN + 16:
            return STATUS_OK, self.patterns[address - SAMPLE_PATTERN]
        return STATUS_ERROR, 0
