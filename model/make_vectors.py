#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import conc_model as cm

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
INPUT_FILE = "model_in.hex"
OUTPUT_FILE = "model_out.hex"

SEED = 7321
LATENCY = 20
CROSSINGS = 437

EMPTY_CROSSING = 60
FULL_CROSSING = 90
BURST = [150, 151, 152, 153, 154, 155, 157, 158]
CROSSING_RESET_AT = 203
RESYNC_AT = 333

STUB_DENSITY = 0.08
CLUSTER_DENSITY = 0.35
DENSE_WINDOWS = {3: 0.22, 9: 0.3, 17: 0.18, 24: 0.25}
EMPTY_WINDOWS = {5}
SPARSE_CROSSINGS = range(312, RESYNC_AT)


def window_of(crossing):
    if crossing < RESYNC_AT:
        return crossing // cm.WINDOW_CROSSINGS
    # windows after the resync are numbered from 100, so none is dense or empty
    return 100 + (crossing - RESYNC_AT) // cm.WINDOW_CROSSINGS


class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def below(self, limit):
        return int(self.rng.random() * limit)

    def chance(self, probability):
        return self.rng.random() < probability

    def empty_slot(self):
        # empty slots keep random low bits, which must not matter
        return cm.make_slot(cm.EMPTY_STRIP, self.below(16))

    def filled_slot(self):
        return cm.make_slot(self.below(cm.EMPTY_STRIP), self.below(16))

    def slot(self, density):
        return self.filled_slot() if self.chance(density) else self.empty_slot()

    def record(self, stub_density, cluster_density):
        return cm.make_record(
            self.slot(stub_density),
            self.slot(stub_density),
            self.slot(cluster_density),
            self.slot(cluster_density),
        )

    def gaps(self, start, stop, shortest, longest):
        crossings = []
        crossing = start
        while crossing < stop:
            crossings.append(crossing)
            crossing += shortest + self.below(longest - shortest + 1)
        return crossings


def records_of(source, crossing):
    if crossing == EMPTY_CROSSING:
        return [cm.make_record(*(source.empty_slot() for _ in range(4))) for _ in range(cm.CHIPS)]
    if crossing == FULL_CROSSING:
        return [cm.make_record(*(source.filled_slot() for _ in range(4))) for _ in range(cm.CHIPS)]
    window = window_of(crossing)
    if window in EMPTY_WINDOWS:
        stub_density = 0.0
    elif crossing in SPARSE_CROSSINGS:
        stub_density = 0.03
    else:
        stub_density = DENSE_WINDOWS.get(window, STUB_DENSITY)
    return [source.record(stub_density, CLUSTER_DENSITY) for _ in range(cm.CHIPS)]


def accept_crossings(source):
    fixed = {4, 11, 19, EMPTY_CROSSING + LATENCY, FULL_CROSSING + LATENCY, CROSSING_RESET_AT, RESYNC_AT}
    fixed.update(range(22, 53, 3))
    fixed.update(BURST)
    fixed.update([RESYNC_AT + 17, RESYNC_AT + 18])
    spread = source.gaps(56, 140, 3, 12) + source.gaps(168, 244, 4, 12) + source.gaps(RESYNC_AT + 3, 392, 3, 9)
    # random accepts keep the trigger rule against the fixed ones
    for crossing in spread:
        if all(abs(crossing - other) >= 3 for other in fixed):
            fixed.add(crossing)
    return fixed


def stimulus(seed=SEED):
    source = Source(seed)
    accepts = accept_crossings(source)
    crossings = []
    for crossing in range(CROSSINGS):
        records = records_of(source, crossing)
        command = cm.fc_command(
            accept=crossing in accepts,
            crossing_reset=crossing == CROSSING_RESET_AT,
            resync=crossing == RESYNC_AT,
        )
        crossings.append((records, command))
    return crossings


def run_case(crossings):
    model = cm.Concentrator(latency=LATENCY)
    model.run(crossings)

    # The resync at RESYNC_AT cuts the uplink from its cycle s + 3. The window
    # filling then (crossings 328 to 332) gives no frame, and the frame of
    # crossings 320 to 327 loses positions 13 to 23. The expected frame words
    # therefore have no frame for the discarded window, and the readout stream
    # goes straight on with the accept that came with the resync. This holds
    # only if the cut misses stub words and every earlier packet is certainly
    # sent before it, so random accepts stop at crossing 244 and inexact()
    # reports any packet or stub word at risk.
    problems = model.inexact()
    if model.flushed:
        problems.append(f"{len(model.flushed)} accepts flushed by the resync")
    if model.counter("DERAND_OVERFLOWS") or model.counter("TAG_ERRORS"):
        problems.append("overflow or tag error in the case")
    if problems:
        raise SystemExit("case is not exact:\n  " + "\n  ".join(problems))
    return model


def input_lines(crossings):
    lines = []
    for records, command in crossings:
        value = command << 384
        for port, record in enumerate(records):
            value |= record << (48 * port)
        lines.append(f"{value:0100x}")
    return lines


def output_words(model):
    frames = model.frame_words()
    readout = model.readout_words()
    if max(len(frames), len(readout)) > cm.WORD_MASK:
        raise SystemExit("case too long for 16-bit word counts")
    return [model.latency, len(frames)] + frames + [len(readout)] + readout


def render(seed=SEED):
    crossings = stimulus(seed)
    model = run_case(crossings)
    texts = {
        INPUT_FILE: "\n".join(input_lines(crossings)) + "\n",
        OUTPUT_FILE: "\n".join(f"{word:04x}" for word in output_words(model)) + "\n",
    }
    return texts, model


def summary(model):
    frames = [frame for frame in model.frames if not frame.lost]
    kinds = {}
    for packet in model.packets:
        kinds[packet.kind] = kinds.get(packet.kind, 0) + 1
    waits = sorted({packet.wait for packet in model.packets})
    lines = [
        f"crossings {model.index}, latency {model.latency}",
        f"frames {len(frames)} sent, {sum(frame.lost for frame in model.frames)} lost to the resync, "
        f"{sum(frame.truncated for frame in frames)} truncated, {sum(frame.n == 0 for frame in frames)} empty",
        f"frame words {len(model.frame_words())}, readout words {len(model.readout_words())}",
        f"packets {len(model.packets)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
        f"drops {len(model.dropped)}, waits {waits}",
        f"packet lengths {sorted({packet.length for packet in model.packets})}",
        "counters " + ", ".join(f"{name} {value}" for name, value in model.counters.items() if value),
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()

    texts, model = render()
    print(summary(model))

    if args.check:
        stale = [name for name, text in texts.items() if (args.out / name).read_text() != text]
        if stale:
            raise SystemExit("differs: " + ", ".join(stale))
        return
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)


if __name__ == "__main__":
    main()
