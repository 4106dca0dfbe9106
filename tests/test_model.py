# -----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# -----------------------------------------------------------------------------

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import evp_model as model
from evp_model import Line, Registers

CASES = ROOT / "tests" / "cases"
UNITY = [model.table_word(0x4000, 0)] * model.TABLE_WORDS
EDGES = (100, 200, 300, 400, 500, 600, 700, 800, 900)


# ---- Helpers ----------------------------------------------------------------

def blank():
    return [[0] * model.SIZE for _ in range(model.SIZE)]


def frame_lines(values):
    lines = []
    for row in range(model.SIZE):
        for group in range(model.GROUPS):
            samples = [values[row][group * model.LANES + lane] for lane in range(model.LANES)]
            lines.append(Line(valid=1, sof=int(row == 0 and group == 0), sor=int(group == 0), samples=samples))
    return lines


def stream(*parts, tail=8):
    # START at line 0, tagging from line 600
    lines = [Line() for _ in range(600)]
    lines[0].cmd = model.CMD_START
    for part in parts:
        lines += part
    lines += [Line() for _ in range(tail)]
    lines.append(Line(cmd=model.CMD_END))
    return lines


def registers(frames=1, sum_mode=0, hit=100, share=50, edges=EDGES):
    return Registers(frames=frames, sum_mode=sum_mode, cm_threshold=0x8000,
                     hit_threshold=hit & 0xFFFF, share_threshold=share & 0xFFFF, edges=edges)


def scene(peaks):
    values = blank()
    for (row, col), value in peaks.items():
        values[row][col] = value
    return values


def counted(result):
    return sorted((row, col) for frame in result.frames for row, col, _, _ in frame.counted)


def run(lines, **settings):
    return model.run_acquisition(UNITY, registers(**settings), lines)


# ---- Correction -------------------------------------------------------------

def test_correct_unity_gain():
    assert model.correct(3000, model.table_word(0x4000, 1000)) == 2000
    assert model.correct(1000, model.table_word(0x4000, 3000)) == -2000


def test_correct_rounds_negative_products_down():
    # p = -8192 is exactly -0.5 and rounds up to 0, p = -8193 floors to -1
    assert model.correct(0, model.table_word(0x2000, 1)) == 0
    assert model.correct(0, model.table_word(0x2001, 1)) == -1
    assert model.correct(0, model.table_word(0x2000, 3)) == -1
    assert model.correct(0, model.table_word(0x6000, 1)) == -1
    assert model.correct(1, model.table_word(0x2000, 0)) == 1


def test_correct_clamps():
    assert model.correct(16383, model.table_word(0xFFFF, 0)) == 32767
    assert model.correct(0, model.table_word(0xFFFF, 65535)) == -32768
    assert model.correct(8192, model.table_word(0x8000, 0)) == 16384


# ---- Common mode ------------------------------------------------------------

def test_mean_rounds_half_up():
    high = [500] * 30
    assert model.row_mean([1, 2] + high, 100) == 2
    assert model.row_mean([-1, -2] + high, 100) == -1
    assert model.row_mean([-3, -4] + high, 100) == -3
    assert model.row_mean([-1, -1, -2] + [500] * 29, 100) == -1
    assert model.row_mean([-2, -2, -1] + [500] * 29, 100) == -2


def test_mean_with_no_pixel_below_threshold():
    values = list(range(100, 132))
    assert model.row_mean(values, 100) == 0
    assert model.common_mode(values, 0x8000) == values


def test_common_mode_threshold_is_signed_and_output_clamped():
    values = [-32768] * 16 + [32767] * 16
    assert model.row_mean(values, 0) == -32768
    assert model.common_mode(values, 0) == [0] * 16 + [32767] * 16
    assert model.row_mean([-20] + [0] * 31, 0xFFF6) == -20


# ---- Window -----------------------------------------------------------------

def test_peak_ties_go_to_the_earlier_pixel():
    values = scene({(4, 4): 1000, (4, 5): 1000, (9, 9): 800, (10, 9): 800})
    assert model.find_peaks(values, 100) == [(4, 4), (9, 9)]


def test_border_peak_ignores_padding_when_rejecting():
    values = [[-100] * model.SIZE for _ in range(model.SIZE)]
    values[0][0] = 1995
    values[31][17] = 1995
    events = model.window_events(values, 100, -50, 0)
    assert events == [(0, 0, 1995), (31, 17, 1995)]


def test_border_peak_sum_is_clamped_not_wrapped():
    values = [[-32768] * model.SIZE for _ in range(model.SIZE)]
    values[0][0] = 1995
    values[0][9] = 1995
    assert model.window_events(values, 100, -32768, 1) == [(0, 0, 0), (0, 9, 0)]

    values = scene({(0, 0): 1995, (31, 31): 1995, (0, 16): 1995})
    assert model.window_events(values, 100, -32768, 1) == [(0, 0, 1995), (0, 16, 1995), (31, 31, 1995)]
    assert model.window_events(values, 100, -32768, 0) == []


