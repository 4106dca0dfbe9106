#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench case files from the model
# -----------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import evp_model as model
from evp_model import Line, Registers, SIZE, LANES, GROUPS, clamp

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

SAMPLE_MAX = 0x3FFF
UNITY_GAIN = 0x4000
NEGATIVE   = -32768
POSITIVE   = 32767


# ---- Tables -----------------------------------------------------------------

def detector_tables(rng):
    tables = [0] * model.TABLE_WORDS
    for row in range(SIZE):
        for col in range(SIZE):
            offset = int(round(clamp(rng.gauss(2000, 250), 1200, 2800)))
            gain   = int(round(UNITY_GAIN * rng.uniform(0.9, 1.1)))
            tables[model.table_index(row, col)] = model.table_word(gain, offset)
    return tables


def unity_tables():
    return [model.table_word(UNITY_GAIN, 0)] * model.TABLE_WORDS


# ---- Scenes -----------------------------------------------------------------

def empty_scene():
    return [[0.0] * SIZE for _ in range(SIZE)]


def poisson(rng, mean):
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def photon_energy(rng):
    # Two fluorescence lines on a flat continuum, spread past both outer edges.
    pick = rng.random()
    if pick < 0.15:
        return rng.gauss(1500, 40)
    if pick < 0.30:
        return rng.gauss(4800, 60)
    return rng.uniform(160, 8600)


def deposit(rng, scene, row, col, energy, share_probability=0.4):
    if rng.random() >= share_probability:
        scene[row][col] += energy
        return
    steps = [step for step in model.NEIGHBOURS if model.in_frame(row + step[0], col + step[1])]
    partners = rng.sample(steps, rng.choice((1, 1, 2, 3)))
    kept = rng.uniform(0.55, 0.9)
    scene[row][col] += energy * kept
    weights = [rng.random() + 0.2 for _ in partners]
    for (row_step, col_step), weight in zip(partners, weights):
        scene[row + row_step][col + col_step] += energy * (1 - kept) * weight / sum(weights)


def photon_scene(rng, mean_photons, rows=None):
    scene = empty_scene()
    for _ in range(poisson(rng, mean_photons)):
        row = rng.choice(rows) if rows else rng.randrange(SIZE)
        deposit(rng, scene, row, rng.randrange(SIZE), photon_energy(rng))
    return scene


def detector_samples(rng, scene, tables, noise=3.0, common_sigma=20.0):
    samples = [[0] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        shift = rng.gauss(0, common_sigma)
        for col in range(SIZE):
            word   = tables[model.table_index(row, col)]
            gain   = word >> 16
            offset = word & 0xFFFF
            charge = scene[row][col] + shift + rng.gauss(0, noise)
            samples[row][col] = int(clamp(round(offset + charge * UNITY_GAIN / gain), 0, SAMPLE_MAX))
    return samples


def placed_samples(values):
    return [[int(clamp(round(value), 0, SAMPLE_MAX)) for value in row] for row in values]


# ---- Streams ----------------------------------------------------------------

def frame_lines(samples):
    lines = []
    for row in range(SIZE):
        for group in range(GROUPS):
            lines.append(Line(valid=1,
                              sof=int(row == 0 and group == 0),
                              sor=int(group == 0),
                              samples=[samples[row][group * LANES + lane] for lane in range(LANES)]))
    return lines


def idle_lines(count):
    return [Line() for _ in range(count)]


def finish(lines):
    lines.append(Line(cmd=model.CMD_END))
    return lines


def prelude():
    # START at line 0 and one untagged frame ending at line 599, so that the
    # first tagged frame follows it back to back at line 600.
    lines = idle_lines(472)
    lines[0].cmd = model.CMD_START
    return lines


# ---- Case files -------------------------------------------------------------

def write_lines(path, texts):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(text + "\n" for text in texts))


