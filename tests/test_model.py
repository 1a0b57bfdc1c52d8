# Reference model tests with hand-worked expectations

import pathlib
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import ocu_model as m  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"
ZERO_WEIGHTS = [[0] * m.FEATURES for _ in range(m.GRADES)]


# Beat builders

def config(opcode, value=0, word=0, last=1):
    return (2, last, m.config_data(opcode, value, word))


def coefficients(weights=ZERO_WEIGHTS, biases=(0,) * 8):
    words = m.coef_words(weights, biases)
    return [config(m.OP_COEF, address, word, last=0) for address, word in enumerate(words)]


def setup(width, belt=0, weights=ZERO_WEIGHTS, biases=(0,) * 8):
    return coefficients(weights, biases) + [config(m.OP_WIDTH, width, last=0), config(m.OP_BELT, belt)]


def pixel(top, band=10):
    scores = [0] * m.CLASSES
    scores[top] = 100
    return m.pixel_data([band] * m.BANDS, scores)


FG = pixel(1)
BG = pixel(0)


def row_beats(row, fg=FG, bg=BG, start=True, end=True):
    beats = []
    for x, char in enumerate(row):
        tuser = int(start and x == 0)
        tlast = int(end and x == len(row) - 1)
        beats.append((tuser, tlast, fg if char == "#" else bg))
    return beats


def frame(rows, **kwargs):
    beats = []
    for row in rows:
        beats += row_beats(row, **kwargs)
    return beats


def end_frame():
    return [config(m.OP_END_FRAME)]


def results(outputs):
    return [m.unpack_result(item.data) for item in outputs if not item.last]


def summaries(outputs):
    return [m.unpack_summary(item.data) for item in outputs if item.last]


def result(pixels, x_min, x_max, last_line, grade=0, limit=0):
    return {"grade": grade, "limit": limit, "pixels": pixels, "x_min": x_min, "x_max": x_max,
            "last_line": last_line}


def rect_line(width, runs, fg=FG, bg=BG):
    row = ["."] * width
    for start, end in runs:
        row[start:end + 1] = "#" * (end - start + 1)
    return row_beats(row, fg, bg)


# Specification example and merge shapes

def test_specification_example():
    beats = setup(8) + frame([".##..##.", ".######.", "........"]) + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(10, 1, 6, 1)]
    # An 8-pixel closing line is too short to time the scorer alone
    assert outputs[1].kind == m.KIND_LINE_END
    assert outputs[1].beat == len(beats) - 2
    assert summaries(outputs)[-1] == {"objects": 1, "dropped": 0, "lines": 3, "flags": 0}


def test_first_packet_ends_an_empty_frame():
    outputs = m.run(setup(8))
    assert outputs == [m.Output(1, 1 << 63, m.KIND_SUMMARY, 0)]


def test_u_and_object_inside():
    rows = ["#.....#", "#..#..#", "#.....#", "#######", "......."]
    outputs = m.run(setup(7) + frame(rows) + end_frame())
    assert results(outputs) == [result(1, 3, 3, 1), result(13, 0, 6, 3)]
    assert [item.kind for item in outputs[1:3]] == [m.KIND_LINE_END, m.KIND_LINE_END]


def test_quiet_line_close_kind():
    width = m.QUIET_LINE_PIXELS
    rows = ["##" + "." * (width - 2), "." * width, "." * width]
    outputs = m.run(setup(width) + frame(rows) + end_frame())
    assert results(outputs) == [result(2, 0, 1, 0)]
    assert outputs[1].kind == m.KIND_EMPTY_LINE


def test_dr4_stale_root():
    # P1 [2,9] and P3 [24,30] share root A, P2 [12,20] is B; C1 folds B, C2 meets P2 again
    rows = [[(2, 30)], [(2, 9), (24, 30)], [(2, 9), (12, 20), (24, 30)], [(5, 13), (15, 25)], []]
    beats = setup(32)
    for runs in rows:
        beats += rect_line(32, runs)
    model = m.Ocu()
    for beat in beats + end_frame():
        model.step(*beat)
    assert results(model.outputs) == [result(29 + 15 + 24 + 20, 2, 30, 3)]
    line3 = [stats for stats in model.line_stats if stats["frame"] == 1][3]
    assert (line3["runs"], line3["folds"], line3["inits"]) == (2, 1, 0)


