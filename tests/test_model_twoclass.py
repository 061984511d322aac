import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import conc_model as cm

EMPTY = (cm.EMPTY_RECORD,) * cm.CHIPS


def stubs_record(*stubs):
    slots = list(stubs) + [cm.EMPTY_SLOT] * (2 - len(stubs))
    return cm.make_record(slots[0], slots[1])


def crossing(stubs_by_chip):
    return tuple(stubs_record(*stubs_by_chip.get(chip, ())) for chip in range(cm.CHIPS))


def random_crossing(source, density):
    def slot():
        if source.random() < density:
            return cm.make_stub(source.randrange(255), source.randrange(-8, 8))
        return cm.EMPTY_SLOT
    return tuple(cm.make_record(slot(), slot()) for _ in range(cm.CHIPS))


def counters(model, name):
    return [model.counter(f"{name}{chip}") for chip in range(cm.CHIPS)]


def two_class(class_low=cm.CLASS_RESET, class_high=cm.CLASS_RESET):
    model = cm.Concentrator(latency=20, two_class=True)
    model.write_register(cm.REGISTERS["CLASS_LOW"], class_low)
    model.write_register(cm.REGISTERS["CLASS_HIGH"], class_high)
    return model


# classes

@pytest.mark.parametrize("bend, threshold, high", [
    (-8, 7, False),
    (-8, 8, True),
    (7, 7, True),
    (7, 6, False),
    (0, 0, True),
    (-1, 0, False),
])
def test_class_of_bend(bend, threshold, high):
    assert cm.stub_high(cm.make_stub(3, bend), threshold) == high


def test_thresholds_by_chip():
    assert cm.class_thresholds(0x3210, 0x7654) == list(range(8))


# window order and drops