def test_neighbour_charge_goes_to_the_earlier_peak():
    row = scene({(10, 5): 3000, (10, 7): 2800, (10, 6): 600})
    assert model.window_events(row, 1000, 300, 1) == [(10, 5, 3600), (10, 7, 2800)]
    assert model.window_events(row, 1000, 300, 0) == []

    column = scene({(5, 5): 3000, (7, 5): 2800, (6, 5): 600})
    assert model.window_events(column, 1000, 300, 1) == [(5, 5, 3600), (7, 5, 2800)]

    diagonal = scene({(5, 7): 2000, (7, 9): 3000, (6, 8): 600, (6, 9): 400})
    assert model.window_events(diagonal, 1000, 300, 1) == [(5, 7, 2600), (7, 9, 3400)]

    across = scene({(3, 7): 2000, (5, 7): 2500, (4, 8): 500, (6, 8): 700})
    assert model.window_events(across, 1000, 300, 1) == [(3, 7, 2500), (5, 7, 3200)]


def test_only_peaks_take_charge():
    values = scene({(10, 5): 3000, (10, 7): 900, (10, 6): 600, (10, 8): 100})
    assert model.find_peaks(values, 1000) == [(10, 5)]
    assert model.window_events(values, 1000, 300, 1) == [(10, 5, 3600)]

    values = scene({(10, 5): 900, (10, 7): 3000, (10, 6): 600})
    assert model.window_events(values, 1000, 300, 1) == [(10, 7, 3600)]


def test_shared_peak_below_share_threshold_is_isolated():
    values = scene({(12, 12): 2500, (12, 13): 299, (13, 13): 300})
    assert model.window_events(values, 1000, 300, 0) == []
    assert model.window_events(values, 1000, 301, 0) == [(12, 12, 2500)]
    assert model.window_events(values, 1000, 300, 1) == [(12, 12, 2800)]


# ---- Binning and banks ------------------------------------------------------

def test_bin_edges():
    assert model.bin_of(99, EDGES) is None
    assert model.bin_of(100, EDGES) == 0
    assert model.bin_of(199, EDGES) == 0
    assert model.bin_of(200, EDGES) == 1
    assert model.bin_of(899, EDGES) == 7
    assert model.bin_of(900, EDGES) is None
    assert model.bin_of(65535, (0,) * 8 + (65535,)) is None


def test_unsorted_edges_take_the_lowest_bin():
    edges = (500, 3000, 2000, 20000, 40000, 40001, 60000, 65534, 65535)
    assert model.bin_of(2500, edges) == 0
    assert model.bin_of(3000, edges) == 2
    assert model.bin_of(40000, edges) == 4
    assert model.bin_of(65534, edges) == 7
    assert model.bin_of(65535, edges) is None
    assert model.bin_of(100, (100, 100) + (200,) * 7) == 1


def test_bank_saturates():
    banks = model.Banks()
    banks.counts[3][7] = [65534, 12]
    banks.increment(3, 7, 0)
    banks.increment(3, 7, 0)
    banks.increment(3, 7, 1)
    assert banks.counts[3][7] == [65535, 13]
    assert banks.readout()[3 * 512 + 7] == (13 << 16) | 65535


def test_readout_order_and_halves():
    values = scene({(2, 13): 150, (31, 0): 850})
    result = run(stream(frame_lines(values)))
    expected = [0] * model.READOUT_WORDS
    expected[5 * 512 + ((2 << 4) | (1 << 2) | 0)] = 1
    expected[0 * 512 + ((31 << 4) | (0 << 2) | 3)] = 1 << 16
    assert result.words == expected
    assert result.counters.as_list() == [1, 0, 2, 0, 0]


def test_saturation_in_an_acquisition():
    values = scene({(2, 13): 150})
    acquisition = model.Acquisition(UNITY, registers())
    acquisition.banks.counts[5][36] = [65535, 65535]
    result = acquisition.run(stream(frame_lines(values)))
    assert result.words[5 * 512 + 36] == 0xFFFF_FFFF
    assert result.counters.event_count == 1


# ---- Tagging ----------------------------------------------------------------

def test_frame_before_the_acquisition_is_not_counted():
    values = scene({(31, 4): 300, (30, 20): 300, (0, 9): 300})
    lines = stream(frame_lines(values), frame_lines(values), frame_lines(values))
    lines = lines[128:]
    lines[0].cmd = model.CMD_START
    result = run(lines)
    tagged = [frame for frame in result.frames if frame.tagged]
    assert [frame.line for frame in tagged] == [600]
    assert counted(result) == [(0, 9), (30, 20), (31, 4)]
    assert result.counters.as_list() == [1, 0, 3, 0, 0]


