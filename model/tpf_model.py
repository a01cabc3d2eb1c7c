from dataclasses import dataclass, field

# SIZES
STREAMS = 128
SETS = 64
WAYS = 4
SLOTS = 32
DESCRIPTORS = 16
MASK32 = (1 << 32) - 1


# FIXED-POINT HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def msb(value):
    return value.bit_length() - 1 if value else 0


def sign(value):
    return (value > 0) - (value < 0)


def clamp(value, low, high):
    return max(low, min(high, value))


# QUAD FIELDS
@dataclass
class Quad:
    qid: int = 0
    u: int = 0          # unsigned 20.8
    v: int = 0
    dudx: int = 0       # signed 10.8
    dvdx: int = 0
    dudy: int = 0
    dvdy: int = 0
    lod: int = 0        # unsigned 4.4
    desc: int = 0

    def pack(self):
        word = self.qid & 0xFFFFF
        word |= (self.u & 0xFFFFFFF) << 20
        word |= (self.v & 0xFFFFFFF) << 48
        word |= (self.dudx & 0x3FFFF) << 76
        word |= (self.dvdx & 0x3FFFF) << 94
        word |= (self.dudy & 0x3FFFF) << 112
        word |= (self.dvdy & 0x3FFFF) << 130
        word |= (self.lod & 0xFF) << 148
        word |= (self.desc & 0xF) << 156
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            qid=word & 0xFFFFF,
            u=(word >> 20) & 0xFFFFFFF,
            v=(word >> 48) & 0xFFFFFFF,
            dudx=signed(word >> 76, 18),
            dvdx=signed(word >> 94, 18),
            dudy=signed(word >> 112, 18),
            dvdy=signed(word >> 130, 18),
            lod=(word >> 148) & 0xFF,
            desc=(word >> 156) & 0xF,
        )

    @property
    def stream_key(self):
        return self.qid >> 8

    @property
    def level(self):
        return self.lod >> 4


def stream_index(stream_key, desc):
    return (stream_key & 0x7F) ^ (((desc & 0xF) << 3) | (((stream_key >> 7) & 1) << 2))


def stream_tag(stream_key):
    return (stream_key >> 8) & 0xF


def block_coordinates(quad):
    level = quad.level
    bx = ((quad.u >> 8) >> level) >> 2
    by = ((quad.v >> 8) >> level) >> 2
    return bx, by


# FOOTPRINT
@dataclass
class Footprint:
    major_x: bool
    aniso: int
    step_x: int
    step_y: int


def footprint(quad):
    length_x = quad.dudx * quad.dudx + quad.dvdx * quad.dvdx
    length_y = quad.dudy * quad.dudy + quad.dvdy * quad.dvdy
    major_x = length_x >= length_y
    major, minor = (length_x, length_y) if major_x else (length_y, length_x)
    aniso = clamp((msb(major) - msb(minor)) >> 1, 0, 15)
    mu, mv = (quad.dudx, quad.dvdx) if major_x else (quad.dudy, quad.dvdy)
    step_x = sign(mu) if 2 * abs(mu) >= abs(mv) else 0
    step_y = sign(mv) if 2 * abs(mv) >= abs(mu) else 0
    if aniso == 0:
        step_x = step_y = 0
    return Footprint(major_x, aniso, step_x, step_y)


# STREAM TABLE ENTRY
@dataclass
class Entry:
    last_bx: int = 0
    last_by: int = 0
    trend_dx: int = 0
    trend_dy: int = 0
    conf: int = 0
    desc: int = 0
    lod: int = 0
    tag: int = 0
    step_x: int = 0
    step_y: int = 0

    def pack(self):
        fields = (
            (self.last_bx, 18), (self.last_by, 18), (self.trend_dx, 4), (self.trend_dy, 4),
            (self.conf, 4), (self.desc, 4), (self.lod, 4), (self.tag, 4),
            (self.step_x, 2), (self.step_y, 2),
        )
        word = 0
        position = 0
        for value, width in fields:
            word |= (value & ((1 << width) - 1)) << position
            position += width
        return word


def matches(entry, valid, quad, bx, by):
    if not valid:
        return False
    if entry.tag != stream_tag(quad.stream_key) or entry.desc != quad.desc or entry.lod != quad.level:
        return False
    return abs(bx - (entry.last_bx + entry.trend_dx)) <= 1 and abs(by - (entry.last_by + entry.trend_dy)) <= 1


def issue_distance(conf):
    if conf < 4:
        return 0
    if conf < 8:
        return 2
    if conf < 12:
        return 4
    return 8


