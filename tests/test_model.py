import dataclasses
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import conc_model as cm
import make_vectors

EMPTY = (cm.EMPTY_RECORD,) * cm.CHIPS
ACCEPT = cm.fc_command(accept=True)


def ceil_div(a, b):
    return -(-a // b)


def numbered(index):
    # chip 0 clusters carry the crossing index
    first = cm.make_cluster(index % 255, 0)
    second = cm.make_cluster(index // 255 % 255, 0)
    return (cm.make_record(cluster0=first, cluster1=second),) + EMPTY[1:]


def index_read(packet_words):
    contents = cm.decode_packet(packet_words).contents
    return (contents[2] >> 4) + 255 * (contents[3] >> 4)


def run(model, count, accepts=(), commands=None, records=numbered):
    commands = dict(commands or {})
    for crossing in accepts:
        commands[crossing] = commands.get(crossing, 0) | cm.ACCEPT
    for crossing in range(count):
        bits = commands.get(crossing, 0)
        command = cm.fc_command(bits & cm.ACCEPT, bits & cm.CROSSING_RESET, bits & cm.RESYNC)
        model.crossing(records(crossing), command)
    return model


def slots_with(count, source):
    slots = [cm.EMPTY_SLOT] * cm.SLOTS
    for index in source.sample(range(cm.SLOTS), count):
        slots[index] = cm.make_slot(source.randrange(255), source.randrange(16))
    return slots


def stub_record(*strips):
    stubs = [cm.make_stub(strip, 0) for strip in strips] + [cm.EMPTY_SLOT] * (2 - len(strips))
    return cm.make_record(stubs[0], stubs[1])


# checkers

def check_packet_lengths(lengths):
    for k, length in lengths.items():
        assert length == 3 + ceil_div(12 * k, 16), f"{k} slots give {length} words"
    assert max(lengths.values()) <= cm.PACKET_WORDS


def check_stub_word_counts(counts):
    for n, count in counts.items():
        assert count == ceil_div(18 * n, 16), f"{n} entries give {count} words"
    assert counts[cm.WINDOW_STUBS] == 18
    assert cm.FRAME_WORDS - 1 - counts[cm.WINDOW_STUBS] == 5


def check_window_order(entries):
    keys = [cm.window_order_key(entry) for entry in entries]
    assert keys == sorted(keys), "entries out of window order"


def check_truncation(frame, drops):
    assert frame.n == cm.WINDOW_STUBS and frame.truncated
    assert frame.drops == drops, f"drops {frame.drops}"


def check_reads(model, latency):
    for packet in model.packets:
        if packet.accept_crossing < latency:
            assert packet.kind == "no_data" and packet.words == [cm.packet_header(packet.crossing_number, no_data=True)]
        else:
            assert packet.kind == "data", f"accept at {packet.accept_crossing} gives {packet.kind}"
            assert index_read(packet.words) == packet.accept_crossing - latency


def check_queue(model, waits, dropped):
    assert [packet.wait for packet in model.packets] == waits
    assert [accept.crossing for accept in model.dropped] == dropped
    starts = [packet.start_crossing for packet in model.packets]
    assert all(later - earlier >= cm.ENGINE_SPACING for earlier, later in zip(starts, starts[1:]))
    assert model.counter("ACCEPT_DROPS") == len(dropped)


def check_frame_numbers(model, numbers):
    assert [frame.crossing_number & 0x1FF for frame in model.frames if not frame.lost] == numbers
    assert [cm.decode_frame_header(frame.header).crossing_number for frame in model.frames if not frame.lost] == numbers


def check_packet_numbers(model, packets=None):
    # the frames give the low nine bits of every crossing number, counted on from the window's first crossing
    resets = {info.index for info in model.history if info.executed & cm.CROSSING_RESET}
    numbers = {}
    for frame in model.frames:
        for crossing in range(frame.first_crossing, frame.first_crossing + cm.WINDOW_CROSSINGS):
            if not any(frame.first_crossing < reset <= crossing for reset in resets):
                numbers[crossing] = (frame.crossing_number + crossing - frame.first_crossing) & 0x1FF
    checked = 0
    for packet in model.packets if packets is None else packets:
        fields = cm.decode_packet(packet.words)
        source = packet.accept_crossing if fields.no_data else packet.accept_crossing - model.latency
        if source in numbers:
            assert fields.crossing_number & 0x1FF == numbers[source], f"packet of crossing {packet.accept_crossing}"
            checked += 1
    return checked


def check_uplink(model, cycles):
    frames, packets, tail = cm.parse_uplink(cycles)
    sent = [frame for frame in model.frames if not frame.lost]
    assert [(header.n, header.truncated, entries) for header, entries in frames] == [
        (frame.n, frame.truncated, frame.entries) for frame in sent
    ]
    expected = [packet.words for packet in model.packets if not packet.at_risk]
    assert packets == expected[: len(packets)]
    assert len(packets) == len(expected) - len(model.pending_packets())


def throughput(clock_hz, frame_words, readout_words, packet_words, trigger_hz):
    share = clock_hz / frame_words * readout_words
    accepts = share / packet_words
    return share, accepts, trigger_hz / accepts


def check_throughput(figures):
    share, accepts, use = figures
    assert share == pytest.approx(25.05e6, abs=0.005e6)
    assert round(accepts / 1e3) == 928
    assert round(100 * use) == 81


def check_vector_format(input_text, output_text):
    for line in input_text.splitlines():
        assert len(line) == 100
        value = int(line, 16)
        assert value >> 388 == 0
        assert cm.parity_ok(value >> 384 & 0xF)
    words = [int(line, 16) for line in output_text.splitlines()]
    assert all(0 <= word <= 0xFFFF for word in words)
    frame_count = words[1]
    frames = words[2:2 + frame_count]
    readout_count = words[2 + frame_count]
    readout = words[3 + frame_count:]
    assert len(readout) == readout_count
    position = 0
    while position < len(frames):
        header = cm.decode_frame_header(frames[position])
        length = 1 + cm.stub_word_count(header.n)
        cm.decode_frame(frames[position:position + length])
        position += length
    assert position == len(frames)
    for packet in cm.split_packets(readout):
        cm.decode_packet(packet)


# packets and frames

def test_packet_lengths():
    source = random.Random(1)
    lengths = {}
    for k in range(cm.SLOTS + 1):
        words = cm.packet_words(0x123, slots_with(k, source))
        assert cm.decode_packet(words).crossing_number == 0x123
        lengths[k] = len(words)
    check_packet_lengths(lengths)
    assert lengths[cm.SLOTS] == 27


def test_decoder_rejects_wrong_packet_length():
    words = cm.packet_words(7, slots_with(5, random.Random(2)))
    with pytest.raises(ValueError):
        cm.decode_packet(words + [0])
    with pytest.raises(ValueError):
        cm.decode_packet(words[:-1])


def test_frame_stub_words():
    counts = {n: cm.stub_word_count(n) for n in range(cm.WINDOW_STUBS + 1)}
    check_stub_word_counts(counts)
    full = cm.fill_window([tuple(stub_record(1, 2) for _ in range(cm.CHIPS))] * 2)
    assert len(full.entries) == 16 and len(cm.pack_fields(full.entries, cm.ENTRY_BITS)) == 18


def test_frame_decoder_rejects_missing_stub_word():
    entries = [cm.entry_word(0, chip, cm.make_stub(chip, 1)) for chip in range(5)]
    words = [cm.frame_header(5, False, 3)] + cm.pack_fields(entries, cm.ENTRY_BITS)
    assert cm.decode_frame(words)[1] == entries
    with pytest.raises(ValueError):
        cm.decode_frame(words[:-1])


def test_frame_header_fields():
    assert cm.frame_header(16, True, 0x1FF) == 0x85FF
    assert cm.frame_header(5, False, 0x3AB) == 0x29AB
    assert cm.frame_header(0, False, 0) == 0x0000
    assert cm.decode_frame_header(0x85FF) == cm.FrameHeader(16, True, 0x1FF)


def test_frame_header_decoder_rejects_bad_fields():
    with pytest.raises(ValueError):
        cm.decode_frame_header(0x0200)
    with pytest.raises(ValueError):
        cm.decode_frame_header(17 << 11)


def test_packet_header_fields():
    assert cm.packet_header(0xABC) == 0x8ABC
    assert cm.packet_header(0xABC, no_data=True) == 0xAABC
    assert cm.packet_header(0xABC, overflow=True) == 0xCABC
    assert cm.packet_header(0) != cm.IDLE_WORD
    assert cm.decode_packet([0xAABC]) == cm.PacketFields(0xABC, True, False, {})


def test_packet_decoder_rejects_bad_header():
    for header in (0x0ABC, 0x9ABC):
        with pytest.raises(ValueError):
            cm.decode_packet([header])


def test_stub_word_packing():
    assert cm.pack_fields([0x3FFFF], 18) == [0xFFFF, 0xC000]
    assert cm.pack_fields([0x00001, 0x20000], 18) == [0x0000, 0x6000, 0x0000]
    source = random.Random(3)
    for n in range(cm.WINDOW_STUBS + 1):
        entries = [source.getrandbits(18) for _ in range(n)]
        assert cm.unpack_fields(cm.pack_fields(entries, 18), 18, n) == entries


def test_unpacker_rejects_non_zero_padding():
    words = cm.pack_fields([0x3FFFF], 18)
    with pytest.raises(ValueError):
        cm.unpack_fields([words[0], words[1] | 1], 18, 1)


def test_packet_packing():
    slots = [cm.EMPTY_SLOT] * cm.SLOTS
    slots[0] = 0x123
    slots[31] = 0x456
    assert cm.packet_words(0x005, slots) == [0x8005, 0x8000, 0x0001, 0x1234, 0x5600]
    source = random.Random(4)
    for _ in range(50):
        slots = slots_with(source.randrange(cm.SLOTS + 1), source)
        fields = cm.decode_packet(cm.packet_words(9, slots))
        assert fields.contents == {i: slot for i, slot in enumerate(slots) if not cm.slot_empty(slot)}


def test_packet_decoder_rejects_changed_slot_map():
    words = cm.packet_words(1, slots_with(6, random.Random(5)))
    with pytest.raises(ValueError):
        cm.decode_packet([words[0], words[1] ^ 0x0100] + words[2:])


# stub window

def test_window_order():
    records = [tuple(stub_record(16 * offset + chip, 200 + chip) if chip % 3 else EMPTY[0]
                     for chip in range(cm.CHIPS)) for offset in range(2)]
    window = cm.fill_window(records)
    expected = []
    for offset in range(2):
        for chip in range(cm.CHIPS):
            if chip % 3:
                expected.append(cm.entry_word(offset, chip, cm.make_stub(16 * offset + chip, 0)))
                expected.append(cm.entry_word(offset, chip, cm.make_stub(200 + chip, 0)))
    assert window.entries == expected[:16] and window.drops == [0, 0, 0, 0, 0, 2, 0, 2]
    check_window_order(window.entries)
    assert [cm.entry_fields(entry)[:3] for entry in window.entries[:2]] == [(0, 1, 1), (0, 1, 201)]


def test_window_order_check_rejects_reversed_list():
    window = cm.fill_window([tuple(stub_record(chip) for chip in range(cm.CHIPS))] * 2)
    with pytest.raises(AssertionError):
        check_window_order(window.entries[::-1])


def window_with_overflow():
    first = tuple(stub_record(10, 11) if chip < 7 else EMPTY[0] for chip in range(cm.CHIPS))
    second = tuple(stub_record(20, 21) if chip == 2 else EMPTY[0] for chip in range(cm.CHIPS))
    third = tuple(stub_record(30, 31) if chip == 4 else stub_record(32) if chip == 1 else EMPTY[0]
                  for chip in range(cm.CHIPS))
    return [first, second, third] + [EMPTY] * 5


def test_truncation_counts():
    model = cm.Concentrator(latency=20)
    for records in window_with_overflow():
        model.crossing(records)
    frame = model.frames[0]
    check_truncation(frame, [0, 1, 0, 0, 2, 0, 0, 0])
    assert cm.decode_frame_header(frame.header) == cm.FrameHeader(16, True, 0)
    assert [model.counter(f"TRUNC_COUNT{chip}") for chip in range(cm.CHIPS)] == frame.drops
    assert len(frame.stub_words) == 18


def test_truncation_check_rejects_single_count():
    model = cm.Concentrator(latency=20)
    for records in window_with_overflow():
        model.crossing(records)
    with pytest.raises(AssertionError):
        check_truncation(model.frames[0], [0, 1, 0, 0, 1, 0, 0, 0])


def test_empty_slot_ignores_low_bits():
    records = tuple(cm.make_record(cm.make_slot(0xFF, chip), cm.make_stub(0xFE, -1)) for chip in range(cm.CHIPS))
    window = cm.fill_window([records])
    assert len(window.entries) == 8
    assert cm.entry_fields(window.entries[0]) == (0, 0, 0xFE, -1)


# latency store

def test_latency_one_reads_previous_crossing():
    model = run(cm.Concentrator(latency=1), 700, accepts=range(0, 700, 3))
    check_reads(model, 1)
    assert model.counter("TAG_ERRORS") == 0


def test_latency_above_limit_reads_with_short_waits():
    burst = [600, 601, 602, 603, 604]
    model = run(cm.Concentrator(latency=504), 620, accepts=[520, 540] + burst)
    assert [packet.wait for packet in model.packets] == [0, 0, 0, 2, 4, 6, 8]
    check_reads(model, 504)
    assert model.counter("TAG_ERRORS") == 0


def test_latency_check_rejects_wrong_latency():
    model = run(cm.Concentrator(latency=504), 620, accepts=[520, 540])
    with pytest.raises(AssertionError):
        check_reads(model, 503)


def test_latency_outside_range_reads_stale_entry():
    burst = [600, 601, 602, 603, 604]
    model = run(cm.Concentrator(latency=505), 620, accepts=burst)
    assert [packet.kind for packet in model.packets] == ["data"] * 4 + ["tag_error"]
    assert model.packets[-1].words == [cm.packet_header(604, no_data=True)]
    assert model.counter("TAG_ERRORS") == 1

    model = run(cm.Concentrator(latency=0), 600, accepts=[530, 560])
    assert [packet.kind for packet in model.packets] == ["tag_error"] * 2


def test_queue_wait_reaches_twelve():
    # an accept kept in the crossing of a release waits four engine slots, so
    # 500 is the last latency that reads every queued accept correctly
    burst = [600, 601, 602, 603, 604, 605, 606, 609]
    model = run(cm.Concentrator(latency=500), 640, accepts=burst)
    assert max(packet.wait for packet in model.packets) == 12
    assert model.queue_ties
    check_reads(model, 500)
    assert model.counter("TAG_ERRORS") == 0
    model = run(cm.Concentrator(latency=501), 640, accepts=burst)
    assert [packet.kind for packet in model.packets][-1] == "tag_error"


def test_write_count_wrap_keeps_reading():
    wrap = cm.COUNT_MODULUS
    model = cm.Concentrator(latency=20)
    for crossing in range(wrap + 30):
        model.crossing(numbered(crossing % 1000) if crossing > wrap - 40 else EMPTY,
                       ACCEPT if crossing == wrap + 5 else 0)
    packet = model.packets[0]
    assert packet.requested_count == wrap - 15 and packet.kind == "data"
    assert index_read(packet.words) == (wrap - 15) % 1000


# accept queue

def test_accept_queue_drop():
    model = run(cm.Concentrator(latency=20), 200, accepts=make_vectors.BURST)
    check_queue(model, [0, 2, 4, 6, 8, 10, 11], [158])
    assert model.counter("ACCEPTS") == 8
    assert not model.queue_ties
    assert [packet.accept_crossing for packet in model.packets] == make_vectors.BURST[:-1]


def test_queue_check_rejects_wrong_drop():
    model = run(cm.Concentrator(latency=20), 200, accepts=make_vectors.BURST)
    with pytest.raises(AssertionError):
        check_queue(model, [0, 2, 4, 6, 8, 10, 11], [157])


def test_trigger_rule_spacing_never_waits():
    model = run(cm.Concentrator(latency=20), 300, accepts=range(30, 300, 3))
    assert {packet.wait for packet in model.packets} == {0}


def test_queue_tie_keeps_accept():
    model = run(cm.Concentrator(latency=20), 80, accepts=range(40, 47))
    assert model.queue_ties == [46]
    assert not model.dropped
    assert len(model.packets) == 7


# design review cases

def test_dr2_orbit_resets_keep_tags():
    orbit = 3564
    count = 3 * orbit + 600
    source = random.Random(6)
    accepts = []
    crossing = 0
    while crossing < count:
        if source.random() < 0.1:
            accepts.extend(crossing + step for step in (0, 1, 2, 3, 4, 5, 7))
            crossing += 30
        else:
            accepts.append(crossing)
            crossing += source.randrange(3, 40)
    accepts = [crossing for crossing in accepts if crossing < count]
    resets = {crossing: cm.CROSSING_RESET for crossing in range(orbit, count, orbit)}
    model = run(cm.Concentrator(latency=500), count, accepts=accepts, commands=resets)

    assert not model.queue_ties and model.dropped == []
    assert max(packet.wait for packet in model.packets) == 11
    check_reads(model, 500)
    assert model.counter("TAG_ERRORS") == 0
    for packet in model.packets:
        if packet.kind == "no_data":
            assert packet.crossing_number == packet.accept_crossing % orbit
        else:
            assert packet.crossing_number == (packet.accept_crossing - 500) % orbit
    assert check_packet_numbers(model) == len(model.packets)


def test_packet_number_check_rejects_accept_number():
    model = run(cm.Concentrator(latency=20), 120, accepts=range(30, 110, 9), commands={60: cm.CROSSING_RESET})
    assert check_packet_numbers(model) == len(model.packets)
    wrong = [dataclasses.replace(packet, words=cm.packet_words(packet.accept_crossing - 60, packet.slots))
             for packet in model.packets if packet.accept_crossing in range(60, 80)]
    with pytest.raises(AssertionError):
        check_packet_numbers(model, wrong)


def test_dr3_first_lap_gives_no_data():
    model = run(cm.Concentrator(latency=20), 700, accepts=range(100, 700, 7))
    model.reset()
    model.write_register(cm.REGISTERS["LATENCY"], 20)
    run(model, 60, accepts=range(0, 60, 3))
    check_reads(model, 20)
    assert model.counter("NODATA_ACCEPTS") == 7
    assert model.counter("TAG_ERRORS") == 0
    assert [packet.kind for packet in model.packets][6:8] == ["no_data", "data"]


def test_first_lap_check_rejects_data_packet():
    model = run(cm.Concentrator(latency=20), 60, accepts=range(0, 60, 3))
    model.packets[0] = dataclasses.replace(model.packets[-1], accept_crossing=0)
    with pytest.raises(AssertionError):
        check_reads(model, 20)


def test_dr1_throughput():
    check_throughput(throughput(cm.MAIN_CLOCK_HZ, cm.FRAME_WORDS, 5, cm.PACKET_WORDS, 750e3))


def test_throughput_check_rejects_short_frame():
    with pytest.raises(AssertionError):
        check_throughput(throughput(cm.MAIN_CLOCK_HZ, 23, 5, cm.PACKET_WORDS, 750e3))


# commands, counters and registers

def test_fast_command_parity():
    assert [cm.fc_command(accept=True), cm.fc_command(crossing_reset=True), cm.fc_command(resync=True)] == [0x9, 0xA, 0xC]
    assert cm.fc_command(True, True, True) == 0xF
    good = [command for command in range(16) if cm.parity_ok(command)]
    assert good == [0x0, 0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0xF]

    model = cm.Concentrator(latency=1)
    model.crossing(EMPTY)
    info = model.crossing(EMPTY, cm.ACCEPT | cm.CROSSING_RESET | cm.PARITY)
    assert info.executed == 0 and info.crossing_number == 1
    assert model.packets == [] and model.counter("FC_PARITY_ERRORS") == 1
    assert model.counter("ACCEPTS") == 0


def test_parity_checker_rejects_single_bit_errors():
    for command in (0x0, 0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0xF):
        for bit in range(4):
            assert not cm.parity_ok(command ^ (1 << bit))


def test_counters_saturate_and_clear():
    model = cm.Concentrator(latency=20)
    model.counters["FC_PARITY_ERRORS"] = cm.COUNTER_MAX - 1
    for _ in range(3):
        model.crossing(EMPTY, 0x1)
    assert model.read_register(cm.REGISTERS["FC_PARITY_ERRORS"]) == cm.COUNTER_MAX
    model.write_register(cm.REGISTERS["FC_PARITY_ERRORS"], 0x1234)
    assert model.read_register(cm.REGISTERS["FC_PARITY_ERRORS"]) == 0
    model.crossing(EMPTY, 0x1)
    assert model.read_register(cm.REGISTERS["FC_PARITY_ERRORS"]) == 1


def test_registers():
    model = cm.Concentrator()
    assert model.read_register(0x00) == 0x0102
    assert model.read_register(0x01) == 500
    model.write_register(0x01, 0xFFFF)
    assert model.read_register(0x01) == 0x1FF
    model.write_register(0x00, 0)
    model.write_register(0x08, 5)
    assert model.read_register(0x00) == 0x0102 and model.read_register(0x08) == 0
    assert model.read_register(0x3F) == 0


def test_crossing_counters():
    model = run(cm.Concentrator(latency=20), 20, commands={5: cm.CROSSING_RESET, 9: cm.RESYNC})
    assert [info.write_count for info in model.history] == list(range(20))
    assert [info.crossing_number for info in model.history][:8] == [0, 1, 2, 3, 4, 0, 1, 2]
    assert [info.offset for info in model.history][7:12] == [7, 0, 0, 1, 2]


def test_crossing_number_wraps():
    model = run(cm.Concentrator(latency=20), 4100, records=lambda crossing: EMPTY)
    assert [info.crossing_number for info in model.history][4094:4098] == [4094, 4095, 0, 1]


def test_derand_reserve_rule():
    words = cm.packet_words(0x12, slots_with(10, random.Random(7)))
    assert cm.derand_admit(words, len(words) + 8) == (words, False)
    assert cm.derand_admit(words, len(words) + 7) == ([0xC012], True)
    assert cm.derand_admit([0xA012], 9) == ([0xA012], False)


def test_align_ports():
    delivered = [tuple(100 * slot + port for port in range(cm.CHIPS)) for slot in range(6)]
    aligned = cm.align_ports(delivered, 0b11_10_01_00)
    assert aligned[3][:4] == (300, 201, 102, 3)
    assert aligned[1][3] is None and aligned[1][4] == 104


# front-end port mask

def mask_source(seed, stubs=0.3, clusters=0.5):
    source = random.Random(seed)

    def slot(density):
        return cm.make_slot(source.randrange(255), source.randrange(16)) if source.random() < density else cm.EMPTY_SLOT

    return [tuple(cm.make_record(slot(stubs), slot(stubs), slot(clusters), slot(clusters)) for _ in range(cm.CHIPS))
            for _ in range(400)]


def run_masked(rows, writes, accepts=(), latency=20, fe_delay=0, model=None):
    # writes: {crossing: FE_MASK written just before that crossing}
    model = model or cm.Concentrator(latency=latency)
    model.write_register(cm.REGISTERS["FE_DELAY"], fe_delay)
    for index, records in enumerate(rows):
        if index in writes:
            model.write_register(cm.REGISTERS["FE_MASK"], writes[index])
        model.crossing(records, ACCEPT if index in accepts else 0)
    return model


def substituted(rows, masked_slots):
    # the same crossings with each masked port sending three all-ones words (delay 0)
    return [tuple(cm.MASKED_RECORD if (masked_slots[index] >> port) & 1 else record for port, record in enumerate(row))
            for index, row in enumerate(rows)]


def same_outputs(first, second):
    assert first.frame_words() == second.frame_words()
    assert [packet.words for packet in first.packets] == [packet.words for packet in second.packets]
    assert first.counters == second.counters


def test_fe_mask_register():
    model = cm.Concentrator()
    assert model.read_register(cm.REGISTERS["FE_MASK"]) == 0
    model.write_register(cm.REGISTERS["FE_MASK"], 0xFFFF)
    assert model.read_register(cm.REGISTERS["FE_MASK"]) == 0x00FF
    model.write_register(cm.REGISTERS["FE_MASK"], 0x5AA5)
    assert model.read_register(cm.REGISTERS["FE_MASK"]) == 0x00A5
    assert model.read_register(cm.REGISTERS["VERSION"]) == 0x0102
    model.reset()
    assert model.read_register(cm.REGISTERS["FE_MASK"]) == 0


def test_masked_port_is_an_all_ones_chip():
    # windows over capacity, accepts in every lap position, chip 5 masked from crossing 1 on
    rows = mask_source(11, stubs=0.6)
    accepts = range(30, 400, 7)
    masked = run_masked(rows, {0: 1 << 5}, accepts)
    plain = run_masked(substituted(rows, [0] + [1 << 5] * (len(rows) - 1)), {}, accepts)
    same_outputs(masked, plain)
    assert masked.counter("TRUNC_COUNT5") == 0
    assert sum(masked.counter(f"TRUNC_COUNT{chip}") for chip in range(cm.CHIPS)) > 50
    assert [info.masked for info in masked.history[:2]] == [0, 1 << 5]
    for packet in masked.packets:
        if packet.kind == "data" and packet.accept_crossing - 20 >= 1:
            assert not any(20 <= index < 24 for index in cm.decode_packet(packet.words).contents)


def test_masked_full_chip_leaves_the_others_exact():
    # chip 2 fills every slot of every crossing; masked, it neither enters nor drops
    rows = [tuple(cm.make_record(*[cm.make_slot(17 * chip + index % 200, 3)] * 4) if chip == 2 else record
                  for chip, record in enumerate(row)) for index, row in enumerate(mask_source(12, stubs=0.15))]
    masked = run_masked(rows, {0: 0x04}, range(25, 400, 9))
    plain = run_masked(substituted(rows, [0] + [0x04] * (len(rows) - 1)), {}, range(25, 400, 9))
    same_outputs(masked, plain)
    assert masked.counter("TRUNC_COUNT2") == 0
    unmasked = run_masked(rows, {}, range(25, 400, 9))
    assert unmasked.counter("TRUNC_COUNT2") > 100
    assert all(cm.entry_fields(entry)[1] != 2 for frame in masked.frames[1:] for entry in frame.entries)


MASK_DELAYS = [0, 1, 2, 3, 3, 2, 1, 0]


def check_mask_edge(model, first_slot, last_slot, delays):
    # ports masked in each crossing when slots first_slot to last_slot - 1 were masked
    for info in model.history:
        expected = sum(1 << port for port, d in enumerate(delays) if first_slot <= info.index - d < last_slot)
        assert info.masked == expected, f"crossing {info.index}: ports {info.masked:#04x} masked, expected {expected:#04x}"


def test_mask_takes_effect_at_the_slot_after_the_write():
    # a write between crossings 9 and 10 masks the slots from 10 on, and each port's record
    # comes from the slot of its delay, so port p is masked from crossing 10 + d
    fe_delay = sum(d << 2 * port for port, d in enumerate(MASK_DELAYS))
    model = run_masked(mask_source(13)[:30], {10: 0xFF, 20: 0x00}, fe_delay=fe_delay)
    check_mask_edge(model, 10, 20, MASK_DELAYS)


def test_mask_edge_check_rejects_a_late_slot():
    fe_delay = sum(d << 2 * port for port, d in enumerate(MASK_DELAYS))
    model = run_masked(mask_source(14)[:30], {11: 0xFF, 20: 0x00}, fe_delay=fe_delay)
    with pytest.raises(AssertionError):
        check_mask_edge(model, 10, 20, MASK_DELAYS)


def test_mask_acts_before_the_delay():
    # Port 3 delivers slot y in crossing y + d. Masked from slot 10 and set from delay 0 to 3
    # before crossing 11, crossings 11 and 12 still hold slots 8 and 9, delivered unmasked.
    delivered = mask_source(15)[:20]
    model = cm.Concentrator(latency=20)
    for index in range(20):
        if index == 10:
            model.write_register(cm.REGISTERS["FE_MASK"], 1 << 3)
        delay = 3 if index >= 11 else 0
        if index == 11:
            model.write_register(cm.REGISTERS["FE_DELAY"], 3 << 6)
        model.crossing(cm.align_ports(delivered, delay << 6)[index] if index >= delay else delivered[index])
    assert [info.masked for info in model.history[9:15]] == [0, 1 << 3, 0, 0, 1 << 3, 1 << 3]


def test_mask_change_keeps_stored_crossings():
    # crossings 40 to 49 written masked, the rest unmasked; every accept reads what was stored
    rows = [tuple(cm.make_record(cm.EMPTY_SLOT, cm.EMPTY_SLOT, cm.make_cluster(index % 250, 1), cm.make_cluster(chip, 2))
                  for chip in range(cm.CHIPS)) for index in range(120)]
    accepts = list(range(55, 80, 3))
    model = run_masked(rows, {40: 0x80, 50: 0x00}, accepts, latency=20)
    for packet in model.packets:
        source = packet.accept_crossing - 20
        chip7 = {index for index in cm.decode_packet(packet.words).contents if index >= 28}
        assert chip7 == (set() if 40 <= source < 50 else {30, 31}), f"crossing {source}"


def test_mask_bits_are_per_port():
    rows = mask_source(16, stubs=0.2)
    for port in range(cm.CHIPS):
        masked = run_masked(rows[:80], {0: 1 << port}, range(25, 80, 5))
        plain = run_masked(substituted(rows[:80], [0] + [1 << port] * 79), {}, range(25, 80, 5))
        same_outputs(masked, plain)


def test_mask_toggles_match_all_ones_chips():
    # writes in the middle of windows and at their edges, for several ports at once
    rows = mask_source(17, stubs=0.5)
    writes = {5: 0x11, 12: 0x13, 16: 0x03, 29: 0x00, 40: 0xF0, 43: 0x0F, 60: 0xFF, 61: 0x00}
    slots, mask = [], 0
    for index in range(len(rows)):
        mask = writes.get(index, mask)
        slots.append(mask if index > 0 else 0)
    accepts = range(21, 400, 4)
    same_outputs(run_masked(rows, writes, accepts), run_masked(substituted(rows, slots), {}, accepts))


def test_reset_unmasks_the_first_crossing():
    rows = mask_source(18)
    model = run_masked(rows[:20], {3: 0x42})
    model.reset()
    assert model.read_register(cm.REGISTERS["FE_MASK"]) == 0
    model.write_register(cm.REGISTERS["FE_MASK"], 0x42)
    model.crossing(rows[20])
    model.crossing(rows[21])
    assert [info.masked for info in model.history] == [0, 0x42]


# resets, resync and headers

def test_headers_around_crossing_reset():
    commands = {13: cm.CROSSING_RESET | cm.ACCEPT, 26: cm.CROSSING_RESET | cm.RESYNC}
    model = run(cm.Concentrator(latency=5), 50, commands=commands)
    check_frame_numbers(model, [0, 8, 3, 0, 8, 16])
    assert model.packets[0].words[0] == 0x8008

    model = run(cm.Concentrator(latency=20), 30, commands={13: cm.CROSSING_RESET | cm.ACCEPT})
    assert model.packets[0].words == [0xA000]


def test_frame_number_check_rejects_number_after_reset():
    model = run(cm.Concentrator(latency=5), 24, commands={13: cm.CROSSING_RESET})
    with pytest.raises(AssertionError):
        check_frame_numbers(model, [0, 0, 3])


def test_first_header_cycle():
    model = run(cm.Concentrator(latency=5), 16)
    assert [frame.header_cycle for frame in model.frames] == [29, 53]
    assert model.uplink()[29] == (1, model.frames[0].header)
    assert model.uplink()[28] == (0, cm.IDLE_WORD)


def test_resync_cuts_frame_and_window():
    model = run(cm.Concentrator(latency=5), 60, commands={21: cm.RESYNC | cm.ACCEPT})
    first, second, third = model.frames[:3]
    assert second.cut_position == 1 + 3 * 4
    assert third.first_crossing == 21 and third.header_cycle == 3 * 28 + 8
    assert model.packets[0].accept_crossing == 21 and model.packets[0].wait == 0

    model = run(cm.Concentrator(latency=5), 60, commands={24: cm.RESYNC})
    assert [frame.lost for frame in model.frames[:3]] == [False, False, True]
    assert model.frames[1].cut_position == 22


def test_resync_flushes_queue():
    model = run(cm.Concentrator(latency=5), 60, accepts=[40, 41, 42], commands={43: cm.RESYNC | cm.ACCEPT})
    assert [accept.crossing for accept in model.flushed] == [41, 42]
    assert [(packet.accept_crossing, packet.at_risk) for packet in model.packets] == [(40, True), (43, False)]


def test_uplink_round_trip():
    source = random.Random(8)

    def slot(density):
        return cm.make_slot(source.randrange(255), source.randrange(16)) if source.random() < density else cm.EMPTY_SLOT

    def records(crossing):
        return tuple(cm.make_record(slot(0.08), slot(0.08), slot(0.3), slot(0.3)) for _ in range(cm.CHIPS))

    accepts = list(range(10, 70, 8)) + list(range(150, 290, 5))
    model = run(cm.Concentrator(latency=10), 300, accepts=accepts, commands={150: cm.RESYNC}, records=records)
    assert not any(packet.at_risk for packet in model.packets)
    check_uplink(model, model.uplink())


def test_uplink_check_rejects_lost_word():
    model = run(cm.Concentrator(latency=10), 120, accepts=range(10, 100, 5))
    cycles = model.uplink()
    position = next(cycle for cycle, (flag, word) in enumerate(cycles) if word >> 15 and not flag and cycle > 80)
    with pytest.raises((AssertionError, ValueError)):
        check_uplink(model, cycles[:position + 1] + cycles[position + 2:])


# vector files

def test_vectors_match_generator():
    texts, model = make_vectors.render()
    assert not model.inexact()
    for name, text in texts.items():
        assert (ROOT / "tests" / "cases" / name).read_text() == text, f"{name} is stale"


def test_vector_format():
    texts, _ = make_vectors.render()
    check_vector_format(texts[make_vectors.INPUT_FILE], texts[make_vectors.OUTPUT_FILE])
    assert texts[make_vectors.OUTPUT_FILE].split("\n", 1)[0] == f"{make_vectors.LATENCY:04x}"


def test_vector_format_rejects_bad_parity():
    texts, _ = make_vectors.render()
    lines = texts[make_vectors.INPUT_FILE].splitlines()
    bad = f"{int(lines[0], 16) ^ (1 << 387):0100x}"
    with pytest.raises(AssertionError):
        check_vector_format("\n".join([bad] + lines[1:]), texts[make_vectors.OUTPUT_FILE])
