#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# front_cases.py
# Unit cases for pixel input, correction and common mode
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import evp_model as model  # noqa: E402

SIZE = 32
END  = "F" * 40

# Latencies of the units, checked against their localparams by the benches
CM_INPUT_LEAD = 4

# Core resets of the common-mode stream: rows they follow, slots they last
CM_RESET_ROWS  = (120, 260)
CM_RESET_SLOTS = 3


def cm_latency(groups):
    return groups + 5


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}X}\n")


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---- Correction -------------------------------------------------------------

def correct_cases(rng, count):
    samples = [0, 1, 8191, 8192, 16383]
    offsets = [0, 1, 8192, 16383, 16384, 65535]
    gains   = [0, 1, 0x3FFF, 0x4000, 0x4001, 0x8000, 0xFFFF]
    vectors = [(s, (g << 16) | o) for s in samples for o in offsets for g in gains]

    # Products that land on a rounding tie, on either sign
    for _ in range(200):
        gain       = rng.choice([0x2000, 0x4000, 0x6000, 0xA000])
        difference = rng.randrange(-4096, 4096) | 1
        sample     = rng.randrange(0, 16384)
        offset     = sample - difference
        if 0 <= offset <= 0xFFFF:
            vectors.append((sample, (gain << 16) | offset))

    while len(vectors) < count:
        sample = rng.randrange(0, 16384)
        offset = rng.choice([rng.randrange(0, 65536), max(0, sample - rng.randrange(0, 2048))])
        gain   = rng.choice([rng.randrange(0, 65536), 0x4000 + rng.randrange(-4096, 4096)])
        vectors.append((sample, (gain << 16) | offset))

    lines = []
    for sample, word in vectors:
        value = model.correct(sample, word) & 0xFFFF
        lines.append((sample << 48) | (word << 16) | value)
    return lines


# ---- Common mode ------------------------------------------------------------

def row_case(rng, kind):
    """Values of one row and the threshold it is run with."""
    if kind == "wide":
        values = [rng.randrange(-32768, 32768) for _ in range(SIZE)]
    elif kind == "ties":
        values = [rng.randrange(-3, 4) for _ in range(SIZE)]
    elif kind == "low":
        return [-32768] * SIZE, 0
    elif kind == "high":
        return [32767] * SIZE, 0x7FFF
    elif kind == "split":
        values = [-32768] * SIZE
        values[rng.randrange(SIZE)] = 32767
        return values, 0
    elif kind == "extreme":
        # Means close to full scale, where a short reciprocal first fails
        # (N = 28 with a mean above 29,960 for a 24-bit shift).
        count  = rng.choice([28, 28, 31, 32, rng.randrange(1, 33)])
        sign   = rng.choice([1, -1])
        values = [sign * rng.randrange(29000, 32768) for _ in range(count)] + [32767] * (SIZE - count)
        rng.shuffle(values)
        return values, 0x7FFF
    else:
        values = [rng.randrange(-200, 200) + rng.choice([0, 0, 0, 3000]) for _ in range(SIZE)]
    threshold = rng.choice([0x7FFF, 0x8000, 0, rng.randrange(0, 65536),
                            sorted(values)[rng.randrange(SIZE)] & 0xFFFF])
    return values, threshold