def test_dr4_w_bottom():
    outputs = m.run(setup(10) + frame(["##..##..##", ".####.###.", ".........."]) + end_frame())
    assert results(outputs) == [result(13, 0, 9, 1)]


def test_dr4_link_cycle_frame():
    outputs = m.run(setup(6) + frame(["..####", "#.##.#", "###.#.", ".###.#"]) + end_frame())
    assert results(outputs) == [result(16, 0, 5, 3)]
    assert outputs[1].kind == m.KIND_FRAME_END


def test_merge_of_merges_in_one_line():
    model = m.Ocu()
    for beat in setup(11) + frame(["##.##.##.##", ".##.######.", "..........."]) + end_frame():
        model.step(*beat)
    assert results(model.outputs) == [result(16, 0, 10, 1)]
    assert model.line_stats[1]["folds"] == 3


def test_edges_at_0_and_2047():
    beats = setup(2048)
    for runs in [[(0, 0), (2047, 2047)], [(1, 1), (2046, 2046)], [(0, 5), (2042, 2047)],
                 [(0, 5), (2042, 2047)], []]:
        beats += rect_line(2048, runs)
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(14, 0, 5, 3), result(14, 2042, 2047, 3)]


def test_dr16_object_then_empty_line():
    outputs = m.run(setup(4) + frame([".##.", ".##.", "...."]) + end_frame())
    assert results(outputs) == [result(4, 1, 2, 1)]


def test_dr20_order_follows_rotating_allocation():
    # (0,1) closes at line 1; (2,0) gets label 2, not the freed label 0, so (1,3) leaves first
    outputs = m.run(setup(4) + frame([".#..", "...#", "#.#."]) + end_frame())
    assert results(outputs) == [result(1, 1, 1, 0), result(2, 2, 3, 2), result(1, 0, 0, 2)]
    assert [item.kind for item in outputs[1:4]] == [m.KIND_LINE_END, m.KIND_FRAME_END, m.KIND_FRAME_END]


def test_dr10_closed_label_reused_after_wrap():
    # 256 dots take every label; label 0 closes and is the next one found after 255, as the
    # only free label, although the last close pass closed it
    dots = [(8 * index, 8 * index) for index in range(256)]
    beats = setup(2048)
    beats += rect_line(2048, dots)
    beats += rect_line(2048, dots[1:])
    beats += rect_line(2048, [(4, 4)] + dots[1:])
    beats += rect_line(2048, [])
    model = m.Ocu()
    for beat in beats:
        model.step(*beat)
    found = results(model.outputs)
    assert found[0] == result(1, 0, 0, 0)
    assert found[1] == result(1, 4, 4, 2)
    assert found[2] == result(3, 8, 8, 2)
    assert len(found) == 257


def test_allocation_passes_over_the_last_close_pass():
    # Label 1 closes at the end of line 1 and label 0 at the end of line 2. The new run of
    # line 3 takes label 1, because label 0 may still wait for its fetch.
    dots = [(8 * index, 8 * index) for index in range(256)]
    beats = setup(2048)
    beats += rect_line(2048, dots)
    beats += rect_line(2048, dots[:1] + dots[2:])
    beats += rect_line(2048, dots[2:])
    beats += rect_line(2048, [(4, 4)] + dots[2:])
    model = m.Ocu()
    for beat in beats:
        model.step(*beat)
    assert model.state[1] == m.LIVE
    assert model.state[0] == m.FREE


def test_merged_label_freed_at_second_line_end():
    model = m.Ocu()
    for beat in setup(5) + frame(["#...#", "#####"]):
        model.step(*beat)
    assert model.state[1] == m.MERGED
    for beat in row_beats("#...."):
        model.step(*beat)
    assert model.state[1] == m.FREE
    assert model.state[0] == m.LIVE


def test_walk_of_three_links_is_compressed():
    # Dots 1 to 4 sit in the gaps of comb 0. Line 3 folds the comb into dot 1 and each dot into
    # the next, and reads no link of dot 1 after its fold.
    rows = ["#################", "#...#...#...#...#", "#.#.#.#.#.#.#.#.#", "#.###.###.###.###"]
    model = m.Ocu()
    for beat in setup(17) + frame(rows):
        model.step(*beat)
    assert [entry.label for entry in model.previous] == [0, 1, 2, 3, 4]
    assert model.parent[1:5] == [2, 3, 4, 4]

    # The bar walks from dot 1 through dots 2 and 3 to dot 4, and both links on the way point
    # at the root afterwards
    for beat in row_beats("#" * 17):
        model.step(*beat)
    assert model.parent[1:3] == [4, 4]
    for beat in row_beats("." * 17) + end_frame():
        model.step(*beat)
    assert results(model.outputs) == [result(61, 0, 16, 4)]