def test_frames_after_the_last_tagged_one_are_not_counted():
    values = scene({(15, 15): 450})
    result = run(stream(*[frame_lines(values)] * 4), frames=3)
    assert result.counters.frame_count == 3
    assert result.words[7 * 512 + ((15 << 4) | (1 << 2) | 1)] == 3 << 16


def test_pix_sof_inside_the_start_window_is_refused():
    lines = stream(frame_lines(blank()))
    lines = lines[60:]
    lines[0].cmd = model.CMD_START
    with pytest.raises(ValueError, match="START window"):
        run(lines)


def test_stream_must_end_the_acquisition():
    with pytest.raises(ValueError, match="never ended"):
        run(stream(frame_lines(blank())), frames=2)
    lines = stream(frame_lines(blank()))[:-1]
    with pytest.raises(ValueError, match="no end line"):
        run(lines)


# ---- Stream rules -----------------------------------------------------------

def test_valid_low_inside_a_frame():
    values = scene({(27, 5): 300, (28, 12): 300, (29, 20): 300, (30, 3): 300, (31, 28): 300})
    first = frame_lines(values)
    first[120].valid = 0
    result = run(stream(first, frame_lines(scene({(1, 1): 300}))), frames=2)
    assert counted(result) == [(1, 1), (27, 5), (28, 12)]
    assert result.counters.as_list() == [2, 1, 3, 0, 1]


def test_valid_low_between_frames_is_no_error():
    values = scene({(31, 28): 300})
    gap = [Line(valid=0) for _ in range(5)]
    result = run(stream(frame_lines(values), gap, frame_lines(values)), frames=2)
    assert result.counters.as_list() == [2, 0, 2, 0, 0]


def test_early_pix_sof_cuts_the_row_above():
    values = scene({(9, 14): 300, (10, 24): 300, (11, 6): 300})
    first = frame_lines(values)[:44]
    result = run(stream(first, frame_lines(scene({(31, 0): 300}))), frames=2)
    assert counted(result) == [(9, 14), (31, 0)]
    assert result.counters.as_list() == [2, 1, 2, 0, 1]


def test_row_cut_by_valid_low():
    values = scene({(3, 27): 300, (4, 3): 300, (5, 10): 300})
    first = frame_lines(values)
    for line in first[22:]:
        line.valid = 0
    result = run(stream(first, frame_lines(scene({(6, 6): 300}))), frames=2)
    assert counted(result) == [(3, 27), (6, 6)]
    assert result.counters.as_list() == [2, 1, 2, 0, 1]


def test_late_pix_sof():
    values = scene({(0, 9): 300, (12, 12): 300})
    stray = frame_lines(values)[:4]
    for line in stray:
        line.sof = 0
    late = frame_lines(values)
    late[0].sof = 0
    late[1].sof = 1
    result = run(stream(frame_lines(values), stray, late), frames=2)
    assert counted(result) == [(0, 9), (12, 12)]
    assert result.counters.as_list() == [2, 1, 2, 0, 1]
    assert result.frames[-1].end_line == result.frames[-1].line


def test_stray_groups_are_no_error():
    values = scene({(0, 9): 300})
    stray = frame_lines(values)[:6]
    for line in stray:
        line.sof = 0
    result = run(stream(stray, frame_lines(values)))
    assert result.counters.as_list() == [1, 0, 1, 0, 0]


def test_repeated_pix_sof():
    values = scene({(3, 3): 300, (31, 17): 300})
    repeated = frame_lines(values)
    repeated.insert(0, Line(valid=1, sof=1, sor=1, samples=list(repeated[0].samples)))
    double = frame_lines(values)
    double[1].sof = 1
    result = run(stream(repeated, double), frames=4)
    tagged = [frame for frame in result.frames if frame.tagged]
    assert [frame.error for frame in tagged] == [True, False, True, True]
    assert counted(result) == [(3, 3), (31, 17)]
    assert result.counters.as_list() == [4, 3, 2, 0, 1]


def test_misplaced_pix_sor():
    values = scene({(10, 9): 300, (11, 17): 300, (23, 22): 300, (24, 8): 300})
    first = frame_lines(values)
    first[12 * 4 + 2].sor = 1
    second = frame_lines(values)
    second[25 * 4].sor = 0
    result = run(stream(first, second), frames=2)
    assert counted(result) == [(10, 9), (10, 9), (11, 17), (23, 22)]
    assert result.counters.as_list() == [2, 2, 4, 0, 1]

    sof_without_sor = frame_lines(values)
    sof_without_sor[0].sor = 0
    result = run(stream(sof_without_sor))
    assert result.counters.as_list() == [1, 1, 0, 0, 1]