@dataclass
class Candidate:
    bx: int
    by: int
    lod: int
    desc: int
    stream: int
    epoch: int
    lane: int


@dataclass
class Prediction:
    index: int
    matched: bool
    redirect: bool
    entry: Entry
    candidates: list


# STREAM PREDICTOR
class StreamPredictor:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.entries = [Entry() for _ in range(STREAMS)]
        self.valid = [False] * STREAMS
        self.epoch = [0] * STREAMS

    def step(self, quad, prefetch_enable=True):
        index = stream_index(quad.stream_key, quad.desc)
        bx, by = block_coordinates(quad)
        shape = footprint(quad)
        old = self.entries[index]
        was_valid = self.valid[index]
        matched = matches(old, was_valid, quad, bx, by)
        redirect = False

        # update
        if matched:
            entry = Entry(
                last_bx=bx, last_by=by,
                trend_dx=clamp(bx - old.last_bx, -8, 7), trend_dy=clamp(by - old.last_by, -8, 7),
                conf=min(old.conf + 1, 15), desc=old.desc, lod=old.lod, tag=old.tag,
                step_x=shape.step_x, step_y=shape.step_y,
            )
        else:
            entry = Entry(
                last_bx=bx, last_by=by, conf=0, desc=quad.desc, lod=quad.level,
                tag=stream_tag(quad.stream_key), step_x=shape.step_x, step_y=shape.step_y,
            )
            if was_valid and old.conf >= 4:
                redirect = True
                self.epoch[index] ^= 1
        self.entries[index] = entry
        self.valid[index] = True

        # candidates
        candidates = []
        distance = issue_distance(entry.conf)
        if prefetch_enable and distance:
            base_x = bx + distance * entry.trend_dx
            base_y = by + distance * entry.trend_dy
            lanes = self.lanes if (entry.step_x or entry.step_y) else 1
            for lane in range(lanes):
                candidates.append(Candidate(
                    bx=base_x + lane * entry.step_x, by=base_y + lane * entry.step_y,
                    lod=entry.lod, desc=entry.desc, stream=index, epoch=self.epoch[index], lane=lane,
                ))
        return Prediction(index, matched, redirect, entry, candidates)


# DESCRIPTORS AND TILED ADDRESSES
@dataclass
class Descriptor:
    base: int = 0
    w_log2: int = 0
    h_log2: int = 0
    max_lod: int = 0
    valid: bool = False

    def config_word(self):
        return (self.w_log2 & 0xF) | ((self.h_log2 & 0xF) << 4) | ((self.max_lod & 0xF) << 8) | (int(self.valid) << 31)

    @classmethod
    def from_words(cls, config, base):
        return cls(base=base & MASK32, w_log2=config & 0xF, h_log2=(config >> 4) & 0xF,
                   max_lod=(config >> 8) & 0xF, valid=bool(config >> 31))

    def level_log2(self, level):
        return max(self.w_log2 - level, 0), max(self.h_log2 - level, 0)

    def in_bounds(self, bx, by, level):
        if not self.valid or level > self.max_lod:
            return False
        width_log2, height_log2 = self.level_log2(level)
        return 0 <= bx < (8 << width_log2) and 0 <= by < (8 << height_log2)

    def mip_offset(self, level):
        return sum(1 << sum(self.level_log2(k)) for k in range(level))


def tile_index(bx, by, width_log2):
    return ((by >> 3) << width_log2) + (bx >> 3)


def morton(bx, by):
    code = 0
    for bit in range(3):
        code |= ((bx >> bit) & 1) << (2 * bit)
        code |= ((by >> bit) & 1) << (2 * bit + 1)
    return code


def block_address(descriptor, bx, by, level):
    width_log2, _ = descriptor.level_log2(level)
    tiles = descriptor.mip_offset(level) + tile_index(bx, by, width_log2)
    return (descriptor.base + (tiles << 6) + morton(bx, by)) & MASK32


def candidate_address(descriptors, candidate):
    descriptor = descriptors[candidate.desc]
    if not descriptor.in_bounds(candidate.bx, candidate.by, candidate.lod):
        return None
    return block_address(descriptor, candidate.bx, candidate.by, candidate.lod)


def predict_blocks(descriptors, quads, lanes=2):
    predictor = StreamPredictor(lanes)
    blocks = set()
    for quad in quads:
        for candidate in predictor.step(quad).candidates:
            address = candidate_address(descriptors, candidate)
            if address is not None:
                blocks.add(address)
    return sorted(blocks)


# STAGING TAGS
def split_address(address):
    return address & (SETS - 1), (address >> 6) & ((1 << 26) - 1)