# Front end

def test_top_class_ties_go_to_lower_index():
    tied = m.pixel_data([7] * m.BANDS, [50, 50, 0, 0, 0, 0, 0, 0])
    assert m.decode_pixel(tied)[1] == 0
    assert m.run(setup(2, belt=0) + [(1, 0, tied), (0, 1, tied)] + end_frame())[-1].data == m.summary_word(0, 0, 1, 0)
    outputs = m.run(setup(2, belt=1) + [(1, 0, tied), (0, 1, tied)] + end_frame())
    assert results(outputs) == [result(2, 0, 1, 0)]


def test_short_line():
    beats = setup(8) + row_beats("..##") + row_beats("...#....") + row_beats("........") + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(3, 2, 3, 1)]
    assert summaries(outputs)[-1]["flags"] == m.FLAG_SHORT_LINE
    assert summaries(outputs)[-1]["lines"] == 3


def test_long_line_discards_up_to_tlast():
    # Beats 8 to 11 are dropped, tlast included, and start no line
    beats = setup(8) + row_beats("......######") + row_beats("#.......") + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(2, 6, 7, 0), result(1, 0, 0, 1)]
    assert outputs[1].beat == len(beats) - 2
    assert summaries(outputs)[-1] == {"objects": 2, "dropped": 0, "lines": 2, "flags": m.FLAG_LONG_LINE}


def test_long_line_discard_ends_at_tuser0_and_config():
    beats = setup(4) + row_beats("##..##", end=False) + row_beats("...#", end=False)
    beats += [config(m.OP_END_FRAME)]
    outputs = m.run(beats)
    assert results(outputs) == [result(2, 0, 1, 0), result(1, 3, 3, 1)]
    assert summaries(outputs)[-1]["flags"] == m.FLAG_LONG_LINE
    assert summaries(outputs)[-1]["lines"] == 2


def test_start_in_line_ends_the_open_run():
    beats = setup(8) + row_beats("..###", end=False) + row_beats("#####...") + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(8, 0, 4, 1)]
    assert summaries(outputs)[-1]["flags"] == m.FLAG_START_IN_LINE


def test_config_in_line_flushes_the_open_run():
    beats = setup(8) + row_beats("..##....") + row_beats("...###", end=False)
    config_index = len(beats)
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(5, 2, 5, 1)]
    assert outputs[1].kind == m.KIND_FRAME_END and outputs[1].beat == config_index
    assert summaries(outputs)[-1] == {"objects": 1, "dropped": 0, "lines": 2, "flags": m.FLAG_CONFIG_IN_LINE}


def test_line_start_without_tuser0():
    outputs = m.run(setup(4) + row_beats(".##.", start=False) + end_frame())
    assert results(outputs) == [result(2, 1, 2, 0)]
    assert summaries(outputs)[-1]["flags"] == 0


# Configuration

def test_refused_widths_keep_the_old_width_and_flag_the_next_frame():
    beats = setup(4) + [config(m.OP_WIDTH, 0, last=0), config(m.OP_WIDTH, 2049)]
    beats += row_beats("#..#") + end_frame() + end_frame()
    sums = summaries(m.run(beats))
    assert sums[2] == {"objects": 2, "dropped": 0, "lines": 1, "flags": m.FLAG_WIDTH_REFUSED}
    assert sums[3]["flags"] == 0


def test_width_2048_is_taken():
    beats = setup(4) + [config(m.OP_WIDTH, 2048)] + rect_line(2048, [(2047, 2047)]) + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(1, 2047, 2047, 0)]
    assert summaries(outputs)[-1]["flags"] == 0


def test_unknown_opcode():
    beats = setup(4) + [config(4, 0, last=0), config(15)] + end_frame() + end_frame()
    sums = summaries(m.run(beats))
    assert sums[2]["flags"] == m.FLAG_UNKNOWN_OPCODE
    assert sums[3]["flags"] == 0