def common_mode_cases(rng, lanes, rows):
    groups   = SIZE // lanes
    depth    = CM_INPUT_LEAD + cm_latency(groups)
    slots    = []
    resets   = []
    position = 0

    def slot(valid, good, tag, values=None, threshold=0, flush=0, restart=False, reset=0, held=False):
        nonlocal position
        if restart:
            position = 0
        row, group = divmod(position, groups)
        if held:
            row, group = 0, 0
        else:
            position = (position + 1) % (SIZE * groups)
        if values is None:
            values = [rng.randrange(-32768, 32768) for _ in range(lanes)]
        slots.append(SimpleNamespace(valid=valid, good=good, tag=tag, row=row, group=group,
                                     values=values, threshold=threshold, flush=flush, reset=reset,
                                     check=False, expect=[0] * lanes, reset_index=None))

    # Reset slots, then the inputs that the bench holds through its power-up
    # reset, then the stream again from row 0 group 0
    def core_reset():
        nonlocal position
        resets.append(len(slots))
        for _ in range(CM_RESET_SLOTS):
            slot(0, 0, 0, values=[0] * lanes, reset=1, held=True)
        for _ in range(depth):
            slot(0, 0, 0, values=[0] * lanes, held=True)
        position = 0

    kinds = ["wide", "ties", "low", "high", "split", "extreme", "mixed"]
    tag   = 1
    for number in range(rows):
        kind = kinds[number % len(kinds)] if number < 24 else rng.choice(kinds)

        # Rows begin at group 0 of the running position, as after the input stage
        while position % groups != 0:
            slot(rng.random() < 0.5, 0, tag)

        if rng.random() < 0.1:
            tag = rng.randrange(2)
        values, threshold = row_case(rng, kind)
        good      = int(rng.random() < 0.9)
        start     = len(slots)
        restart   = rng.random() < 0.05
        for group in range(groups):
            slot(1, good, tag, values[group * lanes:(group + 1) * lanes], threshold,
                 restart=restart and group == 0)
        expected = model.common_mode(values, threshold)
        for group in range(groups):
            entry        = slots[start + group]
            entry.check  = True
            entry.expect = expected[group * lanes:(group + 1) * lanes]

        # Core reset inside the next row, with this row still in flight
        if number in CM_RESET_ROWS:
            for _ in range(rng.randrange(groups)):
                slot(1, 1, tag)
            core_reset()
            continue

        # Broken rows, gaps and restarts between complete rows
        event = rng.random()
        if event < 0.15:
            for _ in range(rng.randrange(1, groups)):
                slot(1, 1, tag)
            slot(1, 1, tag, restart=True)
        elif event < 0.25:
            for _ in range(rng.randrange(1, 3 * groups)):
                slot(0, 0, tag)
        elif event < 0.32:
            slot(1, 1, tag)
            slot(0, 0, tag)
            slot(1, 0, tag)
        if rng.random() < 0.04:
            slots[-1].flush = 1

    for _ in range(depth + 8):
        slot(0, 0, 0)

    # A row is good when its last group arrives good, exactly GROUPS-1-g later
    for index, entry in enumerate(slots):
        ahead = index + groups - 1 - entry.group
        last  = slots[ahead] if ahead < len(slots) else None
        entry.row_good = int(last is not None and last.group == groups - 1 and
                             last.row == entry.row and bool(last.good))
        flushed = any(slots[i].flush for i in range(index, min(index + depth, len(slots))))
        entry.tag_out = int(entry.tag and not flushed)

    # Metadata is reset at once, without a clock edge (specification 6.4,
    # 6.5). Until the first slot after the release arrives, the outputs must
    # match those n cycles after the power-up reset, which had the same inputs.
    for start in resets:
        release = start + CM_RESET_SLOTS
        for index in range(start - depth + 1, release):
            slots[index].check       = False
            slots[index].reset_index = max(0, index + depth - release)

    stimulus = []
    expect   = []
    for entry in slots:
        data = 0
        for lane, value in enumerate(entry.values):
            data |= (value & 0xFFFF) << (16 * lane)
        word = data | (entry.threshold << 128) | (entry.group << 144) | (entry.row << 147)
        word |= (entry.good << 152) | (entry.tag << 153) | (entry.valid << 154) | (entry.flush << 155)
        word |= entry.reset << 156
        stimulus.append(word)

        data = 0
        for lane, value in enumerate(entry.expect):
            data |= (value & 0xFFFF) << (16 * lane)
        data |= (int(entry.check) << 128) | (entry.row_good << 129) | (entry.tag_out << 130)
        if entry.reset_index is not None:
            data |= (1 << 131) | (entry.reset_index << 132)
        expect.append(data)
    return stimulus, expect


# ---- Pixel input ------------------------------------------------------------