def write_case(folder, tables, acquisitions):
    results = []
    write_lines(folder / "tables.hex", [f"{word:08X}" for word in tables])
    write_lines(folder / "count.hex", [f"{len(acquisitions):08X}"])

    for index, (registers, lines) in enumerate(acquisitions):
        result = model.run_acquisition(tables, registers, lines)
        words = result.words if result.words is not None else [0] * model.READOUT_WORDS
        acquisition = folder / f"acq{index}"
        config = [f"{address:04X}{data:08X}" for address, data in registers.writes()]
        write_lines(acquisition / "config.hex", config + [f"{model.CONFIG_END:012X}"])
        write_lines(acquisition / "stream.hex", [f"{model.encode_line(line):030X}" for line in lines])
        write_lines(acquisition / "expect.hex", [f"{word:08X}" for word in words + result.counters.as_list()])
        results.append((len(lines), result))
    return results


# ---- Workload ---------------------------------------------------------------

WORKLOAD_EDGES = (400, 1200, 2000, 2800, 3600, 4400, 5200, 6000, 7000)


def workload_stream(rng, tables, frames_before, frames_tagged, frames_after, start_line, mean_photons):
    lines = []
    for _ in range(frames_before + frames_tagged + frames_after):
        scene = photon_scene(rng, mean_photons)
        lines += frame_lines(detector_samples(rng, scene, tables))
    lines[start_line].cmd = model.CMD_START
    return finish(lines)


def case_workload():
    rng = random.Random(0x5EED_0001)
    tables = detector_tables(rng)
    acquisitions = []
    for sum_mode in (0, 1):
        registers = Registers(frames=16, sum_mode=sum_mode, cm_threshold=100, hit_threshold=150,
                              share_threshold=40, edges=WORKLOAD_EDGES)
        # START at line 150 puts the quiet window at [650, 750), between the
        # pix_sof lines 640 and 768 of the 128-line frame grid.
        acquisitions.append((registers, workload_stream(rng, tables, 6, 16, 2, 150, 8.0)))
    return tables, acquisitions


# ---- Short cases ------------------------------------------------------------

def keep_clear(sites, row, col, distance=2):
    return all(max(abs(row - site[0]), abs(col - site[1])) > distance for site in sites)


def sparse_scene(rng, sites, mean_photons, energy=3000):
    scene = empty_scene()
    for row, col in sites:
        scene[row][col] += energy
    for _ in range(poisson(rng, mean_photons)):
        row, col = rng.randrange(SIZE), rng.randrange(SIZE)
        if keep_clear(sites, row, col):
            deposit(rng, scene, row, col, photon_energy(rng))
    return scene


def edge_rows_scene(rng, mean_photons):
    scene = photon_scene(rng, mean_photons)
    for row, count in ((0, 2), (30, 1), (31, 3)):
        for _ in range(count):
            deposit(rng, scene, row, rng.randrange(SIZE), photon_energy(rng))
    return scene


def short_stream(rng, tables, tagged, after=1):
    lines = prelude()
    lines += frame_lines(detector_samples(rng, edge_rows_scene(rng, 6.0), tables))
    lines += tagged
    for _ in range(after):
        lines += frame_lines(detector_samples(rng, edge_rows_scene(rng, 6.0), tables))
    return finish(lines)


def detector_frame(rng, tables, sites=(), mean_photons=6.0):
    return frame_lines(detector_samples(rng, sparse_scene(rng, list(sites), mean_photons), tables))


def detector_registers(frames, sum_mode):
    return Registers(frames=frames, sum_mode=sum_mode, cm_threshold=100, hit_threshold=150,
                     share_threshold=40, edges=WORKLOAD_EDGES)


# ---- Format -----------------------------------------------------------------