def test_single_frame_with_valid_low_still_ends():
    values = scene({(8, 2): 300, (9, 19): 300})
    only = frame_lines(values)
    for line in only[40:]:
        line.valid = 0
    result = run(stream(only, tail=200))
    assert result.words is not None
    assert counted(result) == [(8, 2)]
    assert result.counters.as_list() == [1, 1, 1, 0, 1]


def test_frame_open_at_the_end_of_stream_is_partial():
    values = scene({(2, 2): 300})
    lines = stream(frame_lines(values)[:100], tail=0)
    result = run(lines)
    assert counted(result) == [(2, 2)]
    assert result.counters.as_list() == [1, 1, 1, 0, 1]


def test_abort_ends_without_readout():
    values = scene({(31, 5): 300, (4, 4): 950})
    pause = [Line() for _ in range(300)]
    pause[150].cmd = model.CMD_ABORT
    result = run(stream(frame_lines(values), frame_lines(values), pause, frame_lines(values)), frames=10)
    assert result.aborted
    assert result.words is None
    assert result.counters.as_list() == [2, 0, 2, 2, 0]


def test_abort_inside_a_tagged_frame_is_refused():
    lines = stream(frame_lines(blank()))
    lines[650].cmd = model.CMD_ABORT
    with pytest.raises(ValueError, match="ABORT too close"):
        run(lines, frames=2)


# ---- Line format ------------------------------------------------------------

def test_line_encoding_round_trip():
    line = Line(cmd=1, valid=1, sof=0, sor=1, samples=[1, 2, 3, 0x3FFF, 5, 6, 7, 8])
    word = model.encode_line(line)
    assert word >> 116 == 1
    assert (word >> 113) & 0x7 == 0b101
    assert (word >> (14 * 3)) & 0x3FFF == 0x3FFF
    assert model.decode_line(word) == line


def test_table_index():
    assert model.table_index(0, 0) == 0
    assert model.table_index(0, 1) == 128
    assert model.table_index(0, 2) == 256
    assert model.table_index(5, 15) == 3 * 256 + 128 + 5 * 4 + 1


# ---- Committed cases --------------------------------------------------------

CASE_COUNTS = {"workload": 2, "stall": 1, "format": 7, "row31": 2, "window": 10, "bins": 2, "abort": 3,
               "extreme": 2}


def load(case, index):
    folder = CASES / case
    tables = model.read_hex(folder / "tables.hex")
    config = model.read_config(folder / f"acq{index}" / "config.hex")
    lines = model.read_stream(folder / f"acq{index}" / "stream.hex")
    expect = model.read_hex(folder / f"acq{index}" / "expect.hex")
    return tables, config, lines, expect


def test_generator_is_deterministic(tmp_path):
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", str(tmp_path)]
    subprocess.run(command, check=True, capture_output=True)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    assert fresh == committed
    for path in fresh:
        assert filecmp.cmp(tmp_path / path, CASES / path, shallow=False), path


@pytest.mark.parametrize("case", sorted(CASE_COUNTS))
def test_case_files_match_the_model(case):
    count = model.read_hex(CASES / case / "count.hex")
    assert count == [CASE_COUNTS[case]]
    for index in range(CASE_COUNTS[case]):
        tables, config, lines, expect = load(case, index)
        assert len(tables) == 1024
        assert len(expect) == 4096 + 5
        result = model.run_acquisition(tables, config, lines)
        words = result.words if result.words is not None else [0] * 4096
        assert words + result.counters.as_list() == expect


def test_workload_fills_every_bin():
    for index in (0, 1):
        tables, config, lines, _ = load("workload", index)
        result = model.run_acquisition(tables, config, lines)
        bins = {bin_index for frame in result.frames for _, _, _, bin_index in frame.counted}
        assert bins == set(range(8)) | {None}
        assert result.counters.frame_count == 16
        assert config.sum_mode == index
        assert 2500 < len(lines) < 3500


def test_format_case_keeps_and_drops_events():
    for index in range(7):
        tables, config, lines, _ = load("format", index)
        result = model.run_acquisition(tables, config, lines)
        assert result.counters.event_count > 0
        assert result.counters.format_error == 1
        dropped = [event for frame in result.frames if frame.tagged and frame.error
                   for event in frame.events
                   if (event[0], event[1]) not in {(row, col) for row, col, _, _ in frame.counted}]
        assert dropped or index in (2, 3)


def test_window_case_holds_the_shared_pair():
    tables, config, lines, _ = load("window", 2)
    result = model.run_acquisition(tables, config, lines)
    first = next(frame for frame in result.frames if frame.tagged)
    energies = {(row, col): energy for row, col, energy, _ in first.counted}
    assert energies[(10, 5)] == 3600
    assert energies[(10, 7)] == 2800
