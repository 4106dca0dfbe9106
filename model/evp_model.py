# -----------------------------------------------------------------------------
# evp_model.py
# Bit-exact reference model of the event processor
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ---- Geometry ---------------------------------------------------------------

LANES         = 8
SIZE          = 32
GROUPS        = SIZE // LANES
FRAME_GROUPS  = SIZE * GROUPS
BANK_WORDS    = 512
READOUT_WORDS = LANES * BANK_WORDS
TABLE_WORDS   = 1024
COUNT_MAX     = 65535

# ---- Acquisition timing -----------------------------------------------------

# The START write reaches the core within about 20 cycles of its line S and
# CLEAR takes 512 more, so tagging opens somewhere between S+500 and S+600.
# No pix_sof may lie there, which makes every point of that gap equivalent.
# The model opens tagging at S+550.
START_QUIET_BEGIN = 500
START_QUIET_END   = 600
START_TAG_OPEN    = 550

# An ABORT takes effect up to about 20 cycles after its line, and events reach
# the banks some 40 cycles after their pixels. The model refuses streams in
# which either delay would change the result.
ABORT_REACH       = 40
ABORT_SETTLE      = 128

# ---- Command codes ----------------------------------------------------------

CMD_NONE  = 0
CMD_START = 1
CMD_ABORT = 2
CMD_END   = 0xF

# ---- Register addresses -----------------------------------------------------

ADDR_ID              = 0x000
ADDR_CONTROL         = 0x004
ADDR_STATUS          = 0x008
ADDR_FRAMES          = 0x00C
ADDR_MODE            = 0x010
ADDR_CM_THRESHOLD    = 0x014
ADDR_HIT_THRESHOLD   = 0x018
ADDR_SHARE_THRESHOLD = 0x01C
ADDR_EDGE0           = 0x020
ADDR_IRQ_ENABLE      = 0x044
ADDR_FRAME_COUNT     = 0x048
ADDR_PARTIAL_COUNT   = 0x04C
ADDR_EVENT_COUNT     = 0x050
ADDR_RANGE_COUNT     = 0x054
ADDR_TABLE           = 0x1000
CONFIG_END           = 0xFFFF_FFFFFFFF

NEIGHBOURS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]


# ---- Number helpers ---------------------------------------------------------

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def in_frame(row, col):
    return 0 <= row < SIZE and 0 <= col < SIZE


def earlier(first, second):
    return first < second


# ---- Pixel addressing -------------------------------------------------------

def lane_of(col):
    return col % LANES


def group_of(col):
    return col // LANES


def table_index(row, col):
    lane = lane_of(col)
    word = ((lane & 1) << 7) | (row << 2) | group_of(col)
    return (lane >> 1) * 256 + word


def table_word(gain, offset):
    return ((gain & 0xFFFF) << 16) | (offset & 0xFFFF)


def bank_address(row, col, bin_index):
    return (row << 4) | (group_of(col) << 2) | (bin_index >> 1)


# ---- Arithmetic -------------------------------------------------------------

def correct(sample, word):
    gain   = (word >> 16) & 0xFFFF
    offset = word & 0xFFFF
    product = (sample - offset) * gain
    return clamp((product + 8192) >> 14, -32768, 32767)


def row_mean(row_values, cm_threshold):
    threshold = signed16(cm_threshold)
    below = [value for value in row_values if value < threshold]
    if not below:
        return 0
    total = sum(below)
    count = len(below)
    return (2 * total + count) // (2 * count)


def common_mode(row_values, cm_threshold):
    mean = row_mean(row_values, cm_threshold)
    return [clamp(value - mean, -32768, 32767) for value in row_values]


# ---- Window -----------------------------------------------------------------

def neighbours(row, col):
    for row_step, col_step in NEIGHBOURS:
        if in_frame(row + row_step, col + col_step):
            yield row + row_step, col + col_step


def is_peak(frame, row, col, hit_threshold):
    value = frame[row][col]
    if value < signed16(hit_threshold):
        return False
    for other in neighbours(row, col):
        other_value = frame[other[0]][other[1]]
        if earlier(other, (row, col)):
            if not value > other_value:
                return False
        elif not value >= other_value:
            return False
    return True


def find_peaks(frame, hit_threshold):
    return [(row, col)
            for row in range(SIZE)
            for col in range(SIZE)
            if is_peak(frame, row, col, hit_threshold)]


def window_events(frame, hit_threshold, share_threshold, sum_mode):
    share = signed16(share_threshold)
    peaks = find_peaks(frame, hit_threshold)
    peak_set = set(peaks)
    events = []

    for peak in peaks:
        value = frame[peak[0]][peak[1]]
        qualifying = [other for other in neighbours(*peak)
                      if frame[other[0]][other[1]] >= share]

        if not sum_mode:
            if not qualifying:
                events.append((peak[0], peak[1], clamp(value, 0, 65535)))
            continue

        total = value
        for other in qualifying:
            taken = any(touched in peak_set and earlier(touched, peak)
                        for touched in neighbours(*other))
            if not taken:
                total += frame[other[0]][other[1]]
        events.append((peak[0], peak[1], clamp(total, 0, 65535)))

    return events