def test_belt_class_change():
    beats = setup(4, belt=0) + row_beats("##..") + [config(m.OP_BELT, 1)] + row_beats("##..")
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(2, 0, 1, 0), result(2, 2, 3, 0)]


def test_coefficients_change_between_frames():
    weights_a = [[0] * m.FEATURES for _ in range(m.GRADES)]
    weights_a[5][m.BANDS + 1] = 1
    weights_b = [[0] * m.FEATURES for _ in range(m.GRADES)]
    weights_b[6][0] = 1
    beats = setup(4, weights=weights_a) + row_beats("##..")
    beats += coefficients(weights_b) + [config(m.OP_END_FRAME)] + row_beats("##..") + end_frame()
    assert [item["grade"] for item in results(m.run(beats))] == [5, 6]


def test_packet_cut_short_by_a_pixel_beat():
    beats = setup(4) + [config(m.OP_WIDTH, 2, last=0)] + row_beats("##") + [config(m.OP_END_FRAME)]
    outputs = m.run(beats)
    assert results(outputs) == [result(2, 0, 1, 0)]
    assert len(summaries(outputs)) == 3


def test_configuration_beat_with_tuser0():
    beats = setup(4) + [(3, 1, m.config_data(m.OP_WIDTH, 2))] + row_beats("#.") + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(1, 0, 0, 0)]
    assert summaries(outputs)[-1]["flags"] == 0


def test_dr21_one_line_frames_back_to_back():
    beats = setup(6) + row_beats("##..##") + end_frame() + row_beats(".####.") + end_frame() + end_frame()
    outputs = m.run(beats)
    assert results(outputs) == [result(2, 0, 1, 0), result(2, 4, 5, 0), result(4, 1, 4, 0)]
    assert summaries(outputs)[-1] == {"objects": 0, "dropped": 0, "lines": 0, "flags": 0}


def test_missing_coefficients_raise_only_when_scoring():
    beats = [config(m.OP_WIDTH, 4)] + row_beats("....") + end_frame()
    assert len(m.run(beats)) == 2
    with pytest.raises(m.CoefficientError):
        m.run(coefficients()[:-1] + [config(m.OP_WIDTH, 4)] + row_beats("#...") + end_frame())


# Overflow

def test_dr5_label_overflow():
    beats = setup(2048)
    beats += rect_line(2048, [(15 * index, 15 * index) for index in range(137)])
    beats += rect_line(2048, [(15 * index + 7, 15 * index + 7) for index in range(137)])
    beats += rect_line(2048, [])
    outputs = m.run(beats + end_frame())
    found = results(outputs)
    assert len(found) == 256
    assert found[137] == result(1, 7, 7, 1)
    assert found[-1] == result(1, 15 * 118 + 7, 15 * 118 + 7, 1)
    assert summaries(outputs)[-1] == {"objects": 256, "dropped": 18, "lines": 3, "flags": m.FLAG_NO_LABEL}


def test_run_list_overflow_and_fold_of_the_kept_runs():
    dots = [(2 * index, 2 * index) for index in range(1024)]
    beats = setup(2048) + rect_line(2048, dots) + rect_line(2048, [(0, 2047)]) + rect_line(2048, [])
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(2048 + 256, 0, 2047, 1)]
    assert summaries(outputs)[-1] == {"objects": 1, "dropped": 768, "lines": 3, "flags": m.FLAG_LIST_FULL}


def test_dropped_run_continues_nothing():
    # The 257th run of line 1 is the only one under object 0, which then closes at that line end
    dots = [(2 * index, 2 * index) for index in range(256)]
    beats = setup(2048) + rect_line(2048, [(0, 600), (1000, 1005)]) + rect_line(2048, dots + [(1002, 1003)])
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(6, 1000, 1005, 0), result(601 + 256, 0, 600, 1)]
    assert summaries(outputs)[-1]["dropped"] == 1


# Pixel limit

def limit_frame(lines, width=256, biases=(0,) * 8):
    beats = setup(width, biases=biases)
    for runs in lines:
        beats += rect_line(width, runs)
    return beats


def test_limit_reached_exactly_by_a_run_then_no_second_result():
    lines = [[(0, 255)]] * 255 + [[(0, 254)], []]
    outputs = m.run(limit_frame(lines) + end_frame())
    assert results(outputs) == [result(65535, 0, 255, 255, grade=7, limit=1)]
    assert outputs[1].kind == m.KIND_LIMIT
    assert summaries(outputs)[-1]["objects"] == 1