class Stream:
    def __init__(self, rng, lanes):
        self.rng    = rng
        self.lanes  = lanes
        self.groups = SIZE // lanes
        self.cycles = []
        self.acquire = 1
        self.frames  = 3

    def add(self, valid, sof, sor, flush=0):
        data = self.rng.getrandbits(14 * self.lanes)
        self.cycles.append(SimpleNamespace(valid=valid, sof=sof, sor=sor, data=data, flush=flush,
                                           acquire=self.acquire, frames=self.frames))

    def frame(self, length=None, drop=None, sor_flip=None, first_sor=1):
        total = SIZE * self.groups if length is None else length
        for index in range(total):
            valid = 0 if index == drop else 1
            sor   = int(index % self.groups == 0)
            if index == 0:
                sor = first_sor
            if index == sor_flip:
                sor ^= 1
            self.add(valid, int(index == 0), sor)

    def idle(self, count):
        for _ in range(count):
            self.add(0, self.rng.randrange(2), self.rng.randrange(2))

    def stray(self, count):
        for _ in range(count):
            self.add(1, 0, self.rng.randrange(2))


def pixel_in_reference(cycles, groups):
    """Slot-level stream rules. The slot of pin cycle c meets the control inputs of c+1."""
    frame_groups = SIZE * groups
    outputs = []
    frames  = []
    current = None
    count   = 0
    pending = 0

    for index, pins in enumerate(cycles):
        control = cycles[index + 1] if index + 1 < len(cycles) else pins
        out = SimpleNamespace(valid=pins.valid, tag=0, good=0, row=0, group=0, data=pins.data,
                              partial=0, last_ended=0, check_position=0, check_tag=pins.valid)

        partial = 0 if control.flush else pending
        pending = 0
        if control.flush:
            count = 0
            if current is not None:
                current.tagged = False
                current.last   = False

        def end(frame, error, at):
            nonlocal current
            frame.error = error
            frame.end   = at
            current     = None
            if not control.flush and frame.last:
                out.last_ended = 1

        if pins.valid and pins.sof:
            if current is not None:
                if current.tagged and not control.flush:
                    partial = 1
                end(current, True, index)
            tagged = bool(control.acquire) and count < control.frames and not control.flush
            if tagged:
                count += 1
            frame = SimpleNamespace(start=index, tagged=tagged, last=tagged and count == control.frames,
                                    good=0, error=False, end=None, position=0)
            frames.append(frame)
            current   = frame
            out.tag   = int(tagged)
            out.good  = pins.sor
            if pins.sor:
                frame.good     = 1
                frame.position = 1
                out.check_position = 1
            else:
                if tagged:
                    pending = 1
                end(frame, True, index)
        elif current is not None:
            row, group = divmod(current.position, groups)
            out.tag = int(current.tagged)
            if not pins.valid or pins.sor != int(group == 0):
                if current.tagged and not control.flush:
                    partial = 1
                end(current, True, index)
            else:
                out.good  = 1
                out.row   = row
                out.group = group
                out.check_position = 1
                current.good     += 1
                current.position += 1
                if current.position == frame_groups:
                    end(current, False, index)

        out.partial     = partial
        out.frame_count = count
        outputs.append(out)

    return outputs, frames


def model_frames(cycles, frames_setting):
    """Frame-level stream rules of the reference model, with tagging always open."""
    acquisition = model.Acquisition([0] * model.TABLE_WORDS, SimpleNamespace(frames=frames_setting))
    acquisition.state      = "acquire"
    acquisition.start_line = -model.START_TAG_OPEN
    acquisition.evaluate   = lambda frame: None
    for index, pins in enumerate(cycles):
        acquisition.group(index, model.Line(valid=pins.valid, sof=pins.sof, sor=pins.sor))
    return acquisition