def case_format():
    rng = random.Random(0x5EED_0003)
    tables = detector_tables(rng)
    acquisitions = []

    # pix_valid low at group 120 (row 30 group 0)
    first = detector_frame(rng, tables, [(27, 5), (28, 12), (29, 20), (30, 3), (31, 28)])
    first[120].valid = 0
    tagged = first + detector_frame(rng, tables)
    acquisitions.append((detector_registers(2, 0), short_stream(rng, tables, tagged)))

    # Early pix_sof after row 10
    first = detector_frame(rng, tables, [(8, 30), (9, 14), (10, 24), (11, 6)])[:44]
    tagged = first + detector_frame(rng, tables)
    acquisitions.append((detector_registers(2, 1), short_stream(rng, tables, tagged)))

    # Late pix_sof: a stray row between frames, then pix_sof on group (0,1)
    stray = detector_frame(rng, tables, [(0, 9), (0, 26)])[:GROUPS]
    for line in stray:
        line.sof = 0
    late = detector_frame(rng, tables, [(12, 12)])
    late[0].sof = 0
    late[1].sof = 1
    tagged = detector_frame(rng, tables) + stray + detector_frame(rng, tables) + late
    acquisitions.append((detector_registers(3, 0), short_stream(rng, tables, tagged)))

    # Repeated pix_sof: duplicated first group, then pix_sof on groups (0,0) and (0,1)
    repeated = detector_frame(rng, tables, [(3, 3), (31, 17)])
    repeated.insert(0, Line(valid=1, sof=1, sor=1, samples=list(repeated[0].samples)))
    double = detector_frame(rng, tables, [(6, 21)])
    double[1].sof = 1
    tagged = detector_frame(rng, tables) + repeated + double
    acquisitions.append((detector_registers(5, 1), short_stream(rng, tables, tagged)))

    # pix_sor misplaced: set at (12,2), then missing at (25,0)
    first = detector_frame(rng, tables, [(10, 9), (11, 17), (12, 4)])
    first[12 * GROUPS + 2].sor = 1
    second = detector_frame(rng, tables, [(23, 22), (24, 8)])
    second[25 * GROUPS].sor = 0
    acquisitions.append((detector_registers(2, 0), short_stream(rng, tables, first + second)))

    # One frame, pix_valid low from group 40 on and no further pix_sof
    only = detector_frame(rng, tables, [(8, 2), (9, 19)])
    for line in only[40:]:
        line.valid = 0
    lines = prelude()
    lines += detector_frame(rng, tables)
    lines += only + idle_lines(200)
    acquisitions.append((detector_registers(1, 1), finish(lines)))

    # Row 5 cut after groups 0 and 1
    first = detector_frame(rng, tables, [(3, 27), (4, 3), (5, 10)])
    for line in first[22:]:
        line.valid = 0
    tagged = first + detector_frame(rng, tables)
    acquisitions.append((detector_registers(2, 0), short_stream(rng, tables, tagged)))

    return tables, acquisitions


# ---- Stall ------------------------------------------------------------------

def lattice_scene(rng):
    scene = empty_scene()
    for row in range(0, SIZE, 2):
        for col in range(0, SIZE, 2):
            if rng.random() < 0.9:
                deposit(rng, scene, row, col, rng.uniform(300, 6800), share_probability=0.2)
    return scene


def case_stall():
    rng = random.Random(0x5EED_0002)
    tables = detector_tables(rng)
    tagged = []
    for _ in range(2):
        tagged += frame_lines(detector_samples(rng, lattice_scene(rng), tables))
    lines = short_stream(rng, tables, tagged)
    return tables, [(detector_registers(2, 1), lines)]


# ---- Row 31 -----------------------------------------------------------------

def case_row31():
    rng = random.Random(0x5EED_0004)
    tables = detector_tables(rng)
    acquisitions = []
    for frames, sum_mode in ((1, 0), (3, 1)):
        lines = []
        for _ in range(6 + frames + 2):
            lines += frame_lines(detector_samples(rng, edge_rows_scene(rng, 4.0), tables))
        # START at line 150 falls inside the second frame, quiet window as in workload.
        lines[150].cmd = model.CMD_START
        acquisitions.append((detector_registers(frames, sum_mode), finish(lines)))
    return tables, acquisitions