def test_limit_exact_then_frame_end_gives_nothing():
    lines = [[(0, 255)]] * 255 + [[(0, 254)]]
    outputs = m.run(limit_frame(lines) + end_frame())
    assert len(results(outputs)) == 1


def test_limit_passed_by_a_run():
    # 65,300 pixels and a run of 241; the run ends at the belt pixel x = 241, whose beat is reported
    lines = [[(0, 19)]] + [[(0, 255)]] * 255 + [[(0, 240)], []]
    beats = limit_frame(lines)
    outputs = m.run(beats + end_frame())
    assert results(outputs) == [result(65300, 0, 255, 256, grade=7, limit=1), result(241, 0, 240, 256)]
    assert outputs[1].kind == m.KIND_LIMIT
    assert outputs[1].beat == len(beats) - 512 + 241


def test_dr19_add_then_fold_past_the_limit():
    # A = 60,000 and B = 5,000; the ADD gives 61,000, and the FOLD would pass 65,535
    lines = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 10 + [[(1, 1000)], []]
    outputs = m.run(limit_frame(lines, width=1024) + end_frame())
    assert results(outputs) == [result(61000, 0, 1000, 120, grade=7, limit=1), result(5000, 502, 1001, 120)]
    assert [item.kind for item in outputs[1:3]] == [m.KIND_LIMIT, m.KIND_EMPTY_LINE]


def test_fold_reaches_the_limit_exactly():
    lines = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 9 + [[(0, 499), (502, 536)]] + [[(1, 1000)], []]
    outputs = m.run(limit_frame(lines, width=1024) + end_frame())
    assert results(outputs) == [result(65535, 0, 1001, 120, grade=7, limit=1)]


def test_limit_close_waits_behind_queued_closes():
    # Three dots close at the end of line 120 and leave before the limit close of line 121
    both = [(0, 499), (502, 1001)]
    dots = [(1010, 1010), (1012, 1012), (1014, 1014)]
    lines = [[(0, 499)]] * 110 + [both] * 9 + [both + dots, both, [(1, 1000)], []]
    outputs = m.run(limit_frame(lines, width=1024) + end_frame())
    assert [item["pixels"] for item in results(outputs)] == [1, 1, 1, 61500, 5500]
    assert [item.kind for item in outputs[1:6]] == [4, 4, 4, m.KIND_LIMIT, m.KIND_EMPTY_LINE]


# Run-free line of 257 pixels after a body that reaches 65,535 with its last run. Label 0 closes
# first: the body's empty record when the body opens first, else a column at x = 0.
EMPTY_FIRST = [[(0, 254)]] * 256 + [[(0, 254), (256, 256)], []]
COLUMN_FIRST = [[(0, 0), (2, 256)]] * 257 + [[]]


@pytest.mark.parametrize("lines, pixels, kind", [
    (EMPTY_FIRST, [65535, 1], m.KIND_LINE_END),
    (COLUMN_FIRST, [65535, 257], m.KIND_EMPTY_LINE),
], ids=["empty_first", "column_first"])
def test_quiet_line_is_timed_only_when_its_first_close_gives_a_result(lines, pixels, kind):
    outputs = m.run(limit_frame(lines, width=257) + end_frame())
    assert [item["pixels"] for item in results(outputs)] == pixels
    assert [item.kind for item in outputs[1:3]] == [m.KIND_LIMIT, kind]


def test_limit_0_closes_an_empty_record_first_on_a_quiet_line():
    closes = []

    class Ocu(m.Ocu):
        def _close(self, label, kind, index):
            if kind != m.KIND_FRAME_END:
                closes.append((index, self.line_runs, self.x + 1, self.records[label].pixels))
            super()._close(label, kind, index)

    model = Ocu()
    for beat in gen_cases.case_empty_limit().expanded():
        model.step(*beat)
    limits = [m.unpack_result(item.data)["pixels"] for item in model.outputs if item.kind == m.KIND_LIMIT]
    assert limits == [m.PIXEL_LIMIT]

    # The line's first close is the empty record, and a result follows it untimed
    beat, runs, width, pixels = closes[0]
    assert runs == 0 and width >= m.QUIET_LINE_PIXELS and pixels == 0
    assert len(closes) == 2 and closes[1][0] == beat and closes[1][3] > 0
    assert [item.kind for item in model.outputs if item.beat == beat] == [m.KIND_LINE_END]
    assert all(item.kind != m.KIND_EMPTY_LINE for item in model.outputs)


