# ---------------------------------------------------------------------------
# txs_model.py: bit-exact reference model of TXS
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# ===========================================================================
# Sizes
# ===========================================================================

LANES          = 8
STREAMS        = 4
POSITIONS      = LANES * STREAMS
PRB_SAMPLES    = 12
PRB_BYTES      = 28
WORD_BYTES     = 32
BANK_WORDS     = 256
MAX_PRBS       = 292
CARRIER_PRBS   = 273
MAX_CHUNK      = 255
HEADER_BYTES   = 36
EGRESS_BYTES   = 64
TAGS           = 16

DEFAULT_GAIN    = 0x8000
DEFAULT_MTU     = 1500
DEFAULT_OVERDUE = 4096

OP_WRITE  = 0x01
OP_READ   = 0x02
OP_COMMIT = 0x03

STATUS_OK      = 0x00
STATUS_BUSY    = 0x01
STATUS_REFUSED = 0x02
STATUS_BAD     = 0x03

ADDR_GAIN     = 0x0000
ADDR_MTU      = 0x0100
ADDR_DST_MAC  = 0x0101
ADDR_SRC_MAC  = 0x0102
ADDR_VLAN_TCI = 0x0103
ADDR_OVERDUE  = 0x0104
ADDR_SCHEDULE = 0x0200
ADDR_STATUS   = 0x0300
ADDR_COUNTERS = 0x0301


class ModelError(Exception):
    pass