# ---- Window -----------------------------------------------------------------

WINDOW_EDGES = (1, 500, 1500, 2500, 3000, 3500, 4000, 6000, 12000)

BORDER_SITES = ([(0, 0), (0, 31), (31, 0), (31, 31)]
                + [(0, col) for col in (3, 7, 12, 16, 20, 24, 28)]
                + [(31, col) for col in (4, 8, 15, 19, 23, 27)]
                + [(row, 0) for row in (3, 7, 11, 15, 19, 23, 27)]
                + [(row, 31) for row in (4, 9, 13, 18, 22, 26)]
                + [(5, 7), (9, 8), (13, 15), (17, 16), (21, 23), (25, 24), (28, 15), (3, 24)])

PAIR_SITES = [
    ((10, 5), (10, 7), [(10, 6)], (3000, 2800)),
    ((3, 20), (5, 20), [(4, 20)], (2600, 3100)),
    ((14, 10), (16, 12), [(15, 11)], (2900, 2700)),
    ((20, 20), (22, 18), [(21, 19)], (3300, 2400)),
    ((26, 6), (26, 8), [(26, 7)], (2200, 3000)),
    ((26, 15), (26, 17), [(26, 16)], (3100, 3100)),
    ((7, 22), (9, 24), [(8, 23)], (2000, 2800)),
    ((29, 31), (31, 31), [(30, 31)], (2700, 2500)),
    ((18, 2), (18, 4), [(18, 3)], (2500, 3500)),
    ((12, 27), (12, 29), [(11, 28), (12, 28), (13, 28)], (3400, 2600)),
    ((0, 10), (2, 10), [(1, 10), (1, 11)], (2300, 2900)),
    ((23, 3), (23, 5), [(23, 4)], (2000, 2000)),
    ((5, 26), (5, 28), [(5, 27)], (2800, 3000)),
    ((5, 28), (5, 30), [(5, 29)], (3000, 2600)),
    ((30, 12), (28, 14), [(29, 13)], (2400, 2600)),
]

SINGLE_SITES = [(16, 28), (27, 27), (1, 1), (20, 30), (31, 20), (8, 0)]


def noise_background(rng, values, level):
    for row in range(SIZE):
        for col in range(SIZE):
            values[row][col] += rng.randrange(level + 1)