# Limit grade

TWO_BODIES = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 9
LIMIT_FRAMES = {
    "run_reaches": (256, [[(0, 255)]] * 255 + [[(0, 254)], []]),
    "run_passes": (256, [[(0, 19)]] + [[(0, 255)]] * 255 + [[(0, 240)], []]),
    "fold_reaches": (1024, TWO_BODIES + [[(0, 499), (502, 536)], [(1, 1000)], []]),
    "fold_passes": (1024, TWO_BODIES + [[(0, 499), (502, 1001)], [(1, 1000)], []]),
}


@pytest.mark.parametrize("grade", [0, 5])
@pytest.mark.parametrize("name", LIMIT_FRAMES)
def test_limit_result_carries_grade_7_whatever_the_discriminant_gives(name, grade):
    width, lines = LIMIT_FRAMES[name]
    biases = [0] * m.GRADES
    biases[grade] = 1
    words = m.coef_words(ZERO_WEIGHTS, biases)
    outputs = m.run(limit_frame(lines, width, biases) + end_frame())
    graded = results(outputs)
    assert sum(item["limit"] for item in graded) == 1
    for item in graded:
        assert m.best_grade(m.grade_scores(words, m.Record(pixels=item["pixels"]))) == grade
        assert item["grade"] == (7 if item["limit"] else grade), item

    # Frame summary
    assert outputs[-1].data == m.summary_word(len(graded), 0, len(lines), 0)


def test_result_without_the_flag_keeps_its_discriminant_grade():
    for grade in range(m.GRADES):
        biases = [0] * m.GRADES
        biases[grade] = 1
        outputs = m.run(setup(4, biases=biases) + row_beats(".##.") + end_frame())
        assert results(outputs) == [result(2, 1, 2, 0, grade=grade)]


# Scorer

def test_bias_scales_an_unsigned_count_dr9():
    biases = [-900, 700, -1500, 300, 0, -50, 650, 100]
    words = m.coef_words(ZERO_WEIGHTS, biases)
    record = m.Record(pixels=40000)
    scores = m.grade_scores(words, record)
    assert scores == [bias * 40000 for bias in biases]
    assert m.best_grade(scores) == 1


def test_score_extremes_fit_49_bits():
    weights = [[-32768] * m.FEATURES for _ in range(m.GRADES)]
    weights[2] = [32767] * m.FEATURES
    words = m.coef_words(weights, [-32768] * 8)
    record = m.Record(pixels=65535, sums=[65535 * 4095] * 12, counts=[65535] + [0] * 7)
    scores = m.grade_scores(words, record)
    features = 12 * 65535 * 4095 + 65535
    assert scores[2] == 32767 * features - 32768 * 65535
    assert scores[0] == -32768 * features - 32768 * 65535
    assert m.best_grade(scores) == 2


def test_grade_ties_go_to_lower_grade():
    assert m.best_grade([5, 9, 9, 1, 9, 0, 0, 0]) == 1
    assert m.best_grade([0] * 8) == 0
    weights = [[0] * m.FEATURES for _ in range(m.GRADES)]
    weights[4][0] = 3
    weights[6][0] = 3
    outputs = m.run(setup(2, weights=weights) + row_beats("#.") + end_frame())
    assert results(outputs)[0]["grade"] == 4


@pytest.mark.parametrize("levels", [[4095] * 8 + [0] * 4, [2730] * 12, [7, 300, 4095, 0, 1, 2, 3, 4, 5, 6, 7, 8]])
def test_checksum_set_turns_any_sum_or_count_error_into_a_grade(levels):
    words = gen_cases.coef_checksum(levels)
    pixels = 50000
    counts = [0, 20000, 0, 0, 0, 30000, 0, 0]

    def grade(sum_error=(0, 0), count_error=(0, 0)):
        sums = [pixels * level for level in levels]
        sums[sum_error[0]] += sum_error[1]
        changed = list(counts)
        changed[count_error[0]] += count_error[1]
        return m.best_grade(m.grade_scores(words, m.Record(pixels=pixels, sums=sums, counts=changed)))

    assert grade() == 0
    for band in (0, 3, 11):
        assert grade(sum_error=(band, 256)) == 1
        assert grade(sum_error=(band, -1)) == 2
    for index in (0, 5, 7):
        assert grade(count_error=(index, 1)) == 3
    for index in (1, 5):
        assert grade(count_error=(index, -1)) == 4


