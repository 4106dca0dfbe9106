#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# window_cases.py
# Stimulus and expected events for the window testbench
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from evp_model import GROUPS, LANES, SIZE, window_events  # noqa: E402

# ---- Stream layout ----------------------------------------------------------

# window_stimulus.hex holds one slot per cycle, then an end line with F in
# bits 183:180. window_expect.hex holds the expected output of each slot.
#
#   stimulus   127:0    cm_data            expect   127:0    ev_energy
#              132:128  cm_row                      135:128  ev_valid
#              137:136  cm_group                    140:136  ev_row
#              143:140  row_good, good, tag, valid  145:144  ev_group
#              159:144  hit_threshold
#              175:160  share_threshold
#              178:176  run, flush, sum_mode

# A flush drops every slot that is still inside the window pipeline.
WINDOW_LATENCY = GROUPS + 5

LOW  = -32768
HIGH = 32767

STIMULUS_END = 0xF


class Slot:
    def __init__(self, data, row=0, group=0, valid=0, tag=0, good=0, row_good=0):
        self.data     = data
        self.row      = row
        self.group    = group
        self.valid    = valid
        self.tag      = tag
        self.good     = good
        self.row_good = row_good
        self.flush    = 0
        self.config   = None
        self.lanes    = 0
        self.energy   = [0] * LANES


class Frame:
    def __init__(self, image, tagged=1, rows_good=SIZE):
        self.image     = image
        self.tagged    = tagged
        self.rows_good = rows_good
        self.slots     = []


class Stream:
    def __init__(self, generator):
        self.random = generator
        self.slots  = []
        self.frames = []
        self.config = (0x7FFF, 0x7FFF, 0)

    def noise(self):
        return [self.random.randint(LOW, HIGH) for _ in range(LANES)]

    def configure(self, hit, share, sum_mode):
        self.config = (hit & 0xFFFF, share & 0xFFFF, sum_mode)

    def push(self, slot):
        slot.config = self.config
        self.slots.append(slot)
        return slot

    # ---- Gaps and stray slots ----

    def gap(self, count, busy=False):
        for _ in range(count):
            slot = Slot(self.noise(), self.random.randrange(SIZE), self.random.randrange(GROUPS))
            if busy:
                slot.tag      = self.random.randint(0, 1)
                slot.row_good = self.random.randint(0, 1)
                slot.good     = self.random.randint(0, 1)
            self.push(slot)

    def forged(self, row, row_step=0, group_step=0, valid=1):
        """Row-good slots that claim a row which never arrived."""
        for group in range(GROUPS):
            self.push(Slot(self.noise(), (row + row_step) % SIZE, (group + group_step) % GROUPS,
                           valid=valid, tag=1, good=1, row_good=1))

    def outside(self, count):
        for _ in range(count):
            self.push(Slot(self.noise(), self.random.randrange(SIZE),
                           self.random.randrange(GROUPS), valid=1))

    # ---- Frames ----

    def frame(self, image, tagged=1, rows_good=SIZE, cut_group=0, cut="error"):
        """Send rows_good good rows, then cut the frame inside the next row.

        cut "error" sends cut_group good groups, one invalid error cycle and
        bad groups up to the end of that row. cut "bad" does the same with a
        valid bad group. cut "sof" stops after cut_group groups, so the next
        frame must follow at once.
        """
        frame = Frame(image, tagged, rows_good)
        self.frames.append(frame)

        for row in range(SIZE):
            if row > rows_good:
                break
            for group in range(GROUPS):
                data = image[row][group * LANES:(group + 1) * LANES]
                slot = Slot(list(data), row, group, valid=1, tag=tagged, good=1,
                            row_good=int(row < rows_good))
                if row == rows_good:
                    if cut == "sof" and group == cut_group:
                        break
                    if group == cut_group:
                        slot.valid = int(cut == "bad")
                        slot.good  = 0
                    elif group > cut_group:
                        slot.good  = 0
                        slot.valid = self.random.randint(0, 1)
                frame.slots.append(self.push(slot))
        return frame

    # ---- Expected events ----

    def evaluate(self):
        for frame in self.frames:
            if not frame.tagged or not frame.slots:
                continue
            hit, share, sum_mode = frame.slots[0].config
            for slot in frame.slots:
                if slot.config != frame.slots[0].config:
                    raise ValueError("configuration changed inside a frame")
            image = [list(row) for row in frame.image]
            for row in range(frame.rows_good + 1, SIZE):
                image[row] = [0] * SIZE
            position = {(slot.row, slot.group): slot for slot in frame.slots}
            for row, col, energy in window_events(image, hit, share, sum_mode):
                if row >= frame.rows_good:
                    continue
                if row < SIZE - 1 and row + 1 >= frame.rows_good:
                    continue
                slot = position[(row, col // LANES)]
                slot.lanes |= 1 << (col % LANES)
                slot.energy[col % LANES] = energy

        for index, slot in enumerate(self.slots):
            if slot.flush:
                for dropped in self.slots[max(0, index - WINDOW_LATENCY + 1):index + 1]:
                    dropped.lanes = 0

    # ---- Files ----

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "window_stimulus.hex"), "w") as stimulus, \
             open(os.path.join(directory, "window_expect.hex"), "w") as expect:
            for slot in self.slots:
                hit, share, sum_mode = slot.config
                word = 0
                for lane, value in enumerate(slot.data):
                    word |= (value & 0xFFFF) << (16 * lane)
                word |= slot.row << 128
                word |= slot.group << 136
                word |= (slot.valid | slot.tag << 1 | slot.good << 2 | slot.row_good << 3) << 140
                word |= hit << 144
                word |= share << 160
                word |= (sum_mode | slot.flush << 1 | 1 << 2) << 176
                stimulus.write(f"{word:046X}\n")

                word = 0
                for lane, energy in enumerate(slot.energy):
                    word |= energy << (16 * lane)
                word |= slot.lanes << 128
                word |= slot.row << 136
                word |= slot.group << 144
                expect.write(f"{word:037X}\n")
            stimulus.write(f"{STIMULUS_END << 180:046X}\n")