# ===========================================================================
# Gain
# ===========================================================================

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def booth_digits(multiplier, width=16):
    """Radix-4 digits of an unsigned operand, least significant first.

    The operand is zero-extended by two bits, so the last digit is the
    sign-control row that the unsigned mode adds (0 or +1).
    """
    if not 0 <= multiplier < (1 << width):
        raise ModelError(f"multiplier {multiplier:#x} is not {width}-bit unsigned")
    extended = multiplier << 1
    digits = []
    for index in range(width // 2 + 1):
        triplet = (extended >> (2 * index)) & 0b111
        digits.append((0, 1, 1, 2, -2, -1, -1, 0)[triplet])
    return digits


def booth_multiply(sample, gain):
    if not -0x8000 <= sample <= 0x7FFF:
        raise ModelError(f"sample {sample} is not signed 16-bit")
    product = 0
    for index, digit in enumerate(booth_digits(gain)):
        product += (digit * sample) << (2 * index)
    return product


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def apply_gain(sample, gain):
    return saturate16((booth_multiply(sample, gain) + (1 << 14)) >> 15)


# ===========================================================================
# Block floating point
# ===========================================================================

def bits_needed(value):
    width = 1
    while not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        width += 1
    return width


def prb_exponent(values):
    return max(0, max(bits_needed(v) for v in values) - 9)


def compress_prb(values):
    """Twenty-four values I0, Q0 .. I11, Q11 to the 28 bytes of one PRB."""
    if len(values) != 2 * PRB_SAMPLES:
        raise ModelError(f"a PRB has 24 values, not {len(values)}")
    exponent = prb_exponent(values)
    stream = 0
    for value in values:
        stream = (stream << 9) | ((value >> exponent) & 0x1FF)
    return bytes([exponent]) + stream.to_bytes(27, "big")


def expand_prb(prb):
    exponent = prb[0] & 0xF
    stream = int.from_bytes(prb[1:], "big")
    values = []
    for index in range(2 * PRB_SAMPLES):
        mantissa = signed(stream >> (9 * (23 - index)), 9)
        values.append(mantissa << exponent)
    return exponent, values


# ===========================================================================
# Lane
# ===========================================================================

@dataclass
class Section:
    lane: int
    stream: int
    tag: int
    data: bytes
    prbs: int
    symbol: int = 0

    def words(self):
        padded = self.data + bytes(-len(self.data) % WORD_BYTES)
        return [padded[i:i + WORD_BYTES] for i in range(0, len(padded), WORD_BYTES)]

    def word_prbs(self):
        counts = []
        for index in range(len(self.words())):
            end = (index + 1) * WORD_BYTES
            counts.append(min(self.prbs, end // PRB_BYTES))
        return counts


@dataclass
class LaneCounters:
    dropped_beats: int = 0
    late_tlast: int = 0
    extra_sections: int = 0


class LaneModel:
    """Ingest, gain, compression and packing of one lane, beat by beat."""

    def __init__(self, lane, gains=None):
        self.lane = lane
        self.gains = list(gains) if gains else [DEFAULT_GAIN] * STREAMS
        self.pending_gains = None
        self.counters = LaneCounters()
        self.sections = []
        self.reset()

    def reset(self):
        self.online = False
        self.in_symbol = False
        self.symbol_index = -1
        self.tag = 0
        self.section_count = 0
        self.open = False
        self.discarding = False
        self.closed_early = False
        self.samples = []
        self.prbs = []
        self.stream = 0

    def commit_gains(self, gains):
        self.pending_gains = list(gains)
        if not self.in_symbol:
            self._take_gains()

    def _take_gains(self):
        if self.pending_gains is not None:
            self.gains = self.pending_gains
            self.pending_gains = None

    def beat(self, data, user, last):
        sos = user & 1

        # drop until start of symbol
        if not self.online and not sos:
            self.counters.dropped_beats += 1
            return
        if sos:
            if self.open:
                raise ModelError(f"lane {self.lane}: start of symbol inside a section")
            self._take_gains()
            self.online = True
            self.in_symbol = True
            self.symbol_index += 1
            self.tag = (user >> 4) & 0xF
            self.section_count = 0

        # section start
        if not self.open:
            self.open = True
            self.stream = (user >> 2) & 0x3
            self.discarding = self.section_count >= STREAMS
            self.closed_early = False
            self.samples = []
            self.prbs = []
            self.section_count += 1
            if self.discarding:
                self.counters.extra_sections += 1

        # samples and PRBs
        if not self.discarding and not self.closed_early:
            gain = self.gains[self.stream]
            self.samples.append(apply_gain(signed(data, 16), gain))
            self.samples.append(apply_gain(signed(data >> 16, 16), gain))
            if len(self.samples) == 2 * PRB_SAMPLES:
                self.prbs.append(compress_prb(self.samples))
                self.samples = []
            if len(self.prbs) == MAX_PRBS:
                self._close()
                self.closed_early = True
                if not last:
                    self.counters.late_tlast += 1

        # section end
        if last:
            if not self.discarding and not self.closed_early:
                if self.samples:
                    self.samples += [0] * (2 * PRB_SAMPLES - len(self.samples))
                    self.prbs.append(compress_prb(self.samples))
                    self.samples = []
                self._close()
            self.open = False
            if self.section_count >= STREAMS:
                self.in_symbol = False

    def _close(self):
        self.sections.append(Section(self.lane, self.stream, self.tag, b"".join(self.prbs),
                                     len(self.prbs), self.symbol_index))


def lane_sections(lane, beats, gains=None):
    model = LaneModel(lane, gains)
    for data, user, last in beats:
        model.beat(data, user, last)
    return model.sections, model.counters


# ===========================================================================
# Configuration
# ===========================================================================

@dataclass
class Entry:
    lane: int
    stream: int
    eaxc: int
    section_id: int
    start_prbu: int

    @property
    def position(self):
        return self.stream * LANES + self.lane

    def encode(self):
        return ((1 << 63) | (self.lane << 56) | (self.stream << 52) | (self.eaxc << 32)
                | (self.section_id << 16) | self.start_prbu)

    @staticmethod
    def decode(word):
        if not word >> 63:
            return None
        return Entry((word >> 56) & 0x7, (word >> 52) & 0x3, (word >> 32) & 0xFFFF,
                     (word >> 16) & 0xFFF, word & 0x3FF)


def page_entries(words):
    entries = []
    for word in words:
        entry = Entry.decode(word)
        if entry is None:
            break
        entries.append(entry)
    return entries


def page_in_fill_order(words):
    positions = [entry.position for entry in page_entries(words)]
    return all(a < b for a, b in zip(positions, positions[1:]))


@dataclass
class Settings:
    gains: list = field(default_factory=lambda: [DEFAULT_GAIN] * (LANES * STREAMS))
    mtu: int = DEFAULT_MTU
    dst_mac: int = 0
    src_mac: int = 0
    vlan_tci: int = 0
    overdue: int = DEFAULT_OVERDUE
    page: list = field(default_factory=lambda: [0] * 64)

    def copy(self):
        return Settings(list(self.gains), self.mtu, self.dst_mac, self.src_mac, self.vlan_tci,
                        self.overdue, list(self.page))

    def lane_gains(self, lane):
        return self.gains[lane * STREAMS:(lane + 1) * STREAMS]

    def schedule(self):
        return {entry.position: entry for entry in page_entries(self.page)}


def request_header(opcode, tag, count, address, status=0):
    return (opcode << 56) | (tag << 48) | (count << 40) | (status << 32) | address


def write_request(tag, address, words):
    return [request_header(OP_WRITE, tag, len(words), address)] + list(words)


def commit_request(tag):
    return [request_header(OP_COMMIT, tag, 0, 0)]


def read_request(tag, address, count):
    return [request_header(OP_READ, tag, count, address)]


class ConfigModel:
    """Register file behind cfg_in, with the answers on cfg_out.

    Locking is not modelled: every commit is taken by all consumers before
    the next request arrives.
    """

    FIELD_MASKS = {ADDR_MTU: 0x3FFF, ADDR_DST_MAC: (1 << 48) - 1, ADDR_SRC_MAC: (1 << 48) - 1,
                   ADDR_VLAN_TCI: 0xFFFF, ADDR_OVERDUE: 0xFFFF}

    def __init__(self):
        self.active = Settings()
        self.inactive = Settings()
        self.counters = [0] * 6
        self.page_in_use = 0

    def _writable(self, address):
        return (ADDR_GAIN <= address < ADDR_GAIN + LANES * STREAMS
                or address in self.FIELD_MASKS
                or ADDR_SCHEDULE <= address < ADDR_SCHEDULE + 64)

    def _readable(self, address):
        schedule = ADDR_SCHEDULE <= address < ADDR_SCHEDULE + 64
        status = ADDR_STATUS <= address < ADDR_COUNTERS + 6
        return (self._writable(address) and not schedule) or status

    def _store(self, address, word):
        target = self.inactive
        if address < ADDR_GAIN + LANES * STREAMS:
            target.gains[address - ADDR_GAIN] = word & 0xFFFF
        elif address >= ADDR_SCHEDULE:
            target.page[address - ADDR_SCHEDULE] = word
        else:
            value = word & self.FIELD_MASKS[address]
            name = {ADDR_MTU: "mtu", ADDR_DST_MAC: "dst_mac", ADDR_SRC_MAC: "src_mac",
                    ADDR_VLAN_TCI: "vlan_tci", ADDR_OVERDUE: "overdue"}[address]
            setattr(target, name, value)

    def _load(self, address):
        if address < ADDR_GAIN + LANES * STREAMS:
            return self.active.gains[address - ADDR_GAIN]
        if address >= ADDR_COUNTERS:
            return self.counters[address - ADDR_COUNTERS]
        # Every commit is taken at once here, so the lock bit reads 0.
        if address == ADDR_STATUS:
            return self.page_in_use << 1
        name = {ADDR_MTU: "mtu", ADDR_DST_MAC: "dst_mac", ADDR_SRC_MAC: "src_mac",
                ADDR_VLAN_TCI: "vlan_tci", ADDR_OVERDUE: "overdue"}[address]
        return getattr(self.inactive, name)

    def request(self, beats):
        """One request packet (list of 64-bit beats) to its response beats."""
        header = beats[0]
        opcode = header >> 56
        tag = (header >> 48) & 0xFF
        count = (header >> 40) & 0xFF
        address = header & 0xFFFFFFFF
        data = beats[1:]

        def answer(status, words=()):
            return [request_header(opcode, tag, count, address, status)] + list(words)

        if opcode == OP_WRITE:
            addresses = range(address, address + count)
            if count == 0 or len(data) != count or not all(map(self._writable, addresses)):
                return answer(STATUS_BAD)
            for offset, word in enumerate(data):
                self._store(address + offset, word)
            return answer(STATUS_OK)

        if opcode == OP_READ:
            addresses = range(address, address + count)
            if count == 0 or data or not all(map(self._readable, addresses)):
                return answer(STATUS_BAD)
            return answer(STATUS_OK, [self._load(a) for a in addresses])

        if opcode == OP_COMMIT:
            if data:
                return answer(STATUS_BAD)
            if not page_in_fill_order(self.inactive.page):
                self.counters[5] += 1
                return answer(STATUS_REFUSED)
            # The two schedule pages swap roles: the page just committed is
            # walked, and the next writes land in the page it replaces.
            previous_page = self.active.page
            self.active = self.inactive.copy()
            self.inactive.page = list(previous_page)
            self.page_in_use ^= 1
            return answer(STATUS_OK)

        return answer(STATUS_BAD)


# ===========================================================================
# Frames
# ===========================================================================

def frame_chunks(prbs, mtu):
    """(first PRB, PRB count, whole carrier) of each frame of one section."""
    per_frame = (mtu - 18) // PRB_BYTES
    if prbs == 0:
        return []
    if per_frame >= CARRIER_PRBS and prbs == CARRIER_PRBS:
        return [(0, CARRIER_PRBS, True)]
    per_frame = min(per_frame, MAX_CHUNK)
    if per_frame < 1:
        raise ModelError(f"MTU {mtu} holds no PRB")
    return [(first, min(per_frame, prbs - first), False) for first in range(0, prbs, per_frame)]


def frame_header(settings, entry, sym_num, sequence, first, count, whole):
    start = (entry.start_prbu + first) & 0x3FF
    header = bytearray()
    header += settings.dst_mac.to_bytes(6, "big")
    header += settings.src_mac.to_bytes(6, "big")
    header += (0x8100).to_bytes(2, "big")
    header += settings.vlan_tci.to_bytes(2, "big")
    header += (0xAEFE).to_bytes(2, "big")
    header += bytes([0x10, 0x00])
    header += (14 + PRB_BYTES * count).to_bytes(2, "big")
    header += entry.eaxc.to_bytes(2, "big")
    header += bytes([sequence & 0xFF, 0x80, 0x10])
    header += sym_num.to_bytes(3, "big")
    header += bytes([entry.section_id >> 4, ((entry.section_id & 0xF) << 4) | (start >> 8), start & 0xFF])
    header += bytes([0 if whole else count, 0x91, 0x00])
    return bytes(header)


@dataclass
class Frame:
    position: int
    sym_num: int
    first: int
    count: int
    data: bytes


@dataclass
class WalkCounters:
    skipped: int = 0
    overdue: int = 0
    stale: int = 0
    unread: int = 0


def tag_age(section_tag, section_stream, walk_tag, walk_stream):
    """Where a section in a bank stands against the one a walk expects."""
    difference = (section_tag - walk_tag) % TAGS
    if difference == 0:
        if section_stream == walk_stream:
            return "expected"
        return "older" if section_stream < walk_stream else "later"
    return "later" if difference < TAGS // 2 else "older"


class Sequencer:
    """Untimed read sequencer over the sections each lane has written.

    A bank holds one section. Each lane writes its sections in order, and a
    section waits until its bank is released, which also holds back every
    later section of that lane. A section whose tag is older than the walk's
    is released from either bank as soon as it is there. Data is taken to
    arrive before the walk needs it, so a bank that is still empty once its
    lane has written all it can is skipped as overdue.
    """

    def __init__(self, settings):
        self.settings = settings
        self.pending = {lane: [] for lane in range(LANES)}
        self.banks = {(lane, bank): None for lane in range(LANES) for bank in range(2)}
        self.sequence = [0] * POSITIONS
        self.counters = WalkCounters()
        self.offline = set()

    def add_sections(self, sections):
        for section in sections:
            self.pending[section.lane].append(section)

    def fill(self, lane):
        queue = self.pending[lane]
        while queue and self.banks[(lane, queue[0].stream % 2)] is None:
            section = queue.pop(0)
            self.banks[(lane, section.stream % 2)] = section

    def release_older(self, lane, walk_tag):
        self.fill(lane)
        released = True
        while released:
            released = False
            for bank in range(2):
                section = self.banks[(lane, bank)]
                if section and (section.tag - walk_tag) % TAGS >= TAGS // 2:
                    self.banks[(lane, bank)] = None
                    self.counters.stale += 1
                    released = True
            self.fill(lane)

    def walk(self, sym_num):
        frames = []
        walk_tag = sym_num & 0xF
        schedule = self.settings.schedule()
        for lane in range(LANES):
            if lane not in self.offline:
                self.release_older(lane, walk_tag)
        for position in range(POSITIONS):
            lane = position % LANES
            stream = position // LANES
            bank = (lane, stream % 2)

            if lane in self.offline:
                self.counters.skipped += 1
                continue

            # stale sections
            self.release_older(lane, walk_tag)
            while self.banks[bank] and tag_age(self.banks[bank].tag, self.banks[bank].stream,
                                               walk_tag, stream) == "older":
                self.banks[bank] = None
                self.counters.stale += 1
                self.fill(lane)
            if self.banks[bank] is None:
                self.counters.overdue += 1
                continue
            if tag_age(self.banks[bank].tag, self.banks[bank].stream, walk_tag, stream) == "later":
                self.counters.skipped += 1
                continue

            # consume
            section = self.banks[bank]
            self.banks[bank] = None
            entry = schedule.get(position)
            if entry is None:
                self.counters.unread += 1
                continue
            for first, count, whole in frame_chunks(section.prbs, self.settings.mtu):
                header = frame_header(self.settings, entry, sym_num, self.sequence[position],
                                      first, count, whole)
                payload = section.data[first * PRB_BYTES:(first + count) * PRB_BYTES]
                frames.append(Frame(position, sym_num, first, count, header + payload))
                self.sequence[position] = (self.sequence[position] + 1) & 0xFF
        return frames


# ===========================================================================
# Egress words
# ===========================================================================

def egress_beats(frame):
    """One frame to (tlast, tkeep, tdata) beats, byte 0 in tdata[7:0]."""
    beats = []
    for offset in range(0, len(frame), EGRESS_BYTES):
        chunk = frame[offset:offset + EGRESS_BYTES]
        last = offset + EGRESS_BYTES >= len(frame)
        keep = (1 << len(chunk)) - 1
        beats.append((int(last), keep, int.from_bytes(chunk, "little")))
    return beats


def frames_from_beats(beats):
    frames = []
    current = bytearray()
    for last, keep, data in beats:
        width = bin(keep + 1).count("1") == 1 and keep.bit_length()
        if not width or (not last and width != EGRESS_BYTES):
            raise ModelError(f"TKEEP {keep:#x} is not a run of low bytes")
        current += data.to_bytes(EGRESS_BYTES, "little")[:width]
        if last:
            frames.append(bytes(current))
            current = bytearray()
    if current:
        raise ModelError("beats end inside a frame")
    return frames


# ===========================================================================
# Whole design
# ===========================================================================

def run(settings, lane_beats, sym_nums, offline=()):
    """Lane beats and strobes under one committed configuration to frames."""
    sequencer = Sequencer(settings)
    sequencer.offline = set(offline)
    for lane, beats in enumerate(lane_beats):
        sections, _ = lane_sections(lane, beats, settings.lane_gains(lane))
        sequencer.add_sections(sections)
    frames = []
    for sym_num in sym_nums:
        frames += sequencer.walk(sym_num)
    return frames, sequencer.counters