def border_values(rng, level):
    values = [[0] * SIZE for _ in range(SIZE)]
    if level:
        noise_background(rng, values, level)
    placed = []
    for row, col in BORDER_SITES:
        if not keep_clear(placed, row, col, 1):
            continue
        placed.append((row, col))
        peak = rng.randrange(800, 9000)
        values[row][col] = peak
        for other in model.neighbours(row, col):
            if rng.random() < 0.15 and keep_clear(placed[:-1], other[0], other[1], 1):
                values[other[0]][other[1]] = rng.choice((50, 150, 400, 1200, peak // 3))
    return values


def pair_values(rng, level, transform):
    values = [[0] * SIZE for _ in range(SIZE)]
    if level:
        noise_background(rng, values, level)
    for first, second, middles, (first_value, second_value) in PAIR_SITES:
        for site, value in ((first, first_value), (second, second_value)):
            row, col = transform(site)
            values[row][col] = value
        for site in middles:
            row, col = transform(site)
            values[row][col] = 600
    for site in SINGLE_SITES:
        row, col = transform(site)
        values[row][col] = 1900
        for other in model.neighbours(*site):
            row, col = transform(other)
            values[row][col] = 100
    return values


def scatter_values(rng):
    values = [[rng.randrange(0, 30) for _ in range(SIZE)] for _ in range(SIZE)]
    for _ in range(40):
        values[rng.randrange(SIZE)][rng.randrange(SIZE)] = rng.randrange(100, 12000)
    return values


def window_stream(frames):
    lines = prelude()
    for values in frames:
        lines += frame_lines(placed_samples(values))
    return finish(lines)


def unity_registers(frames, sum_mode, hit, share, edges=WINDOW_EDGES):
    return Registers(frames=frames, sum_mode=sum_mode, cm_threshold=NEGATIVE, hit_threshold=hit,
                     share_threshold=share, edges=edges)


# Lane 1 peaks have a west neighbour just below the share threshold that
# would qualify with bit 5 set. Lane 7 peaks take their south-east neighbour,
# which has bit 3 clear, from the next group of the row below.
LANE_SHARE      = 1000
LANE_EDGES      = (1, 1000, 2000, 3000, 3600, 4000, 4001, 4200, 6000)
LANE_ONE_ROWS   = (1, 7, 13, 19, 25)
LANE_SEVEN_ROWS = (4, 10, 16, 22, 28)
LANE_ONE_PEAK   = 3500
LANE_SEVEN_SUM  = 4000

WEST_VALUES       = [value for value in range(LANE_SHARE - 32, LANE_SHARE) if not value & 32]
SOUTH_EAST_VALUES = [value for value in range(LANE_SHARE, LANE_SEVEN_SUM // 2 + 1) if not value & 8]


def lane_values(shift):
    values = [[0] * SIZE for _ in range(SIZE)]

    sites = [(row, group) for row in LANE_ONE_ROWS for group in range(GROUPS)]
    for index, (row, group) in enumerate(sites):
        col = group * LANES + 1
        values[row][col] = LANE_ONE_PEAK
        values[row][col - 1] = WEST_VALUES[(index + 5 * shift) % len(WEST_VALUES)]
        values[row - 1][col] = LANE_SHARE - 100
        values[row][col + 1] = LANE_SHARE - 1
        values[row + 1][col] = LANE_SHARE - 10

    sites = [(row, group) for row in LANE_SEVEN_ROWS for group in range(GROUPS - 1)]
    for index, (row, group) in enumerate(sites):
        col = group * LANES + LANES - 1
        south_east = SOUTH_EAST_VALUES[(37 * index + 11 * shift) % len(SOUTH_EAST_VALUES)]
        values[row][col] = LANE_SEVEN_SUM - south_east
        values[row + 1][col + 1] = south_east
        values[row][col + 1] = LANE_SHARE - 400
        values[row + 1][col] = LANE_SHARE - 600
    return values


# One to three pixels of each row lie below the common-mode threshold, and
# every peak sits exactly OFFSET_PEAK above its row mean.
OFFSET_THRESHOLD = 100
OFFSET_PEAK      = 3000
OFFSET_EDGES     = tuple(OFFSET_PEAK + step for step in range(9))


def offset_values(rng, threshold):
    values = [[300] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        low = 1 if row % 4 else rng.choice((2, 3))
        for col in rng.sample(range(SIZE), low):
            values[row][col] = rng.randrange(threshold)
    for row in range(1, SIZE - 1, 3):
        mean = model.row_mean(values[row], threshold)
        for first, last in ((0, 10), (12, 20), (22, 32)):
            col = rng.choice([col for col in range(first, last) if values[row][col] >= threshold])
            values[row][col] = OFFSET_PEAK + mean
    return values


def case_window():
    rng = random.Random(0x5EED_0005)
    tables = unity_tables()
    identity = lambda site: site
    mirror = lambda site: (site[0], SIZE - 1 - site[1])
    transpose = lambda site: (site[1], site[0])

    def border_frames():
        return [border_values(rng, 0), border_values(rng, 0), border_values(rng, 25), scatter_values(rng), border_values(rng, 0)]

    def pair_frames():
        return [pair_values(rng, 0, mirror), pair_values(rng, 0, identity), pair_values(rng, 40, mirror),
                pair_values(rng, 0, transpose), pair_values(rng, 0, identity)]

    settings = [
        (border_frames, 0, NEGATIVE, 200),
        (border_frames, 1, 100, NEGATIVE),
        (pair_frames, 1, 1000, 300),
        (pair_frames, 0, 1000, 300),
        (border_frames, 0, 100, NEGATIVE),
        (border_frames, 1, NEGATIVE, NEGATIVE),
        (border_frames, 1, POSITIVE, 0),
    ]
    acquisitions = []
    for frames, sum_mode, hit, share in settings:
        acquisitions.append((unity_registers(3, sum_mode, hit, share), window_stream(frames())))

    lane_frames = [lane_values(shift) for shift in range(4)]
    for sum_mode in (0, 1):
        registers = unity_registers(2, sum_mode, 100, LANE_SHARE, LANE_EDGES)
        acquisitions.append((registers, window_stream(lane_frames)))

    registers = Registers(frames=2, sum_mode=0, cm_threshold=OFFSET_THRESHOLD, hit_threshold=1000,
                          share_threshold=1000, edges=OFFSET_EDGES)
    acquisitions.append((registers, window_stream([offset_values(rng, OFFSET_THRESHOLD) for _ in range(4)])))
    return tables, acquisitions


# ---- Bins -------------------------------------------------------------------

BIN_EDGES     = (137, 1000, 1001, 2047, 2048, 4095, 7777, 12001, 16000)
UNSORTED_EDGES = (500, 3000, 2000, 20000, 40000, 40001, 60000, 65534, 65535)


def edge_energies(edges, top):
    energies = {0, 1, top}
    for edge in edges:
        energies.update(value for value in (edge - 1, edge, edge + 1) if 0 <= value <= top)
    return sorted(energies)


def isolated_values(rng, energies, spacing):
    values = [[0] * SIZE for _ in range(SIZE)]
    sites = [(row, col) for row in range(1, SIZE, spacing) for col in range(1, SIZE, spacing)]
    rng.shuffle(sites)
    for site, energy in zip(sites, energies):
        values[site[0]][site[1]] = energy
    return values


def summed_values(rng, energies):
    values = [[0] * SIZE for _ in range(SIZE)]
    sites = [(row, col) for row in range(1, SIZE, 4) for col in range(1, SIZE, 4)]
    rng.shuffle(sites)
    for (row, col), energy in zip(sites, energies):
        peak = min(energy, SAMPLE_MAX)
        values[row][col] = peak
        rest = energy - peak
        for other in model.neighbours(row, col):
            part = min(rest, SAMPLE_MAX - 1)
            values[other[0]][other[1]] = part
            rest -= part
    return values


def case_bins():
    rng = random.Random(0x5EED_0006)
    tables = unity_tables()
    acquisitions = []

    energies = [energy for energy in edge_energies(BIN_EDGES, SAMPLE_MAX) if energy > 0]
    frames = [isolated_values(rng, energies[:60], 3), isolated_values(rng, energies[::-1], 3)]
    lines = window_stream([isolated_values(rng, energies[::2], 3)] + frames + [isolated_values(rng, energies, 3)])
    acquisitions.append((unity_registers(2, 0, 1, POSITIVE, BIN_EDGES), lines))

    energies = edge_energies(UNSORTED_EDGES, 65535) + [70000, 147439]
    energies = [energy for energy in energies if energy > 0]
    frames = [summed_values(rng, energies[:64]), summed_values(rng, energies[::-1][:64])]
    lines = window_stream([summed_values(rng, energies)] + frames + [summed_values(rng, energies)])
    acquisitions.append((unity_registers(2, 1, 1, 1, UNSORTED_EDGES), lines))

    return tables, acquisitions


# ---- Extreme values ---------------------------------------------------------

# Gain 0xFFFF with offset 0x2001 maps the samples onto every multiple of 4
# from -32764 to 32760, and sample 0 onto the clamp at -32768.
EXTREME_GAIN   = 0xFFFF
EXTREME_OFFSET = 0x2001
EXTREME_LOW    = -32768
EXTREME_HIGH   = 32760
EXTREME_EDGES  = (1, 2000, 8000, 16000, 24000, 32000, 40000, 50000, 65535)
EXTREME_SHARE  = -16000
EXTREME_HIT    = 1000
PATTERN_ROWS   = range(1, SIZE - 1, 4)
SUM_BITS       = 20
SUM_MASK       = (1 << SUM_BITS) - 1


def extreme_tables():
    return [model.table_word(EXTREME_GAIN, EXTREME_OFFSET)] * model.TABLE_WORDS


def extreme_sample(value):
    sample = 0 if value == EXTREME_LOW else value // 4 + EXTREME_OFFSET
    if model.correct(sample, model.table_word(EXTREME_GAIN, EXTREME_OFFSET)) != value:
        raise ValueError(f"corrected value {value} is not reachable")
    return sample


def extreme_samples(values):
    return [[extreme_sample(value) for value in row] for row in values]


def carry_save(x, y, z):
    return x ^ y ^ z, (((x & y) | (x & z) | (y & z)) << 1) & SUM_MASK


# The window stage adds a peak and its eight neighbours in a tree of 3:2
# compressors, taking them in the order centre, NW, N, NE, W, E, SW, S, SE,
# and resolves three vectors at the end. A pattern is kept when two of those
# vectors carry out of bit 17 and the third does not, which ordinary sums of
# positive values never do.
def crosses_bit_17(operands):
    words = [operand & SUM_MASK for operand in operands]
    first  = carry_save(*words[0:3])
    second = carry_save(*words[3:6])
    third  = carry_save(*words[6:9])
    upper  = carry_save(first[0], first[1], second[0])
    lower  = carry_save(second[1], third[0], third[1])
    final  = carry_save(upper[0], upper[1], lower[0])
    return (final[1] >> 17) & (lower[1] >> 17) & ~(final[0] >> 17) & 1


def pattern_operands(rng, low, peak_low, high):
    peak    = 4 * rng.randrange(peak_low // 4, high // 4 + 1)
    earlier = [4 * rng.randrange(low // 4, peak // 4) for _ in range(4)]
    later   = [4 * rng.randrange(low // 4, peak // 4 + 1) for _ in range(4)]
    return [peak] + earlier + later


def carry_patterns(rng, count):
    patterns = []
    while len(patterns) < count:
        operands = pattern_operands(rng, EXTREME_SHARE, EXTREME_HIT, EXTREME_HIGH)
        if crosses_bit_17(operands) and 0 < sum(operands) < 65535:
            patterns.append(operands)
    return patterns


def top_pattern(rng):
    if rng.random() < 0.5:
        return pattern_operands(rng, EXTREME_HIGH - 4000, EXTREME_HIGH - 400, EXTREME_HIGH)
    return pattern_operands(rng, EXTREME_SHARE, EXTREME_HIGH // 2, EXTREME_HIGH)


def place_pattern(values, row, col, operands):
    center, north_west, north, north_east, west, east, south_west, south, south_east = operands
    steps = {(0, 0): center, (-1, -1): north_west, (-1, 0): north, (-1, 1): north_east, (0, -1): west,
             (0, 1): east, (1, -1): south_west, (1, 0): south, (1, 1): south_east}
    for (row_step, col_step), value in steps.items():
        if model.in_frame(row + row_step, col + col_step):
            values[row + row_step][col + col_step] = value


# Lane 0 peaks of groups 1 to 3 carry the compressor patterns, the other
# lane 0 and lane 4 peaks sum large neighbours up to the clamp.
def carry_values(rng):
    values = [[EXTREME_LOW] * SIZE for _ in range(SIZE)]
    patterns = iter(carry_patterns(rng, len(PATTERN_ROWS) * (GROUPS - 1)))
    for row in PATTERN_ROWS:
        for group in range(GROUPS):
            place_pattern(values, row, group * LANES, next(patterns) if group else top_pattern(rng))
            place_pattern(values, row, group * LANES + 4, top_pattern(rng))
    return values


# Rows of 31 clamped pixels and one peak, rows that push single pixels below
# -32768 after the subtraction, rows of random values, and uniform rows at
# either end of the range.
def mean_values(rng):
    values = []
    for row in range(SIZE):
        kind = row % 4
        if kind == 0:
            line = [EXTREME_LOW] * SIZE
            line[rng.randrange(SIZE)] = EXTREME_HIGH
        elif kind == 1:
            line = [EXTREME_HIGH] * SIZE
            line[rng.randrange(SIZE)] = EXTREME_LOW
        elif kind == 2:
            line = [4 * rng.randrange(-8191, 8191) for _ in range(SIZE)]
        else:
            line = [rng.choice((EXTREME_LOW, EXTREME_HIGH))] * SIZE
        values.append(line)
    return values


def extreme_stream(frames):
    lines = prelude()
    for values in frames:
        lines += frame_lines(extreme_samples(values))
    return finish(lines)


def case_extreme():
    rng = random.Random(0x5EED_0008)
    tables = extreme_tables()
    acquisitions = []

    registers = Registers(frames=2, sum_mode=1, cm_threshold=NEGATIVE, hit_threshold=EXTREME_HIT,
                          share_threshold=EXTREME_SHARE, edges=EXTREME_EDGES)
    acquisitions.append((registers, extreme_stream([carry_values(rng) for _ in range(4)])))

    registers = Registers(frames=2, sum_mode=1, cm_threshold=POSITIVE, hit_threshold=10000,
                          share_threshold=1000, edges=EXTREME_EDGES)
    acquisitions.append((registers, extreme_stream([mean_values(rng) for _ in range(4)])))

    return tables, acquisitions


# ---- Abort ------------------------------------------------------------------

def case_abort():
    rng = random.Random(0x5EED_0007)
    tables = detector_tables(rng)
    acquisitions = []

    lines = prelude()
    for _ in range(4):
        lines += frame_lines(detector_samples(rng, edge_rows_scene(rng, 6.0), tables))
    # ABORT well after the third tagged frame, once its events are in the banks.
    pause = idle_lines(300)
    pause[150].cmd = model.CMD_ABORT
    lines += pause
    lines += frame_lines(detector_samples(rng, edge_rows_scene(rng, 6.0), tables))
    acquisitions.append((detector_registers(10, 0), finish(lines)))

    tagged = []
    for _ in range(2):
        tagged += frame_lines(detector_samples(rng, edge_rows_scene(rng, 6.0), tables))
    acquisitions.append((detector_registers(2, 0), short_stream(rng, tables, tagged)))

    # A hit at (31,31) in bin 7 makes the last readout word differ from a
    # closing word, which the testbench needs to tell the two apart.
    scene = sparse_scene(rng, [(SIZE - 1, SIZE - 1)], 6.0, energy=6500)
    tagged = frame_lines(detector_samples(rng, scene, tables))
    acquisitions.append((detector_registers(1, 0), short_stream(rng, tables, tagged)))

    return tables, acquisitions


CASES = {
    "workload": case_workload,
    "stall":    case_stall,
    "format":   case_format,
    "row31":    case_row31,
    "window":   case_window,
    "bins":     case_bins,
    "extreme":  case_extreme,
    "abort":    case_abort,
}


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=Path, default=CASES_DIR, help="case folder root")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")

    for name in names:
        tables, acquisitions = CASES[name]()
        results = write_case(arguments.output / name, tables, acquisitions)
        for index, (line_count, result) in enumerate(results):
            counters = result.counters
            print(f"{name:10s} acq{index}  lines {line_count:5d}  frames {counters.frame_count:2d}  "
                  f"partial {counters.partial_count}  events {counters.event_count:5d}  "
                  f"range {counters.range_count:4d}  format_error {counters.format_error}"
                  f"{'  aborted' if result.aborted else ''}")


if __name__ == "__main__":
    main()