def pixel_in_cases(rng, lanes):
    groups = SIZE // lanes
    stream = Stream(rng, lanes)
    full   = SIZE * groups

    # Three tagged frames back to back, then an untagged one
    stream.idle(5)
    stream.frame()
    stream.frame()
    stream.frame()
    stream.frame()

    # Gaps, stray groups outside a frame, early sof, valid low, misplaced sor
    stream.idle(7)
    stream.stray(6)
    stream.frame(length=57)
    stream.frame(drop=40)
    stream.stray(3)
    stream.idle(2)
    stream.frame(sor_flip=2 * groups)
    stream.frame(sor_flip=groups + 1)
    stream.frame(first_sor=0)
    stream.frame(length=1)
    stream.frame(length=1)
    stream.frame(length=2)
    stream.frame(length=full - 1)
    stream.frame()

    # This part is compared with the reference model frame by frame
    checked = len(stream.cycles)

    # New acquisition after a flush, the last frame ends at its first error
    stream.frames = 2
    stream.idle(3)
    stream.cycles[-2].flush = 1
    stream.frame()
    stream.frame(drop=77)
    stream.frame()

    # Last frame fails at its own first group while the old frame is open
    stream.frames = 2
    stream.idle(2)
    stream.cycles[-1].flush = 1
    stream.frame(length=30)
    stream.frame(first_sor=0)
    stream.frame()

    # Flush inside a tagged frame, acquire low, FRAMES = 0
    stream.frames = 4
    stream.idle(2)
    stream.cycles[-1].flush = 1
    stream.frame(length=60)
    stream.cycles[-10].flush = 1
    stream.frame()
    stream.acquire = 0
    stream.frame()
    stream.acquire = 1
    stream.frames  = 0
    stream.frame()

    # Random stream
    stream.frames = 5
    stream.idle(1)
    stream.cycles[-1].flush = 1
    for _ in range(3000):
        choice = rng.random()
        if choice < 0.01:
            stream.frame(length=rng.randrange(1, full + 1), first_sor=int(rng.random() < 0.8))
        elif choice < 0.03:
            stream.add(1, 1, rng.randrange(2))
        elif choice < 0.06:
            stream.add(0, 0, 0)
        else:
            stream.add(1, 0, int(rng.random() < 1 / groups))
        if rng.random() < 0.002:
            stream.cycles[-1].flush = 1
        if rng.random() < 0.002:
            stream.acquire ^= 1
    stream.frame()
    stream.idle(8)

    outputs, frames = pixel_in_reference(stream.cycles, groups)

    if lanes == model.LANES:
        acquisition = model_frames(stream.cycles[:checked], 3)
        mine = [frame for frame in frames if frame.start < checked]
        theirs = acquisition.frames
        if len(mine) != len(theirs):
            raise SystemExit(f"reference has {len(mine)} frames, the model {len(theirs)}")
        for ours, other in zip(mine, theirs):
            same = (ours.start == other.line and ours.tagged == other.tagged and
                    ours.good == other.good and ours.error == other.error and
                    (ours.end is None or ours.end == other.end_line))
            if not same:
                raise SystemExit(f"frame at line {ours.start} differs from the model")

    stimulus = []
    expect   = []
    for pins, out in zip(stream.cycles, outputs):
        word = pins.data | (pins.sor << 112) | (pins.sof << 113) | (pins.valid << 114)
        word |= (pins.flush << 115) | (pins.acquire << 116) | (pins.frames << 128)
        stimulus.append(word)
        word = out.data | (out.valid << 112) | (out.tag << 113) | (out.good << 114)
        word |= (out.row << 115) | (out.group << 120) | (out.partial << 123) | (out.last_ended << 124)
        word |= (out.check_position << 125) | (out.check_tag << 126) | (out.frame_count << 128)
        expect.append(word)
    return stimulus, expect


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write unit cases for the front of the pipeline.")
    parser.add_argument("unit", choices=["correct", "common_mode", "pixel_in"])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lanes", type=int, default=8, choices=[4, 8])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    if arguments.unit == "correct":
        stimulus = correct_cases(rng, 4000)
        expect   = None
        digits   = 16
    elif arguments.unit == "common_mode":
        stimulus, expect = common_mode_cases(rng, arguments.lanes, 400)
        digits = 40
    else:
        stimulus, expect = pixel_in_cases(rng, arguments.lanes)
        digits = 36

    # Each file ends with a line of F, which no case line can be.
    write_hex(arguments.out / f"{arguments.unit}_stimulus.hex", stimulus + [int(END[:digits], 16)], digits)
    if expect is not None:
        write_hex(arguments.out / f"{arguments.unit}_expect.hex", expect + [int(END[:digits], 16)], digits)
    print(f"{arguments.unit}: {len(stimulus)} lines in {arguments.out}")


if __name__ == "__main__":
    main()