def tag_word(tag):
    upper = bin(tag >> 13).count("1") & 1
    lower = bin(tag & 0x1FFF).count("1") & 1
    return (upper << 27) | (lower << 26) | (tag & ((1 << 26) - 1))


def bank_row(set_index, way):
    return set_index * WAYS + way


# STAGING BUFFER
INVALID, PENDING, VALID = "INVALID", "PENDING", "VALID"
FREE, WAIT, SENT = "FREE", "WAIT", "SENT"


@dataclass
class Slot:
    state: str = FREE
    address: int = 0
    way: int = 0
    stream: int = 0
    desc: int = 0
    discard: bool = False
    order: int = 0


class StagingBuffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.data = [[None] * WAYS for _ in range(SETS)]
        self.pointer = [0] * SETS
        self.slots = [Slot() for _ in range(SLOTS)]
        self.allocations = 0

    # line state
    def pending_slot(self, set_index, way):
        for number, slot in enumerate(self.slots):
            if slot.state != FREE and slot.address & (SETS - 1) == set_index and slot.way == way:
                return number
        return None

    def line_state(self, set_index, way):
        if self.valid[set_index][way]:
            return VALID
        if self.pending_slot(set_index, way) is not None:
            return PENDING
        return INVALID

    def lookup(self, address):
        set_index, tag = split_address(address)
        for way in range(WAYS):
            if self.tags[set_index][way] == tag_word(tag):
                state = self.line_state(set_index, way)
                if state != INVALID:
                    return state, way
        return INVALID, None

    def victim(self, set_index):
        states = [self.line_state(set_index, way) for way in range(WAYS)]
        for way in range(WAYS):
            if states[way] == INVALID:
                return way
        for offset in range(WAYS):
            way = (self.pointer[set_index] + offset) % WAYS
            if states[way] == VALID:
                return way
        return None

    # allocation
    def allocate(self, address, stream=0, desc=0):
        """Return the slot number, or the reason for a drop."""
        state, _ = self.lookup(address)
        if state != INVALID:
            return state
        free = [number for number, slot in enumerate(self.slots) if slot.state == FREE]
        if not free:
            return "FULL"
        set_index, tag = split_address(address)
        way = self.victim(set_index)
        if way is None:
            return "ALL_PENDING"
        if self.valid[set_index][way]:
            self.pointer[set_index] = (way + 1) % WAYS
        self.valid[set_index][way] = False
        self.tags[set_index][way] = tag_word(tag)
        number = free[0]
        self.allocations += 1
        self.slots[number] = Slot(WAIT, address, way, stream, desc, False, self.allocations)
        return number

    def live_slots(self):
        return sum(slot.state != FREE for slot in self.slots)

    # queue
    def issue(self):
        waiting = [number for number, slot in enumerate(self.slots) if slot.state == WAIT]
        if not waiting:
            return None
        number = min(waiting, key=lambda n: self.slots[n].order)
        self.slots[number].state = SENT
        return number

    def request_word(self, number):
        slot = self.slots[number]
        return (slot.address & MASK32) | (number << 32) | ((slot.stream & 0x7F) << 37) | ((slot.desc & 0xF) << 44)

    def cancel(self, number):
        self.slots[number] = Slot()

    def redirect(self, stream):
        cancelled = [number for number, slot in enumerate(self.slots)
                     if slot.state == WAIT and slot.stream == stream]
        for number in cancelled:
            self.cancel(number)
        return cancelled

    def fill(self, number, data):
        slot = self.slots[number]
        if slot.state != SENT:
            raise ValueError(f"fill for slot {number} in state {slot.state}")
        if not slot.discard:
            set_index = slot.address & (SETS - 1)
            self.data[set_index][slot.way] = data
            self.valid[set_index][slot.way] = True
        self.slots[number] = Slot()

    def demand(self, address):
        """Return (hit, data). A miss cancels a WAIT slot of the block."""
        set_index, _ = split_address(address)
        state, way = self.lookup(address)
        if state == VALID:
            return True, self.data[set_index][way]
        for number, slot in enumerate(self.slots):
            if slot.state == WAIT and slot.address == address:
                self.cancel(number)
        return False, None

    def invalidate(self):
        for set_index in range(SETS):
            self.valid[set_index] = [False] * WAYS
        for number, slot in enumerate(self.slots):
            if slot.state == WAIT:
                self.cancel(number)
            elif slot.state == SENT:
                slot.discard = True

    def busy(self):
        return any(slot.state != FREE and slot.discard for slot in self.slots)
