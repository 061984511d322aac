from collections import deque
from dataclasses import dataclass, field

CHIPS = 8
SLOTS = 32
SLOT_BITS = 12
WORD_BITS = 16
WORD_MASK = 0xFFFF

WINDOW_CROSSINGS = 8
WINDOW_STUBS = 16
ENTRY_BITS = 18
FRAME_WORDS = 24
PACKET_WORDS = 27

STORE_DEPTH = 512
COUNT_BITS = 17
COUNT_MODULUS = 1 << COUNT_BITS
CROSSING_BITS = 12
CROSSING_MODULUS = 1 << CROSSING_BITS

QUEUE_DEPTH = 4
ENGINE_SPACING = 3
DERAND_WORDS = 2048
DERAND_RESERVE = 8

MAIN_CLOCK_HZ = 120.24e6
CYCLES_PER_CROSSING = 3
IDLE_WORD = 0x0000
EMPTY_STRIP = 0xFF
EMPTY_SLOT = EMPTY_STRIP << 4

# cycles after the strobe cycle s of a crossing
HEADER_DELAY = 8
COMMIT_DELAY = 12
RESYNC_CUT_DELAY = 3

# Time from commit to the first readout position that may carry the packet.
# The prefetch timing is not given exactly, so a whole frame is allowed.
PREFETCH_MARGIN = FRAME_WORDS

ACCEPT = 0x1
CROSSING_RESET = 0x2
RESYNC = 0x4
PARITY = 0x8

HEADER_MARK = 0x8000
OVERFLOW_FLAG = 0x4000
NO_DATA_FLAG = 0x2000

VERSION = 0x0102
LATENCY_RESET = 500
COUNTER_MAX = 0xFFFF

# two-class revision
VERSION_TWO_CLASS = 0x0202
CLASS_RESET = 0xFFFF
ORDER_FLAG = 0x200

REGISTERS = {
    "VERSION": 0x00,
    "LATENCY": 0x01,
    "FE_DELAY": 0x02,
    "FE_MASK": 0x03,
    "DERAND_FILL": 0x04,
    "CROSSING": 0x05,
    "CLASS_LOW": 0x08,
    "CLASS_HIGH": 0x09,
    "FC_PARITY_ERRORS": 0x18,
    "ACCEPTS": 0x19,
    "ACCEPT_DROPS": 0x1A,
    "DERAND_OVERFLOWS": 0x1B,
    "TAG_ERRORS": 0x1C,
    "NODATA_ACCEPTS": 0x1D,
}
for _chip in range(CHIPS):
    REGISTERS[f"TRUNC_COUNT{_chip}"] = 0x10 + _chip
    REGISTERS[f"HIGH_DROPS{_chip}"] = 0x20 + _chip

COUNTERS = [f"TRUNC_COUNT{chip}" for chip in range(CHIPS)] + [
    "FC_PARITY_ERRORS",
    "ACCEPTS",
    "ACCEPT_DROPS",
    "DERAND_OVERFLOWS",
    "TAG_ERRORS",
    "NODATA_ACCEPTS",
]
COUNTERS_TWO_CLASS = COUNTERS + [f"HIGH_DROPS{chip}" for chip in range(CHIPS)]


