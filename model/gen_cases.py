#!/usr/bin/env python3
"""Generates tests/cases/NAME.in and NAME.out. Every file there is an output of this script, so edit the script and rerun it rather than the files."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ocu_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"


# Coefficient sets

def coef_full_range(rng):
    weights = [[rng.randint(-32768, 32767) for _ in range(m.FEATURES)] for _ in range(m.GRADES)]
    biases = [rng.randint(-32768, 32767) for _ in range(m.GRADES)]
    return m.coef_words(weights, biases)


def coef_by_class(rng):
    """Grade g follows the count of class g, so objects of every class win somewhere."""
    weights = []
    for grade in range(m.GRADES):
        row = [rng.choice([-1, 0, 0, 0, 1]) for _ in range(m.BANDS)]
        row += [20000 if index == grade else rng.randint(-300, 300) for index in range(m.CLASSES)]
        weights.append(row)
    biases = [rng.randint(-2000, 2000) for _ in range(m.GRADES)]
    return m.coef_words(weights, biases)


def coef_ties(rng):
    """Grades 3 and 4 are equal and strong on class 3, grades 6 and 7 on class 6, all others tie at zero."""
    base = [rng.randint(-4, 4) for _ in range(m.BANDS)]
    weights = []
    for grade in range(m.GRADES):
        row = list(base) + [0] * m.CLASSES
        if grade in (3, 4):
            row[m.BANDS + 3] = 2500
        if grade in (6, 7):
            row[m.BANDS + 6] = 2500
        weights.append(row)
    return m.coef_words(weights, [0] * m.GRADES)


def coef_bias(rng):
    """Bias dominates. A count read as signed would turn grade 1 into grade 2 above 32,767 pixels."""
    weights = [[0] * m.BANDS + [rng.randint(-2, 2) for _ in range(m.CLASSES)] for _ in range(m.GRADES)]
    biases = [-900, 700, -1500, 300, 0, -50, 650, 100]
    return m.coef_words(weights, biases)


def coef_checksum(levels):
    """Every score is zero for an exact record whose pixels all carry band values ``levels``.

    Grade 1 sums the band sums less the pixel count times the level sum, grade 3 sums the
    class counts less the pixel count, and grades 2 and 4 are their negations. A band sum
    too high then gives grade 1 and one too low grade 2, a class count too high grade 3
    and one too low grade 4, while an exact record gives grade 0.
    """
    assert sum(levels) <= 32767
    weights = [[0] * m.FEATURES for _ in range(m.GRADES)]
    biases = [0] * m.GRADES
    for band in range(m.BANDS):
        weights[1][band] = 1
        weights[2][band] = -1
    for index in range(m.CLASSES):
        weights[3][m.BANDS + index] = 1
        weights[4][m.BANDS + index] = -1
    biases[1] = -sum(levels)
    biases[2] = sum(levels)
    biases[3] = -1
    biases[4] = 1
    return m.coef_words(weights, biases)


def checksum_levels(rng):
    """Band levels for a checksum frame, often near full scale, with a sum that fits a bias."""
    levels = [rng.choice([rng.randint(0, 4095), rng.randint(3800, 4095), rng.randint(0, 300)])
              for _ in range(m.BANDS)]
    while sum(levels) > 32767:
        band = rng.randrange(m.BANDS)
        levels[band] //= 2
    return levels


COEF_SETS = {
    "full_range": coef_full_range,
    "by_class": coef_by_class,
    "ties": coef_ties,
    "bias": coef_bias,
}


# Beat records

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.belt = 0
        self.levels = None
        self.spectra = [[self.rng.randint(200, 3900) for _ in range(m.BANDS)] for _ in range(m.CLASSES)]

    def beat(self, tuser, tlast, data, repeat=1):
        if repeat <= 0:
            return
        if self.records and self.records[-1][1:] == [tuser, tlast, data]:
            self.records[-1][0] += repeat
        else:
            self.records.append([repeat, tuser, tlast, data])

    def expanded(self):
        for repeat, tuser, tlast, data in self.records:
            for _ in range(repeat):
                yield tuser, tlast, data

    # Configuration

    def packet(self, datas):
        for index, data in enumerate(datas):
            self.beat(2, int(index == len(datas) - 1), data)

    def setup(self, coef_set, width=None, belt=None, seed=None):
        """The first packet. Without a width or a belt class the reset values stay."""
        rng = random.Random(seed) if seed is not None else self.rng
        words = COEF_SETS[coef_set](rng)
        datas = [m.config_data(m.OP_COEF, address, word) for address, word in enumerate(words)]
        if width is not None:
            datas.append(m.config_data(m.OP_WIDTH, width))
        if belt is not None:
            datas.append(m.config_data(m.OP_BELT, belt))
            self.belt = belt
        self.packet(datas)
        self.levels = None

    def checksum_start(self, width=None, belt=None, levels=None):
        """A packet that loads the checksum set for new band levels, so that every later
        foreground pixel carries those levels."""
        self.levels = checksum_levels(self.rng) if levels is None else list(levels)
        words = coef_checksum(self.levels)
        datas = [m.config_data(m.OP_COEF, address, word) for address, word in enumerate(words)]
        if width is not None:
            datas.append(m.config_data(m.OP_WIDTH, width))
        if belt is not None:
            datas.append(m.config_data(m.OP_BELT, belt))
            self.belt = belt
        self.packet(datas)

    def frame_start(self, width=None, belt=None):
        datas = []
        if width is not None:
            datas.append(m.config_data(m.OP_WIDTH, width))
        if belt is not None:
            datas.append(m.config_data(m.OP_BELT, belt))
            self.belt = belt
        datas.append(m.config_data(m.OP_END_FRAME))
        self.packet(datas)

    def end(self):
        self.packet([m.config_data(m.OP_END_FRAME)])

    # Pixels

    def pixel(self, top, level=None):
        rng = self.rng
        high = rng.randint(120, 255)
        scores = []
        for index in range(m.CLASSES):
            if index == top:
                scores.append(high)
            elif index < top:
                scores.append(rng.randint(0, high - 1))
            else:
                scores.append(rng.randint(0, high))
        if level is None and self.levels is not None and top != self.belt:
            bands = list(self.levels)
        elif level is None:
            bands = [min(4095, max(0, base + rng.randint(-250, 250))) for base in self.spectra[top]]
        else:
            bands = [level] * m.BANDS
        return m.pixel_data(bands, scores)

    def foreground_class(self):
        return self.rng.choice([index for index in range(m.CLASSES) if index != self.belt])

    def fg(self, top=None):
        return self.pixel(self.foreground_class() if top is None else top)

    def bg(self):
        return self.pixel(self.belt)

    # Lines

    def line(self, segments):
        """Emit one line from (data, count) segments, tuser[0] on its first beat and tlast on its last."""
        segments = [(data, count) for data, count in segments if count > 0]
        total = sum(count for _, count in segments)
        position = 0
        for data, count in segments:
            for offset_start, offset_end in self._split(position, count, total):
                tuser = int(offset_start == 0)
                tlast = int(offset_end == total)
                self.beat(tuser, tlast, data, offset_end - offset_start)
            position += count

    @staticmethod
    def _split(position, count, total):
        edges = {position, position + count}
        if position < 1 < position + count:
            edges.add(1)
        if position < total - 1 < position + count:
            edges.add(total - 1)
        edges = sorted(edges)
        return list(zip(edges[:-1], edges[1:]))

    def mask_line(self, row):
        self.line([(self.fg() if char == "#" else self.bg(), 1) for char in row])

    def mask_frame(self, rows):
        for row in rows:
            self.mask_line(row)

    def run_line(self, width, runs, group=(1, 6), gap_group=(2, 12)):
        """One line from (start, end, class) runs, pixels repeated in small groups."""
        segments = []
        x = 0
        for start, end, top in sorted(runs):
            segments += self._groups(start - x, gap_group, self.belt)
            segments += self._groups(end - start + 1, group, top)
            x = end + 1
        segments += self._groups(width - x, gap_group, self.belt)
        self.line(segments)

    def _groups(self, length, group, top):
        segments = []
        while length > 0:
            count = min(length, self.rng.randint(*group))
            segments.append((self.pixel(top), count))
            length -= count
        return segments

    def flat_line(self, width, runs, data_fg, data_bg):
        """One line of constant pixels, runs given as (start, end)."""
        segments = []
        x = 0
        for start, end in sorted(runs):
            segments.append((data_bg, start - x))
            segments.append((data_fg, end - start + 1))
            x = end + 1
        segments.append((data_bg, width - x))
        self.line(segments)


# Cases

def case_workload():
    case = Case("workload", 101)
    width = 2048
    case.setup("by_class", width, 0, seed=11)
    rng = case.rng

    # Layout: 16 merge units of three 8-pixel lanes and 85 filler lanes of 19 pixels
    items = []
    for index in range(85):
        items.append(("filler", index))
        if index % 5 == 4 and len(items) < 101 and sum(1 for kind, _ in items if kind == "merge") < 16:
            items.append(("merge", index // 5))
    assert sum(1 for kind, _ in items if kind == "merge") == 16
    slack = width - (16 * 24 + 85 * 19)
    spare = set(rng.sample(range(len(items)), slack))
    bases = []
    x = 0
    for position, item in enumerate(items):
        bases.append((item, x))
        x += 24 if item[0] == "merge" else 19
        if position in spare:
            x += 1
    assert x <= width

    # Filler lanes 0 to 79 live 15 lines and rest one, staggered so that each group of 16 has one lane off
    filler_class = {}
    merge_class = {}
    lines = 20
    for line in range(lines):
        runs = []
        for (kind, index), base in bases:
            if kind == "filler":
                if index < 80 and (line + index) % 16 == 15:
                    filler_class.pop(index, None)
                    continue
                if index not in filler_class:
                    filler_class[index] = case.foreground_class()
                start = base + 1 + rng.randint(0, 3)
                end = base + 17 - rng.randint(0, 3)
                runs.append((start, end, filler_class[index]))
            else:
                for lane in range(3):
                    a = base + 8 * lane
                    phase = (line + lane + index) % 3
                    key = (index, lane)
                    if phase == 0:
                        merge_class[key] = case.foreground_class()
                        runs.append((a, a + 2 - rng.randint(0, 1), merge_class[key]))
                        runs.append((a + 4 + rng.randint(0, 1), a + 6, merge_class[key]))
                    elif phase == 1:
                        top = merge_class.get(key, case.foreground_class())
                        runs.append((a + rng.randint(0, 1), a + 6 - rng.randint(0, 1), top))
        assert len(runs) == 128
        case.run_line(width, runs)
    case.end()
    return case


def case_belt(seed=121, closes=21):
    """The sustained belt workload with its items at random places: 256 cells of 8 pixels, a
    run x = 8c + 1 to 8c + 6 in cell c, a joining run x = 8c + 1 to 8c + 14 over cells c and
    c + 1. Each line after the first holds 16 joining runs under two single-cell runs of the
    line before (16 folds), 75 runs that go on in a cell of their object, and 37 new runs in
    cells that neither line uses (37 new labels), and 21 runs of the line before end (21
    closes). Other seeds and close counts, with as many more new runs, are written on request."""
    case = Case("belt", seed)
    case.counts = (128, 16, 16 + closes, closes)
    width = 2048
    cells = width // 8
    case.setup("by_class", width, 0, seed=21)
    rng = case.rng

    # A run is (first cell, cell count, object class)
    line_runs = [(cell, 1, case.foreground_class()) for cell in sorted(rng.sample(range(cells), 128))]
    for line in range(40):
        if line > 0:
            previous = line_runs
            singles = {cell: index for index, (cell, count, _) in enumerate(previous) if count == 1}
            pairs = [cell for cell in sorted(singles) if cell + 1 in singles]
            rng.shuffle(pairs)
            joined = set()
            joins = []
            for cell in pairs:
                if len(joins) == 16:
                    break
                if cell in joined or cell + 1 in joined:
                    continue
                joined.update((cell, cell + 1))
                top = previous[singles[rng.choice((cell, cell + 1))]][2]
                joins.append((cell, 2, top))
            assert len(joins) == 16, f"line {line}: {len(joins)} joins"
            others = [run for run in previous if not (run[1] == 1 and run[0] in joined)]
            assert len(others) == 96
            ended = set(rng.sample(range(len(others)), closes))
            going = [(run[0] + rng.randint(0, run[1] - 1), 1, run[2])
                     for index, run in enumerate(others) if index not in ended]
            used = set()
            for cell, count, _ in previous:
                used.update(range(cell, cell + count))
            free = [cell for cell in range(cells) if cell not in used]
            new = [(cell, 1, case.foreground_class()) for cell in rng.sample(free, 16 + closes)]
            line_runs = sorted(joins + going + new)
        assert len(line_runs) == 128
        case.run_line(width, [(8 * cell + 1, 8 * (cell + count) - 2, top) for cell, count, top in line_runs])
    case.end()
    return case


def case_peak():
    case = Case("peak", 102)
    width = 2048
    case.setup("full_range", width, 0, seed=12)
    rng = case.rng
    for _ in range(16):
        count = rng.randint(4, 8)
        cuts = sorted(rng.sample(range(1, width), 2 * count))
        runs = []
        for index in range(count):
            start, stop = cuts[2 * index], cuts[2 * index + 1]
            runs.append((start, stop - 1, case.foreground_class()))
        case.run_line(width, runs, group=(16, 96), gap_group=(16, 96))
    case.end()
    return case


def case_shapes():
    case = Case("shapes", 103)
    case.setup("by_class", 8, 0, seed=13)

    # Specification example
    case.mask_frame([".##..##.", ".######.", "........"])

    # U, then W ending on the frame's last line
    case.frame_start(width=5)
    case.mask_frame(["#...#", "#...#", "#####", "....."])
    case.frame_start()
    case.mask_frame(["#.#.#", "#.#.#", "#####"])

    # Object inside a U
    case.frame_start(width=7)
    case.mask_frame(["#.....#", "#..#..#", "#.....#", "#######", "......."])

    # Merge of merges in one line
    case.frame_start(width=11)
    case.mask_frame(["##.##.##.##", ".##.######.", "..........."])

    # DR-4: C2 meets P2 after P2's root was folded by C1
    case.frame_start(width=32)
    rows = [[(2, 30)], [(2, 9), (24, 30)], [(2, 9), (12, 20), (24, 30)], [(5, 13), (15, 25)], []]
    for runs in rows:
        case.mask_line(_row_from_runs(32, runs))

    # DR-4: W bottom and the 4x6 link-cycle frame
    case.frame_start(width=10)
    case.mask_frame(["##..##..##", ".####.###.", ".........."])
    case.frame_start(width=6)
    case.mask_frame(["..####", "#.##.#", "###.#.", ".###.#"])

    # DR-16: 2x2 object then an empty line
    case.frame_start(width=4)
    case.mask_frame([".##.", ".##.", "...."])

    # DR-20 with a frame end, then with an empty line
    case.frame_start()
    case.mask_frame([".#..", "...#", "#.#."])
    case.frame_start()
    case.mask_frame([".#..", "...#", "#.#.", "...."])

    # Runs at x = 0 and x = 2047
    case.frame_start(width=2048)
    edge_fg = case.fg(5)
    edge_bg = case.bg()
    rows = [[(0, 0), (5, 9), (2047, 2047)],
            [(1, 1), (2046, 2046)],
            [(0, 5), (2042, 2047)],
            [(0, 5), (2042, 2047)],
            [(6, 6), (2041, 2041)],
            []]
    for runs in rows:
        case.flat_line(2048, runs, edge_fg, edge_bg)

    # DR-10: label 0 closes and is reused on the next line after the pointer wraps
    case.frame_start()
    dot = case.fg(2)
    case.flat_line(2048, [(8 * index, 8 * index) for index in range(256)], dot, edge_bg)
    case.flat_line(2048, [(8 * index, 8 * index) for index in range(1, 256)], dot, edge_bg)
    case.flat_line(2048, [(4, 4)] + [(8 * index, 8 * index) for index in range(1, 256)], case.fg(4), edge_bg)
    case.flat_line(2048, [], dot, edge_bg)

    # Stale link data: a walk of a label folded earlier in the line, after an INIT and after
    # another fold have written the link table, with the checksum set
    case.checksum_start(width=32)
    left = ["................", ".##..#####......", ".##..#...#......", ".####..#.##.....", "................"]
    right = [".##.##########..", ".##.#........#..", ".##.#.##.##..#..", ".####.######.##.", "................"]
    case.mask_frame([a + b for a, b in zip(left, right)])

    # A walk of two steps and its compression: B folds into A, A into D, then a run meets B
    case.checksum_start(width=16)
    case.mask_frame(["...##########...", "...##......##...", "...##..##..##...", "##.##.########..",
                     "###..##.........", "................"])

    # A walk that ends while a FOLD still waits for the sequencer: one run meets X, Y and a
    # stale entry of Z, which was folded into W after it was written
    case.checksum_start(width=24)
    case.mask_frame(["........#########.......", "........#.......#.......", "##..##..#..##...#.......",
                     "##..##..#..######.......", "#########...............", "........................"])

    # Merge shapes again under the checksum set, in one frame
    case.checksum_start(width=11)
    case.mask_frame(["##.##.##.##", ".##.######.", "...........", "#...#.#.#.#", "#...#.#.#.#",
                     "#####.#####", "..........."])
    case.checksum_start(width=7)
    case.mask_frame(["#.....#", "#..#..#", "#.....#", "#######", ".......", "..####.", "#.##.#.",
                     "###.#..", ".###.##", "......."])

    # A walk of three links: four dots sit in the gaps of a comb. The runs of the fourth line
    # fold the comb into the first dot and then each dot into the next, and nothing reads the
    # first dot's link in between. The bar below walks from the first dot through the second
    # and third to the fourth, and rewrites two links.
    case.checksum_start(width=17)
    case.mask_frame(["#################", "#...#...#...#...#", "#.#.#.#.#.#.#.#.#", "#.###.###.###.###",
                     "#################", "................."])

    # The run queue at its credit limit at line ends: one-pixel runs on every other pixel,
    # shifted by one on the next line, so that every run adds and folds and the matcher falls
    # behind. Half the lines end on a run that tlast closes, and the next line starts at once.
    case.checksum_start(width=16)
    case.mask_frame(["#.#.#.#.#.#.#.#.", ".#.#.#.#.#.#.#.#"] * 8 + ["................"])

    # DR-21: two one-line frames back to back, then an empty frame
    case.frame_start(width=6)
    case.mask_frame(["##..##"])
    case.frame_start()
    case.mask_frame([".####."])
    case.frame_start()
    case.end()
    return case


def _row_from_runs(width, runs):
    row = ["."] * width
    for start, end in runs:
        for x in range(start, end + 1):
            row[x] = "#"
    return "".join(row)


def case_limit():
    case = Case("limit", 104)
    case.setup("bias", 256, 0, seed=14)

    # Frame A: exactly 65,535 by the last run, then an empty line, bands near 4095 in one class
    full = case.pixel(3, level=4095)
    belt = case.pixel(0, level=20)
    for _ in range(255):
        case.flat_line(256, [(0, 255)], full, belt)
    case.flat_line(256, [(0, 254)], full, belt)
    case.flat_line(256, [], full, belt)

    # Frame B: 65,520 pixels, then a 240-pixel run passes the limit. A narrow object to the
    # right is written between the body's updates, so the body is never the last record.
    case.frame_start()
    body = case.pixel(5, level=3000)
    for _ in range(273):
        case.flat_line(256, [(0, 239), (250, 255)], body, belt)
    for start in (0, 10, 20):
        case.flat_line(256, [(start, 239 - start), (250, 255)], body, belt)
    case.flat_line(256, [], body, belt)

    # Frame C: DR-19 with A = 60,000 and B = 5,000, after a line end that queues seven closes,
    # under the checksum set
    width = 1024
    case.checksum_start(width=width)
    a_pixel = case.pixel(1)
    b_pixel = case.pixel(6)
    a_narrow = 500 * 11
    a_full_lines, a_rest = divmod(60000 - a_narrow, width)
    rows = []
    if a_rest:
        rows.append([(0, a_rest - 1, a_pixel)])
    rows += [[(0, width - 1, a_pixel)]] * a_full_lines
    rows.append([(0, 499, a_pixel)])
    for line in range(10):
        row = [(0, 499, a_pixel), (502, 1001, b_pixel)]
        if line == 8:
            row += [(1004 + 3 * index, 1004 + 3 * index, case.pixel(4)) for index in range(7)]
        rows.append(row)
    rows.append([(1, 1000, case.pixel(2))])
    rows.append([])
    for row in rows:
        segments = []
        x = 0
        for start, end, data in row:
            segments.append((belt, start - x))
            segments.append((data, end - start + 1))
            x = end + 1
        segments.append((belt, width - x))
        case.line(segments)
    assert sum(end - start + 1 for row in rows for start, end, data in row if data == a_pixel) == 60000
    case.end()
    return case


def case_limit_grade():
    """Limit pieces of both kinds, graded 0 to 6 by the discriminant, each with a result
    without the limit flag just before and just after it. The case runs second in the
    backpressure run, and its lines are short, so that the limit closes follow each other
    closely under the long result stalls of that run."""
    case = Case("backpressure_0", 110)
    width = 64
    case.setup("by_class", width, 7, seed=20)

    # Band values of 20, so that a piece of pixels of class c gets grade c
    def fg(top):
        return case.pixel(top, level=20)

    belt = case.pixel(7, level=20)

    def line(runs):
        segments = []
        x = 0
        for start, end, data in sorted(runs, key=lambda run: run[0]):
            segments.append((belt, start - x))
            segments.append((data, end - start + 1))
            x = end + 1
        segments.append((belt, width - x))
        case.line(segments)

    # Empty lines ahead of the body move the limit closes into a stall of about 1,900 cycles
    # in the backpressure run. With 152 of them the first limit result waits at the port and
    # the second one in the scorer.
    for _ in range(152):
        line([])

    # A body of class 0, 65,532 pixels up to its last run [42, 44], which sits right of a
    # dot at x = 40. One-pixel ticks at x = 2 and 0 on alternate lines close at every line
    # end from the body's last full line on.
    body = fg(0)
    rows, first = divmod(65532 - 3 - (width - 44), width - 4)
    line([(4, 3 + first, body)])
    for _ in range(rows):
        line([(4, width - 1, body)])
    line([(2, 2, fg(6)), (44, width - 1, body)])
    pieces = [0, 3, 5, 6, 1, 2, 4, 0]
    dot = 40
    line([(0, 0, fg(5)), (dot, dot, fg(pieces[0])), (42, 44, body)])

    # Each line's run of 3 touches the dot of the previous line, then the body. It is added to
    # the dot, and the body's fold passes the limit, so the dot's 4 pixels close as they stand
    # and the dot's label takes the body. A new dot two pixels to the left waits for the next
    # line.
    for index, top in enumerate(pieces):
        tick = 2 - 2 * (index % 2)
        following = pieces[index + 1] if index + 1 < len(pieces) else 0
        line([(tick, tick, fg(4 - index % 4)), (dot - 2, dot - 2, fg(following)), (dot, dot + 2, fg(top))])
        dot -= 2

    # The last dot and a run of 2 fold the body to exactly 65,535, graded 0, and leave the
    # label empty. The frame end closes the last tick.
    line([(2, 2, fg(6)), (dot, dot + 1, fg(1))])
    case.end()
    return case


def case_overflow():
    case = Case("overflow", 105)
    case.setup("full_range", 2048, 0, seed=15)
    dot = case.fg(3)
    belt = case.bg()

    # DR-5: 137 objects, then 137 new dots of which only 119 find a label
    case.flat_line(2048, [(15 * index, 15 * index) for index in range(137)], dot, belt)
    case.flat_line(2048, [(15 * index + 7, 15 * index + 7) for index in range(137)], dot, belt)
    case.flat_line(2048, [], dot, belt)

    # 1,024 single-pixel runs, then one run over all that folds the 256 kept ones
    case.frame_start()
    dots = [(2 * index, 2 * index) for index in range(1024)]
    case.flat_line(2048, dots, dot, belt)
    case.flat_line(2048, [(0, 2047)], case.fg(5), belt)
    case.flat_line(2048, [], dot, belt)

    # 1,024 single-pixel runs, then an empty line closing the 256 kept ones
    case.frame_start()
    case.flat_line(2048, dots, case.fg(6), belt)
    case.flat_line(2048, [], dot, belt)
    case.end()
    return case


def case_config():
    case = Case("config", 106)
    case.setup("by_class", 16, 0, seed=16)

    def raw(row, tuser_at=(0,), tlast_at=None):
        """Beats of a row with tuser[0] and tlast where given; tlast_at=-1 leaves tlast out."""
        last = len(row) - 1 if tlast_at is None else tlast_at
        for x, char in enumerate(row):
            data = case.fg() if char == "#" else case.bg()
            case.beat(int(x in tuser_at), int(x == last), data)

    # Clean frame
    case.mask_frame(["..###.....##....", "...##....###....", "................"])

    # Belt class 3, so class 0 pixels are foreground
    case.frame_start(belt=3)
    case.line([(case.pixel(0), 4), (case.pixel(3), 8), (case.pixel(0), 4)])
    case.line([(case.pixel(3), 2), (case.pixel(0), 4), (case.pixel(3), 10)])

    # SHORT_LINE, then a clean line
    case.frame_start(belt=0)
    raw("..####....")
    case.mask_line("...##...........")

    # LONG_LINE with four extra beats discarded up to tlast
    case.frame_start()
    raw("##....##....##..####")
    case.mask_line("#..............#")

    # LONG_LINE followed at once by tuser[0], then with two extra beats first
    case.frame_start()
    raw("..##....##.....#", tlast_at=-1)
    raw("..##....##......")
    raw("##............####", tlast_at=-1)
    raw("...#............")

    # START_IN_LINE inside a foreground run
    case.frame_start()
    raw("..#####", tlast_at=-1)
    raw("###.............")
    case.mask_line("................")

    # CONFIG_IN_LINE inside a foreground run (DR-12)
    case.frame_start()
    case.mask_line("....####........")
    raw("....######", tlast_at=-1)

    # LONG_LINE whose discard ends at a configuration beat
    case.frame_start()
    raw("######..######..##", tlast_at=-1)
    case.frame_start()

    # A line that starts without tuser[0]
    raw("..###...........", tuser_at=())
    case.mask_line("...#............")

    # Refused widths 0 and 2049 and unknown opcode 4, then a packet whose beat has tuser[0] too
    case.packet([m.config_data(m.OP_WIDTH, 0), m.config_data(4, 77), m.config_data(m.OP_WIDTH, 2049)])
    case.mask_line("##............##")
    case.beat(3, 0, m.config_data(15))
    case.beat(2, 1, m.config_data(m.OP_WIDTH, 12))
    case.mask_line("..####......")

    # A packet cut short by a pixel beat, so the next configuration beat starts another frame
    case.beat(2, 0, m.config_data(m.OP_WIDTH, 8))
    case.mask_line("##....##")
    case.beat(2, 0, m.config_data(m.OP_BELT, 1))
    case.beat(2, 1, m.config_data(m.OP_END_FRAME))
    case.belt = 1
    case.line([(case.pixel(0), 3), (case.pixel(1), 2), (case.pixel(0), 3)])

    # New coefficients between frames, width 1
    words = coef_ties(random.Random(26))
    case.packet([m.config_data(m.OP_COEF, address, word) for address, word in enumerate(words)]
                + [m.config_data(m.OP_BELT, 0), m.config_data(m.OP_WIDTH, 1)])
    case.belt = 0
    case.line([(case.fg(3), 1)])
    case.line([(case.fg(6), 1)])
    case.beat(1, 0, case.fg(3))
    case.beat(1, 1, case.bg())

    # Two one-line frames back to back, then an empty frame
    case.frame_start(width=8)
    case.mask_line("##..###.")
    case.frame_start()
    case.mask_line(".#.#.#.#")
    case.frame_start()
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure", 107)
    width = 64
    case.setup("by_class", width, 0, seed=17)
    rng = case.rng
    for line in range(48):
        row = "".join("#" if rng.random() < 0.3 else "." for _ in range(width))
        case.mask_line(row)
        if line % 4 == 3:
            case.frame_start()
    case.mask_line("." * width)
    case.end()
    return case


def case_reset():
    case = Case("reset", 108)

    # The first frame runs on the reset width and belt class
    case.setup("by_class", seed=18)
    for runs in ([(60, 140, 4), (700, 702, 1), (1500, 1620, 6)],
                 [(100, 180, 4), (690, 700, 2), (1400, 1510, 4), (2040, 2047, 7)],
                 [(120, 130, 5), (1450, 1460, 3), (2000, 2047, 4)],
                 []):
        case.run_line(2048, runs, group=(16, 96), gap_group=(16, 96))

    # Then another width, and a belt class that the first frame has in its objects
    case.frame_start(width=32, belt=4)
    rows = ["..###......##.........#####.....",
            "..####....###..........###......",
            "....##.....#.....##.............",
            ".................##.....####....",
            "........................####....",
            "................................"]
    case.mask_frame(rows)
    case.end()
    return case


def _blob_mask(rng, width, height, blobs, noise):
    mask = [[False] * width for _ in range(height)]
    for _ in range(blobs):
        center_x = rng.uniform(0, width)
        center_y = rng.uniform(0, height)
        radius_x = rng.uniform(0.5, max(1.0, width / 6))
        radius_y = rng.uniform(0.5, max(1.0, height / 3))
        for y in range(height):
            for x in range(width):
                if ((x - center_x) / radius_x) ** 2 + ((y - center_y) / radius_y) ** 2 <= 1.0:
                    mask[y][x] = True
    for y in range(height):
        for x in range(width):
            if rng.random() < noise:
                mask[y][x] = not mask[y][x]
    return mask


def _random_frames(case, frames, errors, checksum_frames=0):
    """Random blob frames. The last checksum_frames of them load the checksum set, with
    more and larger blobs, so that any wrong sum or count changes a grade."""
    rng = case.rng
    for frame in range(frames + checksum_frames):
        checksum = frame >= frames
        if checksum:
            width = rng.choice([rng.randint(8, 48), rng.randint(48, 160)])
        else:
            width = rng.choice([1, 2, 3, rng.randint(4, 40), rng.randint(40, 300)])
        belt = rng.randint(0, 7)
        datas = []
        if checksum:
            case.levels = checksum_levels(rng)
            words = coef_checksum(case.levels)
            datas += [m.config_data(m.OP_COEF, address, word) for address, word in enumerate(words)]
        elif frame % 3 == 0:
            case.levels = None
            words = COEF_SETS[rng.choice(sorted(COEF_SETS))](rng)
            datas += [m.config_data(m.OP_COEF, address, word) for address, word in enumerate(words)]
        datas += [m.config_data(m.OP_WIDTH, width), m.config_data(m.OP_BELT, belt)]
        if errors and rng.random() < 0.3:
            datas.insert(0, m.config_data(rng.choice([m.OP_WIDTH, 9]), rng.choice([0, 2049, 4000])))
        case.packet(datas)
        case.belt = belt
        if checksum:
            height = rng.randint(8, 28)
            mask = _blob_mask(rng, width, height, rng.randint(4, 14), rng.choice([0.0, 0.03, 0.08]))
        else:
            height = rng.randint(1, 30)
            mask = _blob_mask(rng, width, height, rng.randint(1, 8), rng.choice([0.0, 0.02, 0.1]))
        for y in range(height):
            classes = []
            for x in range(width):
                classes.append(case.foreground_class())
            datas = [case.pixel(classes[x]) if mask[y][x] else case.bg() for x in range(width)]
            fault = rng.random() if errors else 1.0
            if fault < 0.05 and width > 2:
                cut = rng.randint(1, width - 1)
                for x in range(cut):
                    case.beat(int(x == 0), int(x == cut - 1), datas[x])
            elif fault < 0.10:
                extra = [case.fg() for _ in range(rng.randint(1, 5))]
                for x, data in enumerate(datas + extra):
                    case.beat(int(x == 0), int(x == width + len(extra) - 1), data)
            elif fault < 0.15 and width > 2:
                cut = rng.randint(1, width - 1)
                for x in range(cut):
                    case.beat(int(x == 0), 0, datas[x])
            elif fault < 0.19 and width > 2:
                cut = rng.randint(1, width - 1)
                for x in range(cut):
                    case.beat(int(x == 0), 0, datas[x])
                case.beat(2, 1, m.config_data(m.OP_END_FRAME))
            else:
                for x, data in enumerate(datas):
                    case.beat(int(x == 0), int(x == width - 1), data)
    case.end()


def case_random1():
    case = Case("random1", 201)
    case.setup("by_class", 64, 0, seed=21)
    _random_frames(case, 12, errors=False, checksum_frames=8)
    return case


def case_random2():
    case = Case("random2", 202)
    case.setup("full_range", 64, 0, seed=22)
    _random_frames(case, 12, errors=True, checksum_frames=8)
    return case


def case_pending():
    case = Case("shapes_0", 109)
    margin = 80
    width = margin + 2 * m.LABELS
    case.setup("by_class", width, 0, seed=19)

    # Label roles, label i opening at x = margin + 2i
    waiting = [3, 8, 11] + [16 * index + 8 for index in range(1, 16)] + [255]
    kept = [0] + [16 * index for index in range(1, 16)]
    taken = set(waiting + kept)
    groups = []
    for label in range(m.LABELS):
        if label in taken:
            continue
        if groups and groups[-1][1] == label - 1:
            groups[-1][1] = label
        else:
            groups.append([label, label])
    assert all(first < last for first, last in groups)

    def runs(spans):
        return [(start, end, case.foreground_class()) for start, end in spans]

    def at(label):
        return margin + 2 * label

    dots = [(at(label), at(label)) for label in kept]
    reopened = [(4 * index, 4 * index + 2) for index in range(len(waiting))]
    assert reopened[-1][1] + 2 < margin

    # Every label opens, then the waiting ones close while the groups fold
    case.run_line(width, runs([(at(label), at(label)) for label in range(m.LABELS)]))
    case.run_line(width, runs(dots + [(at(first) + 1, at(last) - 1) for first, last in groups]))

    # The folded labels stay merged through line 2, so its new runs in the margin take exactly
    # the waiting labels, in the order of their fetches. They come every four pixels, much
    # faster than the scorer fetches, so from the second or third one on every INIT waits for
    # its own fetch. Each has three pixels against the single pixel of the closed object, so a
    # record written before its fetch changes a result. Only the group of label 1 continues.
    case.run_line(width, runs(dots + [(at(1) + 1, at(2) - 1)] + reopened))

    # The group of label 1 closes one line after the groups of 16k + 1, whose fetches are
    # still queued, and label 1 is then the first free label for the new run of line 4
    case.run_line(width, runs(dots))
    case.run_line(width, runs([(0, 4)]))
    case.end()
    return case


def case_recent():
    """Allocation past the labels of the last close pass, for every label. One dot a label in
    256 slots; the labels of one half close together, and the next new run must pass over all
    of them to the one free label that closed a pass earlier."""
    case = Case("shapes_1", 112)
    width = 2 * m.LABELS
    case.setup("by_class", width, 0, seed=22)
    tops = [case.foreground_class() for _ in range(m.LABELS)]

    def dots(slots):
        case.run_line(width, [(2 * slot, 2 * slot, tops[slot]) for slot in slots])

    everything = set(range(m.LABELS))

    # Labels 0 to 127 close at one line end, label 128 one line earlier, and a new run in slot
    # 64 takes label 128. The next one, in slot 32, takes label 0, so it leaves first at the
    # last line end.
    dots(everything)
    dots(everything - {128})
    dots(everything - {128} - set(range(128)))
    dots(everything - {128} - set(range(128)) | {64})
    dots(everything - {128} - set(range(128)) | {64, 32})
    dots([])
    case.frame_start()

    # With the pointer at 127 after two new runs, labels 128 to 255 close at one line end and
    # a new run in slot 200 takes label 1, which closed a pass earlier. The next one, in slot
    # 180, takes label 128.
    dots(everything)
    dots(everything - {0, 127})
    dots(everything - {1})
    dots(everything - {1} - set(range(128, 256)))
    dots((everything - {1} - set(range(128, 256))) | {200})
    dots((everything - {1} - set(range(128, 256))) | {200, 180})
    dots([])
    case.end()
    return case


def case_empty_limit():
    case = Case("limit_0", 111)
    width = 257
    case.setup("bias", width, 0, seed=27)
    body = case.pixel(3, level=4095)
    dot = case.pixel(6, level=300)
    belt = case.pixel(0, level=20)

    # A body of 255 pixels a line reaches exactly 65,535 with the run of its last line, and
    # a dot two pixels to its right opens on that line. The dot is the last record written,
    # so the body's empty record is read back from the macros.
    run = 255
    lines = m.PIXEL_LIMIT // run
    assert lines * run == m.PIXEL_LIMIT
    for _ in range(lines - 1):
        case.line([(body, run), (belt, width - run)])
    case.line([(body, run), (belt, 1), (dot, 1)])

    # The run-free line closes the body's empty record first and then the dot
    case.line([(belt, width)])
    case.end()
    return case


CASES = [case_workload, case_belt, case_peak, case_shapes, case_limit, case_overflow, case_config,
         case_backpressure, case_reset, case_random1, case_random2,
         case_pending, case_recent, case_limit_grade, case_empty_limit]

# Cases that only --only writes, which the set in tests/cases leaves out
ON_REQUEST = []


# Files

def format_in(records):
    return "".join(f"{repeat} {tuser} {tlast} {data:052x}\n" for repeat, tuser, tlast, data in records)


def format_out(outputs):
    return "".join(f"{item.last} {item.data:016x} {item.kind} {item.beat}\n" for item in outputs)


def build(case_function):
    case = case_function()
    model = m.Ocu()
    for tuser, tlast, data in case.expanded():
        model.step(tuser, tlast, data)
    return case, model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--only", metavar="NAME",
                        help="write or compare just the case NAME, also one that the set leaves out")
    parser.add_argument("--belt-seed", type=int, metavar="N", help="seed of the case belt, with --only belt and --out")
    parser.add_argument("--belt-closes", type=int, metavar="N",
                        help="closes a line in the case belt, with --only belt and --out")
    args = parser.parse_args()
    if args.belt_seed is not None or args.belt_closes is not None:
        if args.only != "belt" or args.out == CASE_DIR:
            raise SystemExit("--belt-seed and --belt-closes need --only belt and --out")
        belt_options = {"seed": args.belt_seed or 121, "closes": 21 if args.belt_closes is None else args.belt_closes}
        CASES[CASES.index(case_belt)] = lambda: case_belt(**belt_options)

    grade_wins = [0] * m.GRADES
    ties = 0
    total_beats = 0
    stale = []
    print(f"{'case':14s} {'records':>8s} {'beats':>8s} {'results':>8s} {'summaries':>9s} {'in bytes':>9s}")
    for case_function in (CASES + ON_REQUEST) if args.only else CASES:
        case, model = build(case_function)
        if args.only and case.name != args.only:
            continue
        if case_function in ON_REQUEST and args.out == CASE_DIR and not args.check:
            raise SystemExit(f"{case.name} is not one of the cases in {CASE_DIR}, so give --out")
        text_in = format_in(case.records)
        text_out = format_out(model.outputs)
        for index in range(m.GRADES):
            grade_wins[index] += model.grade_wins[index]
        ties += model.ties
        total_beats += model.beats
        results = sum(1 for item in model.outputs if not item.last)
        summaries = len(model.outputs) - results
        print(f"{case.name:14s} {len(case.records):8d} {model.beats:8d} {results:8d} {summaries:9d} {len(text_in):9d}")
        if len(text_in) >= 2_000_000:
            raise SystemExit(f"{case.name}.in is too large")
        if case.name in ("workload", "belt"):
            _check_workload(case, model)
        paths = [(args.out / f"{case.name}.in", text_in), (args.out / f"{case.name}.out", text_out)]
        for path, text in paths:
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path.name)
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    if args.only:
        if total_beats == 0:
            raise SystemExit(f"no case {args.only}")
        if stale:
            raise SystemExit(f"out of date: {' '.join(stale)}")
        return

    print(f"total beats {total_beats}, grade wins {grade_wins}, tied results {ties}")
    # An exact limit needs 65,535 pixels in one object, so limit_0 alone adds 66,351 beats,
    # and the belt case's 40 full lines add 81,965
    if total_beats > 600_000:
        raise SystemExit("more than 600,000 beats in all")
    if min(grade_wins) == 0 or ties == 0:
        raise SystemExit("some grade never wins, or no result ties")
    if stale:
        raise SystemExit(f"out of date: {' '.join(stale)}")


def _check_workload(case, model):
    """Every line but the first of the frame has the counts of the sustained belt workload."""
    name = case.name
    counts = getattr(case, "counts", (128, 16, 37, 21))
    steady = [stats for stats in model.line_stats if stats["frame"] == 1 and stats["line"] >= 1]
    first = steady[0]
    for stats in steady:
        shape = (stats["runs"], stats["folds"], stats["inits"], stats["closes"], stats["dropped"])
        if shape != (first["runs"], first["folds"], first["inits"], first["closes"], 0) or stats["runs"] != 128:
            raise SystemExit(f"{name} line {stats['line']} is not in steady state: {stats}")
        if (stats["runs"], stats["folds"], stats["inits"], stats["closes"]) != counts:
            raise SystemExit(f"{name} line {stats['line']} does not have the workload's counts: {stats}")
    print(f"{name} steady lines {len(steady)}: runs {first['runs']}, folds {first['folds']}, "
          f"new labels {first['inits']}, closes {first['closes']}")


if __name__ == "__main__":
    main()