# ---- Binning ----------------------------------------------------------------

def bin_of(energy, edges):
    for index in range(8):
        if (edges[index] & 0xFFFF) <= energy < (edges[index + 1] & 0xFFFF):
            return index
    return None


# ---- Banks ------------------------------------------------------------------

class Banks:
    def __init__(self):
        self.counts = [[[0, 0] for _ in range(BANK_WORDS)] for _ in range(LANES)]

    def increment(self, lane, address, half):
        word = self.counts[lane][address]
        word[half] = min(word[half] + 1, COUNT_MAX)

    def readout(self):
        return [(word[1] << 16) | word[0]
                for bank in self.counts
                for word in bank]


# ---- Registers --------------------------------------------------------------

@dataclass
class Registers:
    frames:          int = 1
    sum_mode:        int = 0
    cm_threshold:    int = 0x7FFF
    hit_threshold:   int = 0x7FFF
    share_threshold: int = 0x7FFF
    edges:           tuple = (0,) * 9

    def writes(self):
        pairs = [(ADDR_FRAMES,          self.frames & 0xFFFF),
                 (ADDR_MODE,            self.sum_mode & 1),
                 (ADDR_CM_THRESHOLD,    self.cm_threshold & 0xFFFF),
                 (ADDR_HIT_THRESHOLD,   self.hit_threshold & 0xFFFF),
                 (ADDR_SHARE_THRESHOLD, self.share_threshold & 0xFFFF)]
        for index, edge in enumerate(self.edges):
            pairs.append((ADDR_EDGE0 + 4 * index, edge & 0xFFFF))
        return pairs

    @classmethod
    def from_writes(cls, pairs):
        registers = cls()
        edges = list(registers.edges)
        for address, data in pairs:
            if address == ADDR_FRAMES:
                registers.frames = data & 0xFFFF
            elif address == ADDR_MODE:
                registers.sum_mode = data & 1
            elif address == ADDR_CM_THRESHOLD:
                registers.cm_threshold = data & 0xFFFF
            elif address == ADDR_HIT_THRESHOLD:
                registers.hit_threshold = data & 0xFFFF
            elif address == ADDR_SHARE_THRESHOLD:
                registers.share_threshold = data & 0xFFFF
            elif ADDR_EDGE0 <= address <= ADDR_EDGE0 + 32 and address % 4 == 0:
                edges[(address - ADDR_EDGE0) // 4] = data & 0xFFFF
            else:
                raise ValueError(f"register 0x{address:03X} is not part of a case configuration")
        registers.edges = tuple(edges)
        return registers


# ---- Stream lines -----------------------------------------------------------

@dataclass
class Line:
    cmd:     int = CMD_NONE
    valid:   int = 0
    sof:     int = 0
    sor:     int = 0
    samples: list = field(default_factory=lambda: [0] * LANES)


def encode_line(line):
    word = (line.cmd << 116) | (line.valid << 115) | (line.sof << 114) | (line.sor << 113)
    for lane, sample in enumerate(line.samples):
        word |= (sample & 0x3FFF) << (14 * lane)
    return word


def decode_line(word):
    samples = [(word >> (14 * lane)) & 0x3FFF for lane in range(LANES)]
    return Line((word >> 116) & 0xF, (word >> 115) & 1, (word >> 114) & 1, (word >> 113) & 1, samples)


# ---- Acquisition ------------------------------------------------------------

@dataclass
class Counters:
    frame_count:   int = 0
    partial_count: int = 0
    event_count:   int = 0
    range_count:   int = 0
    format_error:  int = 0

    def as_list(self):
        return [self.frame_count, self.partial_count, self.event_count,
                self.range_count, self.format_error]


@dataclass
class Result:
    words:    list
    counters: Counters
    aborted:  bool
    frames:   list


class Frame:
    def __init__(self, line, tagged, number):
        self.line      = line
        self.tagged    = tagged
        self.number    = number
        self.samples   = [[0] * SIZE for _ in range(SIZE)]
        self.good      = 0
        self.error     = False
        self.end_line  = None
        self.events    = []
        self.counted   = []

    def store(self, row, group, samples):
        for lane in range(LANES):
            self.samples[row][group * LANES + lane] = samples[lane]
        self.good += 1

    def rows_good(self):
        return self.good // GROUPS


class Acquisition:
    def __init__(self, tables, registers):
        if len(tables) != TABLE_WORDS:
            raise ValueError("a table load holds 1024 words")
        self.tables    = list(tables)
        self.registers = registers
        self.banks     = Banks()
        self.counters  = Counters()
        self.frames    = []
        self.state     = "idle"
        self.start_line = None
        self.abort_line = None
        self.end_line   = None
        self.open       = None
        self.position   = 0

    # ---- Frame evaluation ----

    def values(self, frame):
        values = [[0] * SIZE for _ in range(SIZE)]
        for row in range(frame.rows_good()):
            corrected = [correct(frame.samples[row][col], self.tables[table_index(row, col)])
                         for col in range(SIZE)]
            values[row] = common_mode(corrected, self.registers.cm_threshold)
        return values

    def evaluate(self, frame):
        registers = self.registers
        rows_good = frame.rows_good()
        frame.events = window_events(self.values(frame), registers.hit_threshold,
                                     registers.share_threshold, registers.sum_mode)

        for row, col, energy in frame.events:
            if row >= rows_good or (row < SIZE - 1 and row + 1 >= rows_good):
                continue
            bin_index = bin_of(energy, registers.edges)
            frame.counted.append((row, col, energy, bin_index))
            if bin_index is None:
                self.counters.range_count = (self.counters.range_count + 1) & 0xFFFFFFFF
                continue
            self.banks.increment(lane_of(col), bank_address(row, col, bin_index), bin_index & 1)
            self.counters.event_count = (self.counters.event_count + 1) & 0xFFFFFFFF

    # ---- Stream rules ----

    def begin_frame(self, line_number):
        tagged = (self.state == "acquire"
                  and line_number >= self.start_line + START_TAG_OPEN
                  and self.counters.frame_count < self.registers.frames)
        if tagged:
            self.counters.frame_count += 1
        frame = Frame(line_number, tagged, self.counters.frame_count if tagged else None)
        self.frames.append(frame)
        self.open = frame
        self.position = 0
        return frame

    def end_frame(self, line_number, error):
        frame = self.open
        self.open = None
        frame.error = error
        frame.end_line = line_number
        if not frame.tagged:
            return
        if error:
            self.counters.partial_count = (self.counters.partial_count + 1) & 0xFFFF
            self.counters.format_error = 1
        self.evaluate(frame)
        if frame.number == self.registers.frames:
            self.state = "ended"
            self.end_line = line_number

    def group(self, line_number, line):
        if line.valid and line.sof:
            if self.open is not None:
                self.end_frame(line_number, True)
            frame = self.begin_frame(line_number)
            if line.sor:
                frame.store(0, 0, line.samples)
                self.position = 1
            else:
                self.end_frame(line_number, True)
            return

        if self.open is None:
            return

        row, group = divmod(self.position, GROUPS)
        if not line.valid or line.sor != (group == 0):
            self.end_frame(line_number, True)
            return
        self.open.store(row, group, line.samples)
        self.position += 1
        if self.position == FRAME_GROUPS:
            self.end_frame(line_number, False)

    # ---- Commands ----

    def command(self, line_number, cmd):
        if cmd == CMD_START:
            if self.state != "idle" or self.start_line is not None:
                raise ValueError(f"line {line_number}: a case starts one acquisition only")
            if self.registers.frames == 0:
                raise ValueError("START with FRAMES = 0 is refused and never ends")
            self.state = "acquire"
            self.start_line = line_number
        elif cmd == CMD_ABORT:
            if self.state != "acquire":
                raise ValueError(f"line {line_number}: ABORT outside the acquisition is not modelled")
            busy = [frame for frame in self.frames if frame.tagged and
                    (frame.end_line is None or frame.end_line > line_number - ABORT_SETTLE)]
            if busy:
                raise ValueError(f"line {line_number}: ABORT too close to tagged frame at line {busy[0].line}")
            self.state = "aborted"
            self.abort_line = line_number
        elif cmd != CMD_NONE:
            raise ValueError(f"line {line_number}: unknown command {cmd}")

    def check_quiet(self, line_number, line):
        if not (line.valid and line.sof):
            return
        if self.start_line is not None:
            offset = line_number - self.start_line
            if START_QUIET_BEGIN <= offset < START_QUIET_END:
                raise ValueError(f"line {line_number}: pix_sof inside the START window")
        if self.abort_line is not None and 0 <= line_number - self.abort_line < ABORT_REACH:
            raise ValueError(f"line {line_number}: pix_sof too close to ABORT")

    # ---- Run ----

    def run(self, stream):
        finished = False
        for line_number, line in enumerate(stream):
            if finished:
                raise ValueError(f"line {line_number}: lines after the end of stream")
            self.check_quiet(line_number, line)
            if line.cmd == CMD_END:
                finished = True
            else:
                self.command(line_number, line.cmd)
            self.group(line_number, line)

        if not finished:
            raise ValueError("stream has no end line")

        # The testbench holds pix_valid low after the end line.
        if self.open is not None:
            self.end_frame(len(stream), True)

        if self.state == "aborted":
            return Result(None, self.counters, True, self.frames)
        if self.state != "ended":
            raise ValueError(f"acquisition never ended (state {self.state})")
        return Result(self.banks.readout(), self.counters, False, self.frames)


def run_acquisition(tables, registers, stream):
    return Acquisition(tables, registers).run(stream)


# ---- Case files -------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in (raw.strip().replace("_", "") for raw in handle) if text]


def read_config(path):
    pairs = []
    for word in read_hex(path):
        if word == CONFIG_END:
            return Registers.from_writes(pairs)
        pairs.append((word >> 32, word & 0xFFFFFFFF))
    raise ValueError(f"{path}: no end line")


def read_stream(path):
    return [decode_line(word) for word in read_hex(path)]