def ceil_div(a, b):
    return -(-a // b)


# front-end records

def make_slot(strip, low):
    return ((strip & 0xFF) << 4) | (low & 0xF)


def make_stub(strip, bend):
    if not -8 <= bend <= 7:
        raise ValueError(f"bend {bend} outside -8..7")
    return make_slot(strip, bend)


def make_cluster(first_strip, width):
    if not 0 <= width <= 15:
        raise ValueError(f"width {width} outside 0..15")
    return make_slot(first_strip, width)


def slot_empty(slot):
    return (slot >> 4) == EMPTY_STRIP


def stub_fields(slot):
    bend = slot & 0xF
    return slot >> 4, bend - 16 if bend & 0x8 else bend


def cluster_fields(slot):
    return slot >> 4, slot & 0xF


def make_record(stub0=EMPTY_SLOT, stub1=EMPTY_SLOT, cluster0=EMPTY_SLOT, cluster1=EMPTY_SLOT):
    return (stub0 << 36) | (stub1 << 24) | (cluster0 << 12) | cluster1


EMPTY_RECORD = make_record()

# A masked port is taken as if its chip had sent three all-ones words.
MASKED_RECORD = (1 << 48) - 1
FE_MASK_BITS = 0xFF


def record_slots(record):
    return tuple((record >> shift) & 0xFFF for shift in (36, 24, 12, 0))


def record_words(record):
    return (record >> 32) & WORD_MASK, (record >> 16) & WORD_MASK, record & WORD_MASK


def record_from_words(word0, word1, word2):
    return (word0 << 32) | (word1 << 16) | word2


def crossing_slots(records):
    return [slot for record in records for slot in record_slots(record)]


def align_ports(delivered, fe_delay):
    # A port with delay d delivers crossing x in slot x - d. Crossings whose
    # record came before the first slot are returned as None.
    delays = [(fe_delay >> (2 * port)) & 0x3 for port in range(CHIPS)]
    aligned = []
    for crossing in range(len(delivered)):
        row = []
        for port, delay in enumerate(delays):
            source = crossing - delay
            row.append(delivered[source][port] if source >= 0 else None)
        aligned.append(tuple(row))
    return aligned


def mask_ports(delivered, slot_masks):
    # Applies the port mask of each delivery slot to the records that the ports delivered in it,
    # before alignment: bit p of slot_masks[y] masks port p in slot y.
    return [tuple(MASKED_RECORD if (mask >> port) & 1 else record for port, record in enumerate(row))
            for row, mask in zip(delivered, slot_masks)]


def crossing_mask(slot_masks, fe_delay):
    # Ports whose record of a crossing comes from a masked slot: port p delivered it d crossings
    # earlier, d its FE_DELAY, and slot_masks[d] is the mask of the slot d crossings back.
    return sum(((slot_masks[(fe_delay >> (2 * port)) & 0x3] >> port) & 1) << port for port in range(CHIPS))


def masked_crossing(records, masked):
    return tuple(MASKED_RECORD if (masked >> port) & 1 else record for port, record in enumerate(records))


# fast commands

def fc_command(accept=False, crossing_reset=False, resync=False):
    bits = (ACCEPT if accept else 0) | (CROSSING_RESET if crossing_reset else 0) | (RESYNC if resync else 0)
    return bits | (PARITY if bin(bits).count("1") & 1 else 0)


def parity_ok(command):
    return bin(command & 0xF).count("1") % 2 == 0


# bit packing

def pack_fields(values, width):
    stream = 0
    for value in values:
        if value >> width:
            raise ValueError(f"value {value:#x} wider than {width} bits")
        stream = (stream << width) | value
    total = width * len(values)
    count = ceil_div(total, WORD_BITS)
    stream <<= count * WORD_BITS - total
    return [(stream >> (WORD_BITS * (count - 1 - k))) & WORD_MASK for k in range(count)]


def unpack_fields(words, width, count):
    total = width * count
    if len(words) != ceil_div(total, WORD_BITS):
        raise ValueError(f"{len(words)} words for {count} fields of {width} bits")
    stream = 0
    for word in words:
        stream = (stream << WORD_BITS) | word
    padding = len(words) * WORD_BITS - total
    if stream & ((1 << padding) - 1):
        raise ValueError("non-zero padding")
    stream >>= padding
    return [(stream >> (width * (count - 1 - k))) & ((1 << width) - 1) for k in range(count)]


# stub window and frames

def entry_word(offset, chip, slot):
    return (offset << 15) | (chip << 12) | slot


def entry_fields(entry):
    strip, bend = stub_fields(entry & 0xFFF)
    return (entry >> 15) & 0x7, (entry >> 12) & 0x7, strip, bend


def stub_word_count(n):
    return ceil_div(ENTRY_BITS * n, WORD_BITS)


def frame_header(n, truncated, crossing_number):
    if not 0 <= n <= WINDOW_STUBS:
        raise ValueError(f"entry count {n} outside 0..{WINDOW_STUBS}")
    return (n << 11) | (int(bool(truncated)) << 10) | (crossing_number & 0x1FF)


@dataclass(frozen=True)
class FrameHeader:
    n: int
    truncated: bool
    crossing_number: int


def decode_frame_header(word, two_class=False):
    n = word >> 11
    if n > WINDOW_STUBS:
        raise ValueError(f"frame header {word:#06x}: entry count {n}")
    if word & ORDER_FLAG and not two_class:
        raise ValueError(f"frame header {word:#06x}: reserved bit 9 set")
    if two_class and not word & ORDER_FLAG:
        raise ValueError(f"frame header {word:#06x}: order bit 9 clear")
    return FrameHeader(n, bool(word & 0x400), word & 0x1FF)


def window_order_key(entry):
    offset, chip, _, _ = entry_fields(entry)
    return offset, chip


class WindowFill:
    def __init__(self, first_crossing, crossing_number):
        self.first_crossing = first_crossing
        self.crossing_number = crossing_number
        self.entries = []
        self.truncated = False
        self.drops = [0] * CHIPS

    def add(self, offset, records):
        dropped = [0] * CHIPS
        for chip, record in enumerate(records):
            for slot in record_slots(record)[:2]:
                if slot_empty(slot):
                    continue
                if len(self.entries) < WINDOW_STUBS:
                    self.entries.append(entry_word(offset, chip, slot))
                else:
                    dropped[chip] += 1
        if any(dropped):
            self.truncated = True
            self.drops = [a + b for a, b in zip(self.drops, dropped)]
        return dropped


def fill_window(records_by_offset):
    window = WindowFill(0, 0)
    for offset, records in enumerate(records_by_offset):
        window.add(offset, records)
    return window


# two-class revision

def stub_magnitude(slot):
    return abs(stub_fields(slot)[1])


def stub_high(slot, threshold):
    return stub_magnitude(slot) <= threshold


def class_thresholds(class_low, class_high):
    words = [class_low] * 4 + [class_high] * 4
    return [(words[chip] >> (4 * (chip % 4))) & 0xF for chip in range(CHIPS)]


class WindowFillTwoClass:
    # High-class stubs go first. A high-class stub that finds room pushes the last low-class entry
    # out of a full window, and a low-class stub is dropped when the window is full.
    def __init__(self, first_crossing, crossing_number):
        self.first_crossing = first_crossing
        self.crossing_number = crossing_number
        self.high = []
        self.low = []
        self.truncated = False
        self.drops = [0] * CHIPS
        self.high_drops = [0] * CHIPS

    def add(self, offset, records, thresholds):
        dropped = [0] * CHIPS
        high_dropped = [0] * CHIPS
        stubs = []
        for chip, record in enumerate(records):
            for slot in record_slots(record)[:2]:
                if not slot_empty(slot):
                    stubs.append((chip, entry_word(offset, chip, slot), stub_high(slot, thresholds[chip])))
        for chip, entry, high in stubs:
            if not high:
                continue
            if len(self.high) < WINDOW_STUBS:
                self.high.append(entry)
            else:
                dropped[chip] += 1
                high_dropped[chip] += 1
        while len(self.high) + len(self.low) > WINDOW_STUBS:
            dropped[entry_fields(self.low.pop())[1]] += 1
        for chip, entry, high in stubs:
            if high:
                continue
            if len(self.high) + len(self.low) < WINDOW_STUBS:
                self.low.append(entry)
            else:
                dropped[chip] += 1
        if any(dropped):
            self.truncated = True
            self.drops = [a + b for a, b in zip(self.drops, dropped)]
            self.high_drops = [a + b for a, b in zip(self.high_drops, high_dropped)]
        return dropped, high_dropped

    @property
    def entries(self):
        return self.high + self.low


def fill_window_two_class(records_by_offset, thresholds):
    window = WindowFillTwoClass(0, 0)
    for offset, records in enumerate(records_by_offset):
        window.add(offset, records, thresholds)
    return window


@dataclass
class Frame:
    first_crossing: int
    crossing_number: int
    entries: list
    truncated: bool
    drops: list
    header_cycle: int
    cut_position: int = None
    lost: bool = False
    ordered: bool = False

    @property
    def n(self):
        return len(self.entries)

    @property
    def header(self):
        return frame_header(self.n, self.truncated, self.crossing_number) | (ORDER_FLAG if self.ordered else 0)

    @property
    def stub_words(self):
        return pack_fields(self.entries, ENTRY_BITS)

    @property
    def end_position(self):
        return FRAME_WORDS if self.cut_position is None else self.cut_position

    @property
    def words(self):
        if self.lost:
            return []
        return ([self.header] + self.stub_words)[: self.end_position]

    @property
    def stubs_cut(self):
        return not self.lost and self.end_position <= stub_word_count(self.n)

    def readout_cycles(self):
        if self.lost:
            return range(0)
        first = self.header_cycle + stub_word_count(self.n) + 1
        return range(first, self.header_cycle + self.end_position)


def decode_frame(words, two_class=False):
    header = decode_frame_header(words[0], two_class)
    if len(words) != 1 + stub_word_count(header.n):
        raise ValueError(f"frame of {len(words)} words for {header.n} entries")
    return header, unpack_fields(words[1:], ENTRY_BITS, header.n)


# readout packets

def packet_length(k):
    return 3 + ceil_div(SLOT_BITS * k, WORD_BITS)


def packet_header(crossing_number, no_data=False, overflow=False):
    flags = (OVERFLOW_FLAG if overflow else 0) | (NO_DATA_FLAG if no_data else 0)
    return HEADER_MARK | flags | (crossing_number & 0xFFF)


def packet_words(crossing_number, slots=None, no_data=False, overflow=False):
    header = packet_header(crossing_number, no_data, overflow)
    if no_data or overflow:
        return [header]
    if len(slots) != SLOTS:
        raise ValueError(f"{len(slots)} slots")
    slot_map = 0
    contents = []
    for index, slot in enumerate(slots):
        if not slot_empty(slot):
            slot_map |= 1 << index
            contents.append(slot)
    return [header, slot_map >> 16, slot_map & WORD_MASK] + pack_fields(contents, SLOT_BITS)


@dataclass(frozen=True)
class PacketFields:
    crossing_number: int
    no_data: bool
    overflow: bool
    contents: dict


def header_length(words):
    header = words[0]
    if not header & HEADER_MARK or header & 0x1000:
        raise ValueError(f"packet header {header:#06x}")
    if header & (OVERFLOW_FLAG | NO_DATA_FLAG):
        return 1
    if len(words) < 3:
        return None
    slot_map = (words[1] << 16) | words[2]
    return packet_length(bin(slot_map).count("1"))


def decode_packet(words):
    length = header_length(words)
    if length != len(words):
        raise ValueError(f"packet of {len(words)} words, header and slot map give {length}")
    header = words[0]
    contents = {}
    if length > 1:
        slot_map = (words[1] << 16) | words[2]
        indices = [index for index in range(SLOTS) if slot_map >> index & 1]
        values = unpack_fields(words[3:], SLOT_BITS, len(indices))
        for index, value in zip(indices, values):
            if slot_empty(value):
                raise ValueError(f"slot {index} in the map holds an empty slot")
            contents[index] = value
    return PacketFields(header & 0xFFF, bool(header & NO_DATA_FLAG), bool(header & OVERFLOW_FLAG), contents)


def split_packets(stream, skip_idle=False, keep_tail=False):
    # With skip_idle, 0x0000 is idle only where a header is due, because slot
    # maps and contents can be zero inside a packet.
    packets = []
    position = 0
    while position < len(stream):
        if skip_idle and stream[position] == IDLE_WORD:
            position += 1
            continue
        length = header_length(stream[position:position + 3])
        if length is None or position + length > len(stream):
            if keep_tail:
                return packets, stream[position:]
            raise ValueError(f"stream ends inside the packet at word {position}")
        packets.append(stream[position:position + length])
        position += length
    return (packets, []) if keep_tail else packets


def derand_admit(words, free_words):
    if len(words) + DERAND_RESERVE <= free_words:
        return list(words), False
    return [words[0] | OVERFLOW_FLAG], True


# uplink stream

def parse_uplink(cycles, two_class=False):
    frames = []
    readout = []
    header = None
    position = 0
    stubs = []
    for frame_flag, word in cycles:
        if frame_flag:
            if header is not None:
                frames.append((header, unpack_fields(stubs, ENTRY_BITS, header.n)))
            header = decode_frame_header(word, two_class)
            position = 0
            stubs = []
            continue
        position += 1
        if header is None or position >= FRAME_WORDS:
            if word != IDLE_WORD:
                raise ValueError(f"word {word:#06x} outside a frame")
        elif position <= stub_word_count(header.n):
            stubs.append(word)
        else:
            readout.append(word)
    if header is not None:
        if len(stubs) < stub_word_count(header.n):
            raise ValueError("uplink ends inside the stub words")
        frames.append((header, unpack_fields(stubs, ENTRY_BITS, header.n)))
    packets, tail = split_packets(readout, skip_idle=True, keep_tail=True)
    return frames, packets, tail


def ready_cycle(packet):
    return CYCLES_PER_CROSSING * packet.start_crossing + COMMIT_DELAY + PREFETCH_MARGIN


def schedule_readout(frames, packets, end_cycle=None):
    # Late bound of the cycle of each packet's last word (None if unsent). A
    # packet may use readout positions from one frame after its latest commit
    # edge, and packets leave in order.
    cycles = [cycle for frame in frames for cycle in frame.readout_cycles()]
    if end_cycle is not None:
        cycles = [cycle for cycle in cycles if cycle < end_cycle]
    done = []
    index = 0
    for packet in packets:
        ready = ready_cycle(packet)
        remaining = packet.length
        while index < len(cycles) and remaining:
            if cycles[index] >= ready:
                remaining -= 1
            index += 1
        done.append(cycles[index - 1] if remaining == 0 else None)
        if remaining:
            done.extend([None] * (len(packets) - len(done)))
            break
    return done


def build_uplink(frames, packets):
    # uplink words per cycle from cycle 0, readout timing as schedule_readout
    if not frames:
        return []
    last = max(frame.header_cycle + FRAME_WORDS for frame in frames)
    cycles = [(0, IDLE_WORD)] * last
    for frame in frames:
        if frame.lost:
            continue
        for position, word in enumerate(frame.words):
            cycles[frame.header_cycle + position] = (int(position == 0), word)
    stream = [(packet, word) for packet in packets for word in packet.words]
    index = 0
    for frame in frames:
        for cycle in frame.readout_cycles():
            if index >= len(stream):
                break
            packet, word = stream[index]
            if ready_cycle(packet) <= cycle:
                cycles[cycle] = (0, word)
                index += 1
    return cycles


# concentrator

@dataclass
class Packet:
    accept_crossing: int
    crossing_number: int
    requested_count: int
    start_crossing: int
    kind: str
    slots: list
    words: list
    at_risk: bool = False

    @property
    def wait(self):
        return self.start_crossing - self.accept_crossing

    @property
    def length(self):
        return PACKET_WORDS if self.words is None else len(self.words)


@dataclass
class Accept:
    crossing: int
    crossing_number: int
    requested_count: int
    pre_reset: bool


@dataclass
class Segment:
    start_cycle: int
    end_cycle: int = None
    frames: list = field(default_factory=list)
    packets: list = field(default_factory=list)


@dataclass(frozen=True)
class CrossingInfo:
    index: int
    write_count: int
    crossing_number: int
    offset: int
    command: int
    executed: int
    masked: int = 0


def hit_word(tag, record):
    return (tag << 24) | (record & 0xFFFFFF)


def stub_word(tag, record_even, record_odd, number_bits=0):
    return (number_bits << 56) | (tag << 48) | ((record_even >> 24) << 24) | (record_odd >> 24)


class Concentrator:
    def __init__(self, latency=LATENCY_RESET, two_class=False):
        self.store = {}
        self.two_class = two_class
        self.reset()
        self.write_register(REGISTERS["LATENCY"], latency)

    def reset(self):
        self.latency = LATENCY_RESET
        self.fe_delay = 0
        self.fe_mask = 0
        # masks of the last four delivery slots, newest first; the slots up to the first crossing
        # after reset are unmasked
        self.slot_masks = deque([0] * 4, maxlen=4)
        self.counter_names = COUNTERS_TWO_CLASS if self.two_class else COUNTERS
        self.counters = dict.fromkeys(self.counter_names, 0)
        self.class_low = CLASS_RESET
        self.class_high = CLASS_RESET
        self.index = 0
        self.crossing_number = 0
        self.offset = 0
        self.window = None
        self.frames = []
        self.packets = []
        self.flushed = []
        self.dropped = []
        self.queue = deque()
        self.engine_start = None
        self.queue_ties = []
        self.segments = [Segment(0)]
        self.history = []

    # registers

    def read_register(self, address):
        if address == REGISTERS["VERSION"]:
            return VERSION_TWO_CLASS if self.two_class else VERSION
        if self.two_class and address == REGISTERS["CLASS_LOW"]:
            return self.class_low
        if self.two_class and address == REGISTERS["CLASS_HIGH"]:
            return self.class_high
        if address == REGISTERS["LATENCY"]:
            return self.latency
        if address == REGISTERS["FE_DELAY"]:
            return self.fe_delay
        if address == REGISTERS["FE_MASK"]:
            return self.fe_mask
        if address == REGISTERS["DERAND_FILL"]:
            return None
        if address == REGISTERS["CROSSING"]:
            return self.crossing_number
        for name in self.counter_names:
            if address == REGISTERS[name]:
                return self.counters[name]
        return 0

    def write_register(self, address, value):
        if address == REGISTERS["LATENCY"]:
            self.latency = value & 0x1FF
        elif address == REGISTERS["FE_DELAY"]:
            self.fe_delay = value & WORD_MASK
        elif address == REGISTERS["FE_MASK"]:
            self.fe_mask = value & FE_MASK_BITS
        elif self.two_class and address == REGISTERS["CLASS_LOW"]:
            self.class_low = value & WORD_MASK
        elif self.two_class and address == REGISTERS["CLASS_HIGH"]:
            self.class_high = value & WORD_MASK
        for name in self.counter_names:
            if address == REGISTERS[name]:
                self.counters[name] = 0

    def counter(self, name):
        return self.counters[name]

    def _count(self, name, step=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + step)

    # crossings

    def crossing(self, records, command=0):
        records = tuple(records)
        if len(records) != CHIPS:
            raise ValueError(f"{len(records)} records")
        index = self.index
        # The slot of this crossing takes FE_MASK as it stands now, the first crossing after
        # reset none, and each port's record comes from the slot of its delay.
        self.slot_masks.appendleft(self.fe_mask if index > 0 else 0)
        masked = crossing_mask(self.slot_masks, self.fe_delay)
        records = masked_crossing(records, masked)
        executed = command & 0x7 if parity_ok(command) else 0
        if not parity_ok(command):
            self._count("FC_PARITY_ERRORS")

        write_count = index % COUNT_MODULUS
        if executed & CROSSING_RESET or index == 0:
            number = 0
        else:
            number = (self.crossing_number + 1) % CROSSING_MODULUS
        if executed & RESYNC or index == 0:
            offset = 0
        else:
            offset = (self.offset + 1) % WINDOW_CROSSINGS

        if executed & RESYNC and index > 0:
            self._resync(index)
        if offset == 0:
            self.window = WindowFillTwoClass(index, number) if self.two_class else WindowFill(index, number)

        released_from_full = self._release(index)
        if executed & ACCEPT:
            self._accept(index, number, write_count, released_from_full)

        self._write_store(write_count, number, records)

        if self.two_class:
            dropped = self._add_two_class(offset, records)
        else:
            dropped = self.window.add(offset, records)
        for chip, count in enumerate(dropped):
            if count:
                self._count(f"TRUNC_COUNT{chip}", count)
        if offset == WINDOW_CROSSINGS - 1:
            self._close_window(index)

        self.crossing_number = number
        self.offset = offset
        self.index += 1
        info = CrossingInfo(index, write_count, number, offset, command, executed, masked)
        self.history.append(info)
        return info

    def run(self, crossings):
        for records, command in crossings:
            self.crossing(records, command)

    def _write_store(self, write_count, number, records):
        tag = write_count >> 9
        hits = [hit_word(tag, record) for record in records]
        stubs = [stub_word(tag, records[2 * k], records[2 * k + 1], (number >> 3 * k) & 0x7)
                 for k in range(CHIPS // 2)]
        self.store[write_count % STORE_DEPTH] = hits + stubs

    def _read_store(self, requested):
        words = self.store.get(requested % STORE_DEPTH)
        if words is None:
            return None, None, None
        tags = [word >> 24 for word in words[:CHIPS]] + [(word >> 48) & 0xFF for word in words[CHIPS:]]
        number = 0
        for k, word in enumerate(words[CHIPS:]):
            number |= ((word >> 56) & 0x7) << 3 * k
        records = []
        for chip in range(CHIPS):
            stub_pair = words[CHIPS + chip // 2]
            stubs = (stub_pair >> 24) & 0xFFFFFF if chip % 2 == 0 else stub_pair & 0xFFFFFF
            records.append((stubs << 24) | (words[chip] & 0xFFFFFF))
        return tags, records, number

    def _close_window(self, index):
        window = self.window
        frame = Frame(
            window.first_crossing,
            window.crossing_number,
            list(window.entries),
            window.truncated,
            list(window.drops),
            CYCLES_PER_CROSSING * index + HEADER_DELAY,
            ordered=self.two_class,
        )
        self.frames.append(frame)
        self.segments[-1].frames.append(frame)
        self.window = None

    # two-class stub window

    def thresholds(self):
        return class_thresholds(self.class_low, self.class_high)

    def _add_two_class(self, offset, records):
        dropped, high_dropped = self.window.add(offset, records, self.thresholds())
        for chip, count in enumerate(high_dropped):
            if count:
                self._count(f"HIGH_DROPS{chip}", count)
        return dropped

    # accept queue and readout engine

    def _engine_free(self, index):
        return self.engine_start is None or index - self.engine_start >= ENGINE_SPACING

    def _release(self, index):
        if self.queue and self._engine_free(index):
            was_full = len(self.queue) == QUEUE_DEPTH
            self._start(self.queue.popleft(), index)
            return was_full
        return False

    def _accept(self, index, number, write_count, released_from_full):
        self._count("ACCEPTS")
        accept = Accept(index, number, (write_count - self.latency) % COUNT_MODULUS, index < self.latency)
        if not self.queue and self._engine_free(index):
            self._start(accept, index)
        elif len(self.queue) < QUEUE_DEPTH:
            # the release of this crossing came first, so a full queue has room
            if released_from_full:
                self.queue_ties.append(index)
            self.queue.append(accept)
        else:
            self.dropped.append(accept)
            self._count("ACCEPT_DROPS")

    def _start(self, accept, index):
        self.engine_start = index
        slots = None
        number = accept.crossing_number
        if accept.pre_reset:
            kind = "no_data"
            self._count("NODATA_ACCEPTS")
            words = packet_words(number, no_data=True)
        else:
            tags, records, stored_number = self._read_store(accept.requested_count)
            if tags is None:
                kind = "unknown"
                words = None
            elif any(tag != accept.requested_count >> 9 for tag in tags):
                kind = "tag_error"
                self._count("TAG_ERRORS")
                words = packet_words(number, no_data=True)
            else:
                # a packet with data carries the number that its crossing was written with
                kind = "data"
                number = stored_number
                slots = crossing_slots(records)
                words = packet_words(number, slots)
        packet = Packet(accept.crossing, number, accept.requested_count, index, kind, slots, words)
        self.packets.append(packet)
        self.segments[-1].packets.append(packet)

    # resync

    def _resync(self, index):
        cut = CYCLES_PER_CROSSING * index + RESYNC_CUT_DELAY
        segment = self.segments[-1]
        for frame in segment.frames:
            if frame.header_cycle >= cut:
                frame.lost = True
            elif cut < frame.header_cycle + FRAME_WORDS:
                frame.cut_position = cut - frame.header_cycle
        segment.end_cycle = cut
        for packet, done in zip(segment.packets, schedule_readout(segment.frames, segment.packets, cut)):
            if done is None:
                packet.at_risk = True
        self.flushed.extend(self.queue)
        self.queue.clear()
        self.engine_start = None
        self.window = None
        self.segments.append(Segment(cut))

    # expected streams

    def frame_words(self):
        return [word for frame in self.frames for word in frame.words]

    def readout_words(self):
        words = []
        for packet in self.packets:
            if packet.words is None:
                raise ValueError(f"packet of crossing {packet.accept_crossing} reads an unknown entry")
            words.extend(packet.words)
        return words

    def pending_packets(self):
        segment = self.segments[-1]
        done = schedule_readout(segment.frames, segment.packets)
        return [packet for packet, cycle in zip(segment.packets, done) if cycle is None]

    def uplink(self):
        cycles = []
        for segment in self.segments:
            part = build_uplink(segment.frames, segment.packets)
            cycles.extend([(0, IDLE_WORD)] * (len(part) - len(cycles)))
            for cycle in range(segment.start_cycle, len(part)):
                cycles[cycle] = part[cycle]
        return cycles

    def inexact(self):
        reasons = []
        for packet in self.packets:
            if packet.words is None:
                reasons.append(f"crossing {packet.accept_crossing}: accept reads an entry not written since the start")
            if packet.at_risk:
                reasons.append(f"crossing {packet.accept_crossing}: packet may be cut by a resync")
        for frame in self.frames:
            if frame.stubs_cut:
                reasons.append(f"window at crossing {frame.first_crossing}: resync cuts its stub words")
        for segment in self.segments:
            total = sum(packet.length for packet in segment.packets)
            if total > DERAND_WORDS - DERAND_RESERVE:
                reasons.append(f"segment from cycle {segment.start_cycle}: {total} packet words may overflow")
        for packet in self.pending_packets():
            reasons.append(f"crossing {packet.accept_crossing}: packet not certainly sent by the last frame")
        return reasons