def test_reset_thresholds_give_base_windows():
    source = random.Random(11)
    base = cm.Concentrator(latency=20)
    model = two_class()
    for index in range(160):
        records = random_crossing(source, [0.1, 0.6, 1.0][index // 8 % 3])
        base.crossing(records)
        model.crossing(records)
    assert len(model.frames) == len(base.frames) == 20
    for ours, theirs in zip(model.frames, base.frames):
        assert ours.entries == theirs.entries
        assert ours.header == theirs.header | cm.ORDER_FLAG
    assert counters(model, "TRUNC_COUNT") == counters(base, "TRUNC_COUNT")
    assert counters(model, "HIGH_DROPS") == counters(model, "TRUNC_COUNT")
    assert sum(counters(model, "TRUNC_COUNT")) > 0


def test_high_class_first_in_window_order():
    # chip 2 has threshold 1, so its bend 5 stub is low class
    thresholds = 0xF1FF
    records = [crossing({0: [cm.make_stub(1, 0)], 2: [cm.make_stub(2, 5), cm.make_stub(3, -1)]}),
               crossing({1: [cm.make_stub(4, -8)], 2: [cm.make_stub(5, 2)]})] + [EMPTY] * 6
    window = cm.fill_window_two_class(records, cm.class_thresholds(thresholds, cm.CLASS_RESET))
    fields = [cm.entry_fields(entry)[:3] for entry in window.entries]
    assert fields == [(0, 0, 1), (0, 2, 3), (1, 1, 4), (0, 2, 2), (1, 2, 5)]
    assert not window.truncated


def test_low_class_pushed_out_by_later_high_class():
    # ten low-class stubs in offset 0, then ten high-class stubs in offset 1
    low = {chip: [cm.make_stub(chip, 6), cm.make_stub(chip + 8, 6)] for chip in range(5)}
    high = {chip: [cm.make_stub(chip, 1), cm.make_stub(chip + 8, 1)] for chip in range(5)}
    model = two_class(0x2222, 0x2222)
    model.crossing(crossing(low))
    assert counters(model, "TRUNC_COUNT") == [0] * 8
    model.crossing(crossing(high))
    assert counters(model, "TRUNC_COUNT") == [0, 0, 0, 2, 2, 0, 0, 0]
    assert counters(model, "HIGH_DROPS") == [0] * 8
    for _ in range(6):
        model.crossing(EMPTY)
    frame = model.frames[0]
    assert frame.n == 16 and frame.truncated
    assert [cm.entry_fields(entry)[0] for entry in frame.entries] == [1] * 10 + [0] * 6
    assert cm.decode_frame_header(frame.header, two_class=True) == cm.FrameHeader(16, True, 0)


def test_high_class_overflow_drops_every_low_class_stub():
    full = {chip: [cm.make_stub(chip, 0), cm.make_stub(chip + 8, -3)] for chip in range(cm.CHIPS)}
    model = two_class(0x2222, 0x2222)
    model.crossing(crossing(full))
    assert counters(model, "TRUNC_COUNT") == [0] * 8
    model.crossing(crossing(full))
    assert counters(model, "TRUNC_COUNT") == [2] * 8
    assert counters(model, "HIGH_DROPS") == [0] * 8
    model.crossing(crossing(full))
    assert counters(model, "TRUNC_COUNT") == [4] * 8
    assert counters(model, "HIGH_DROPS") == [1] * 8
    for _ in range(5):
        model.crossing(EMPTY)
    assert [cm.entry_fields(entry)[3] for entry in model.frames[0].entries] == [0] * 16


def test_threshold_write_applies_from_next_crossing():
    stubs = crossing({0: [cm.make_stub(9, 4)], 1: [cm.make_stub(8, 0)]})
    model = two_class()
    model.crossing(stubs)
    model.write_register(cm.REGISTERS["CLASS_LOW"], 0xFFF3)
    model.crossing(stubs)
    for _ in range(6):
        model.crossing(EMPTY)
    order = [cm.entry_fields(entry)[:2] for entry in model.frames[0].entries]
    assert order == [(0, 0), (0, 1), (1, 1), (1, 0)]


def test_resync_keeps_counted_drops():
    full = {chip: [cm.make_stub(chip, 0), cm.make_stub(chip + 8, 5)] for chip in range(cm.CHIPS)}
    model = two_class(0x2222, 0x2222)
    model.crossing(crossing(full))
    model.crossing(crossing(full))
    model.crossing(EMPTY, cm.fc_command(resync=True))
    assert counters(model, "TRUNC_COUNT") == [2] * 8
    assert not model.frames


# registers and header

def test_registers():
    model = cm.Concentrator(two_class=True)
    assert model.read_register(cm.REGISTERS["VERSION"]) == 0x0202
    assert model.read_register(cm.REGISTERS["CLASS_LOW"]) == 0xFFFF
    assert model.read_register(cm.REGISTERS["CLASS_HIGH"]) == 0xFFFF
    model.write_register(cm.REGISTERS["CLASS_HIGH"], 0x1234)
    assert model.read_register(cm.REGISTERS["CLASS_HIGH"]) == 0x1234
    model.counters["HIGH_DROPS3"] = 7
    assert model.read_register(cm.REGISTERS["HIGH_DROPS3"]) == 7
    model.write_register(cm.REGISTERS["HIGH_DROPS3"], 0x5555)
    assert model.read_register(cm.REGISTERS["HIGH_DROPS3"]) == 0


def test_base_keeps_reserved_registers():
    model = cm.Concentrator()
    for name in ("CLASS_LOW", "CLASS_HIGH", "HIGH_DROPS0", "HIGH_DROPS7"):
        model.write_register(cm.REGISTERS[name], 0x1234)
        assert model.read_register(cm.REGISTERS[name]) == 0
    assert model.read_register(cm.REGISTERS["VERSION"]) == 0x0102


def test_order_bit_in_header():
    assert cm.decode_frame_header(0x0205, two_class=True) == cm.FrameHeader(0, False, 5)
    with pytest.raises(ValueError):
        cm.decode_frame_header(0x0005, two_class=True)
    with pytest.raises(ValueError):
        cm.decode_frame_header(0x0205)


# front-end port mask

def test_masked_chip_neither_enters_nor_pushes_out():
    # chip 6 is low class at threshold 0 and fills every stub slot; chip 1 sends high-class stubs
    source = random.Random(31)
    rows = []
    for index in range(64):
        stubs = {6: (cm.make_stub(index, 5), cm.make_stub(index + 1, -6))}
        if index % 3 == 0:
            stubs[1] = (cm.make_stub(source.randrange(255), 0),)
        if index % 5 == 0:
            stubs[4] = (cm.make_stub(source.randrange(255), 1), cm.make_stub(source.randrange(255), 7))
        rows.append(crossing(stubs))
    masked = two_class(0xFFFF, 0xF0FF)
    masked.write_register(cm.REGISTERS["FE_MASK"], 1 << 6)
    plain = two_class(0xFFFF, 0xF0FF)
    for index, row in enumerate(rows):
        masked.crossing(row)
        plain.crossing(row if index == 0 else row[:6] + (cm.MASKED_RECORD,) + row[7:])
    assert masked.frame_words() == plain.frame_words()
    assert masked.counters == plain.counters
    assert masked.counter("TRUNC_COUNT6") == 0 and masked.counter("HIGH_DROPS6") == 0
    unmasked = two_class(0xFFFF, 0xF0FF)
    for row in rows:
        unmasked.crossing(row)
    assert unmasked.counter("TRUNC_COUNT6") > 0


def test_masked_high_class_chip_counts_no_high_drops():
    # every chip sends two high-class stubs in every crossing; chip 0 masked from crossing 1
    full = {chip: (cm.make_stub(chip, 0), cm.make_stub(chip + 8, 0)) for chip in range(cm.CHIPS)}
    model = two_class()
    model.write_register(cm.REGISTERS["FE_MASK"], 0x01)
    for _ in range(16):
        model.crossing(crossing(full))
    high = counters(model, "HIGH_DROPS")
    # crossing 0 is unmasked and fills the window alone; afterwards chip 0 is absent
    assert high[0] == 0 and high[1:] == [2 * 7 + 2 * 6, *[2 * 7 + 2 * 7] * 6]
    assert counters(model, "TRUNC_COUNT") == high