def _is_checksum_set(words):
    values = []
    for word in words[:m.COEF_WORDS]:
        if word is None:
            return False
        for slot in range(4):
            value = (word >> (16 * slot)) & 0xFFFF
            values.append(value - 0x10000 if value & 0x8000 else value)

    def row(grade):
        return values[m.FEATURES * grade:m.FEATURES * (grade + 1)]

    return (row(1) == [1] * m.BANDS + [0] * m.CLASSES and row(2) == [-1] * m.BANDS + [0] * m.CLASSES
            and row(3) == [0] * m.BANDS + [1] * m.CLASSES and row(4) == [0] * m.BANDS + [-1] * m.CLASSES)


def test_checksum_frames_give_grade_zero():
    """Every result graded under the checksum set is exact in the model, so its grade is 0. Limit
    results carry grade 7 instead and are skipped."""
    graded = 0
    for case_function in gen_cases.CASES:
        case = case_function()
        model = m.Ocu()
        seen = 0
        for tuser, tlast, data in case.expanded():
            model.step(tuser, tlast, data)
            for item in model.outputs[seen:]:
                if not item.last and _is_checksum_set(model.coef) and not m.unpack_result(item.data)["limit"]:
                    assert m.unpack_result(item.data)["grade"] == 0, (case.name, item)
                    graded += 1
            seen = len(model.outputs)
    assert graded >= 300


def test_reset_case_starts_on_the_reset_width_and_belt():
    case = gen_cases.case_reset()
    packets = []
    for tuser, tlast, data in case.expanded():
        if tuser & 2:
            if not packets or packets[-1][1]:
                packets.append([[], False])
            packets[-1][0].append(data)
            packets[-1][1] = bool(tlast)
    first_opcodes = {data & 0xF for data in packets[0][0]}
    assert first_opcodes == {m.OP_COEF}
    inner = {(data & 0xF, (data >> 16) & 0xFFFF) for data in packets[-2][0]}
    assert any(opcode == m.OP_WIDTH and value != m.WIDTH_MAX for opcode, value in inner)
    assert any(opcode == m.OP_BELT and value != 0 for opcode, value in inner)


def test_result_and_summary_bits():
    word = m.result_word(5, 1, m.Record(pixels=0xABCD, x_min=0x123, x_max=0x7FF), 0x1FFFF)
    assert word == 5 | (1 << 3) | (0xABCD << 4) | (0x123 << 20) | (0x7FF << 31) | (0xFFFF << 42)
    assert word >> 58 == 0
    assert m.summary_word(70000, 3, 2, 0x81) == 0xFFFF | (3 << 16) | (2 << 32) | (0x81 << 48) | (1 << 63)


# Generated cases

LINE_IN = re.compile(r"^[1-9][0-9]* [0-3] [01] [0-9a-f]{52}$")
LINE_OUT = re.compile(r"^[01] [0-9a-f]{16} [0-4] (0|[1-9][0-9]*)$")


@pytest.mark.parametrize("case_function", gen_cases.CASES, ids=lambda function: function.__name__[5:])
def test_case_files_parse_back_and_agree(case_function):
    case, model = gen_cases.build(case_function)
    path_in = CASE_DIR / f"{case.name}.in"
    path_out = CASE_DIR / f"{case.name}.out"
    text_in = path_in.read_text()
    text_out = path_out.read_text()
    assert text_in == gen_cases.format_in(case.records), f"{path_in.name} is out of date"

    beats = []
    for line in text_in.splitlines():
        assert LINE_IN.match(line), line
        repeat, tuser, tlast, data = line.split()
        beats += [(int(tuser), int(tlast), int(data, 16))] * int(repeat)
    expected = []
    for line in text_out.splitlines():
        assert LINE_OUT.match(line), line
        last, data, kind, beat = line.split()
        expected.append(m.Output(int(last), int(data, 16), int(kind), int(beat)))

    assert m.run(beats) == expected
    assert expected and expected[-1].last == 1
    assert all(item.beat < len(beats) for item in expected)