# ---- Images -----------------------------------------------------------------

def flat(level):
    return [[level] * SIZE for _ in range(SIZE)]


def noisy(generator, spread):
    return [[generator.randint(-spread, spread) for _ in range(SIZE)] for _ in range(SIZE)]


def uniform(generator):
    return [[generator.randint(LOW, HIGH) for _ in range(SIZE)] for _ in range(SIZE)]


def splash(image, generator, row, col, peak, share):
    """Put a peak at (row, col) and some charge around it, below the peak."""
    image[row][col] = peak
    for row_step in (-1, 0, 1):
        for col_step in (-1, 0, 1):
            other_row = row + row_step
            other_col = col + col_step
            if (row_step, col_step) == (0, 0):
                continue
            if not (0 <= other_row < SIZE and 0 <= other_col < SIZE):
                continue
            choice = generator.random()
            if choice < 0.4:
                image[other_row][other_col] = generator.randint(share, max(share, peak // 2))
            elif choice < 0.6:
                image[other_row][other_col] = generator.randint(-200, share - 1)


def borders(generator):
    """Peaks on every corner, every edge and across the lane boundary."""
    image = noisy(generator, 50)
    places = [(0, 0), (0, 31), (31, 0), (31, 31),
              (0, 12), (0, 23), (31, 4), (31, 20),
              (9, 0), (21, 0), (6, 31), (26, 31),
              (4, 7), (4, 16), (12, 8), (12, 23), (17, 15), (17, 24), (24, 7), (24, 16)]
    for row, col in places:
        splash(image, generator, row, col, generator.randint(2000, 9000), 300)
    return image


def pairs(generator):
    """Peak pairs two pixels apart, which meet on shared neighbours."""
    image = noisy(generator, 50)

    def pair(first, second, middle_value=600):
        image[first[0]][first[1]]   = generator.randint(2500, 4000)
        image[second[0]][second[1]] = generator.randint(2500, 4000)
        for row in range(min(first[0], second[0]), max(first[0], second[0]) + 1):
            for col in range(min(first[1], second[1]), max(first[1], second[1]) + 1):
                if (row, col) not in (first, second):
                    image[row][col] = generator.randint(middle_value - 200, middle_value + 200)

    image[10][5] = 3000
    image[10][6] = 600
    image[10][7] = 2800
    pair((3, 20), (5, 20))
    pair((20, 3), (22, 5))
    pair((20, 12), (22, 10))
    pair((14, 6), (14, 8))
    pair((14, 15), (14, 17))
    pair((25, 7), (27, 9))
    pair((25, 8), (27, 6))
    pair((7, 23), (9, 23))
    pair((1, 30), (3, 31))
    pair((29, 0), (30, 2))
    pair((17, 29), (18, 31))
    pair((6, 14), (7, 16))
    pair((6, 1), (7, 3))
    return image


def wraps(generator):
    """Peaks at both ends of neighbouring rows, which must never meet."""
    image = noisy(generator, 40)
    for row in (2, 9, 16, 23, 30):
        for col in (0, 1, 30, 31):
            image[row][col] = generator.randint(600, 900)
            image[row - 1][col] = generator.randint(600, 900)
        image[row][1]      = generator.randint(3000, 5000)
        image[row - 1][31] = generator.randint(3000, 5000)
        image[row][30]     = generator.randint(3000, 5000)
        image[row + 1][0]  = generator.randint(3000, 5000)
    return image


def crowded(generator, share):
    """A lattice of peaks two pixels apart, so neighbours touch up to four."""
    image = noisy(generator, 30)
    for row in range(0, SIZE, 2):
        for col in range(0, SIZE, 2):
            image[row][col] = generator.randint(1500, 6000)
    for row in range(SIZE):
        for col in range(SIZE):
            if row % 2 or col % 2:
                image[row][col] = generator.randint(share - 100, share + 400)
    return image


def extremes_low():
    """Flat minimum with a few small peaks: padding must never count."""
    image = flat(LOW)
    for row, col in ((0, 16), (31, 9), (15, 0), (16, 31), (0, 31), (31, 0), (8, 7), (8, 9)):
        image[row][col] = 1995
    return image


def extremes_high():
    """Peaks at the maximum value whose later neighbours equal them."""
    image = flat(HIGH - 1)
    for row, col in ((0, 0), (5, 7), (12, 15), (20, 8), (31, 30), (30, 31), (18, 0)):
        image[row][col] = HIGH
        for row_step, col_step in ((0, 1), (1, -1), (1, 0), (1, 1)):
            other_row = row + row_step
            other_col = col + col_step
            if 0 <= other_row < SIZE and 0 <= other_col < SIZE:
                image[other_row][other_col] = HIGH
    return image


def plateaus(generator):
    """Equal pairs in every direction: only the earlier pixel is a peak."""
    image = noisy(generator, 40)
    for row, col, row_step, col_step in ((2, 3, 0, 1), (2, 7, 0, 1), (5, 15, 1, 0), (5, 8, 1, 0),
                                         (9, 4, 1, 1), (9, 7, 1, 1), (13, 12, 1, -1), (13, 8, 1, -1),
                                         (18, 0, 1, 0), (18, 31, 1, 0), (30, 23, 1, 1), (0, 16, 1, -1),
                                         (22, 20, 1, 0), (26, 2, 0, 1), (26, 31, 1, -1)):
        value = generator.randint(1200, 5000)
        image[row][col] = value
        image[row + row_step][col + col_step] = value
    return image


def deep():
    """Lone pixels one step above a flat minimum, for the most negative sum."""
    image = flat(LOW)
    for row, col in ((3, 3), (3, 12), (10, 7), (10, 11), (20, 20), (27, 15), (14, 24)):
        image[row][col] = LOW + 1
    return image


def sparse(generator):
    image = noisy(generator, 120)
    for _ in range(generator.randint(10, 40)):
        splash(image, generator, generator.randrange(SIZE), generator.randrange(SIZE),
               generator.randint(400, HIGH), generator.randint(100, 800))
    return image


# ---- Case list --------------------------------------------------------------

def build(seed):
    generator = random.Random(seed)
    stream = Stream(generator)

    stream.gap(24)

    for sum_mode in (1, 0):
        stream.configure(1000, 300, sum_mode)
        stream.frame(borders(generator))
        stream.frame(pairs(generator))
        stream.frame(crowded(generator, 300))
        stream.frame(plateaus(generator))
        stream.frame(wraps(generator))
        stream.frame(sparse(generator))
        stream.gap(16)

    for sum_mode in (1, 0):
        stream.configure(LOW, LOW, sum_mode)
        stream.frame(extremes_low())
        stream.frame(uniform(generator))
        stream.gap(16)
        stream.configure(1000, LOW, sum_mode)
        stream.frame(extremes_low())
        stream.frame(borders(generator))
        stream.gap(16)
        stream.configure(HIGH, HIGH, sum_mode)
        stream.frame(extremes_high())
        stream.frame(uniform(generator))
        stream.gap(16)
        stream.configure(LOW, HIGH, sum_mode)
        stream.frame(uniform(generator))
        stream.frame(extremes_high())
        stream.gap(16)
        stream.configure(HIGH, LOW, sum_mode)
        stream.frame(extremes_high())
        stream.gap(16)
        stream.configure(LOW, LOW, sum_mode)
        stream.frame(extremes_high())
        stream.frame(deep())
        stream.gap(16)

    # Stream rules: untagged, cut and restarted frames
    stream.configure(500, 200, 1)
    stream.frame(sparse(generator), tagged=0)
    stream.frame(sparse(generator), rows_good=20, cut_group=2, cut="error")
    stream.outside(9)
    stream.frame(sparse(generator), rows_good=9, cut_group=0, cut="bad")
    stream.gap(5, busy=True)
    stream.frame(sparse(generator), rows_good=12, cut_group=1, cut="sof")
    stream.frame(sparse(generator), rows_good=5, cut_group=0, cut="sof")
    stream.frame(sparse(generator), rows_good=31, cut_group=3, cut="error")
    stream.frame(sparse(generator), rows_good=1, cut_group=2, cut="sof")
    stream.frame(borders(generator))
    stream.frame(borders(generator))
    stream.frame(sparse(generator), tagged=0)
    stream.frame(uniform(generator))
    stream.gap(40, busy=True)

    # Slots below a last good row that must not stand for the next row
    for row_step, group_step, valid in ((1, 0, 0), (1, 1, 1), (1, 3, 1), (0, 0, 1), (2, 0, 1)):
        stream.frame(crowded(generator, 300), rows_good=13, cut_group=0, cut="sof")
        stream.forged(13, row_step - 1, group_step, valid)
        stream.gap(16)

    # An invalid row-good row above a valid one
    stream.forged(20, valid=0)
    stream.forged(21)
    stream.gap(16)

    # Flushes at every pipeline phase of a crowded frame
    for phase in range(2 * GROUPS):
        stream.frame(crowded(generator, 300))
        stream.slots[-40 - 7 * phase].flush = 1
    stream.gap(16)

    # Random configurations
    for _ in range(12):
        hit = generator.choice([LOW, HIGH, generator.randint(-500, 4000)])
        share = generator.choice([LOW, HIGH, generator.randint(-500, 1500)])
        stream.configure(hit, share, generator.randint(0, 1))
        for _ in range(generator.randint(1, 3)):
            kind = generator.random()
            image = uniform(generator) if kind < 0.2 else crowded(generator, 300) if kind < 0.4 \
                else sparse(generator)
            if generator.random() < 0.25:
                stream.frame(image, rows_good=generator.randrange(SIZE),
                             cut_group=generator.randrange(GROUPS), cut="error")
            else:
                stream.frame(image)
        stream.gap(generator.choice([16, 20, 33]), busy=True)

    stream.evaluate()
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the two .hex files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    stream = build(arguments.seed)
    stream.write(arguments.out)
    events = sum(bin(slot.lanes).count("1") for slot in stream.slots)
    print(f"{len(stream.slots)} slots, {len(stream.frames)} frames, {events} events")


if __name__ == "__main__":
    main()
