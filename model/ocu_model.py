"""Bit-exact reference model of the OCU at its two stream ports.

The model takes accepted s_axis beats one at a time and produces the
m_axis beats in the order the block must give them. It is untimed: every
token is matched as soon as the front end pushes it, which gives the same
command stream, allocation and close order as the hardware.
"""

from dataclasses import dataclass, field

# Sizes as in ocu_pkg
WIDTH_MAX = 2048
BANDS = 12
BAND_BITS = 12
CLASSES = 8
SCORE_BITS = 8
LABELS = 256
LIST_ENTRIES = 256
PIXEL_LIMIT = 65535
REC_SUM_BITS = 28
REC_COUNT_BITS = 16
GRADES = 8
# Grade of every limit piece, whatever the discriminant gives
LIMIT_GRADE = GRADES - 1
FEATURES = BANDS + CLASSES
COEF_WORDS = 42
ACC_BITS = 49
TDATA_BITS = BANDS * BAND_BITS + CLASSES * SCORE_BITS

# Summary flags
FLAG_SHORT_LINE = 1 << 0
FLAG_LONG_LINE = 1 << 1
FLAG_START_IN_LINE = 1 << 2
FLAG_CONFIG_IN_LINE = 1 << 3
FLAG_WIDTH_REFUSED = 1 << 4
FLAG_UNKNOWN_OPCODE = 1 << 5
FLAG_LIST_FULL = 1 << 6
FLAG_NO_LABEL = 1 << 7

# Configuration opcodes
OP_END_FRAME = 0
OP_WIDTH = 1
OP_BELT = 2
OP_COEF = 3

# Output kinds, as written in the expected-output files
KIND_EMPTY_LINE = 0
# A run-free line this long leaves the matcher and the record port idle by its
# end, so its first close times the scorer alone.
QUIET_LINE_PIXELS = 256
KIND_LIMIT = 1
KIND_FRAME_END = 2
KIND_SUMMARY = 3
KIND_LINE_END = 4

# Label states
FREE = 0
LIVE = 1
MERGED = 2

EMPTY_X_MIN = WIDTH_MAX - 1
EMPTY_X_MAX = 0


class CoefficientError(Exception):
    pass


@dataclass(frozen=True)
class Output:
    last: int
    data: int
    kind: int
    beat: int


# Beat encoding

def pixel_data(bands, scores):
    data = 0
    for band, value in enumerate(bands):
        assert 0 <= value < (1 << BAND_BITS)
        data |= value << (BAND_BITS * band)
    for index, value in enumerate(scores):
        assert 0 <= value < (1 << SCORE_BITS)
        data |= value << (BANDS * BAND_BITS + SCORE_BITS * index)
    return data


def config_data(opcode, value=0, word=0):
    assert 0 <= opcode < 16 and 0 <= value < (1 << 16)
    assert 0 <= word < (1 << 64)
    return opcode | (value << 16) | (word << 64)


def coef_word(values):
    """Pack four signed 16-bit values, value 0 lowest."""
    word = 0
    for slot, value in enumerate(values):
        assert -32768 <= value <= 32767
        word |= (value & 0xFFFF) << (16 * slot)
    return word


def coef_words(weights, biases):
    """Words 0 to 41 from weights[grade][feature] and biases[grade]."""
    values = [weights[grade][feature] for grade in range(GRADES) for feature in range(FEATURES)]
    values += list(biases)
    return [coef_word(values[4 * index:4 * index + 4]) for index in range(COEF_WORDS)]


def decode_pixel(data):
    bands = tuple((data >> (BAND_BITS * band)) & 0xFFF for band in range(BANDS))
    base = BANDS * BAND_BITS
    scores = [(data >> (base + SCORE_BITS * index)) & 0xFF for index in range(CLASSES)]
    top = 0
    for index in range(1, CLASSES):
        if scores[index] > scores[top]:
            top = index
    return bands, top


# Records

@dataclass
class Record:
    pixels: int = 0
    sums: list = field(default_factory=lambda: [0] * BANDS)
    counts: list = field(default_factory=lambda: [0] * CLASSES)
    x_min: int = EMPTY_X_MIN
    x_max: int = EMPTY_X_MAX

    def copy(self):
        return Record(self.pixels, list(self.sums), list(self.counts), self.x_min, self.x_max)

    def add(self, other):
        self.pixels += other.pixels
        for band in range(BANDS):
            self.sums[band] += other.sums[band]
        for index in range(CLASSES):
            self.counts[index] += other.counts[index]
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        assert self.pixels <= PIXEL_LIMIT
        assert all(value < (1 << REC_SUM_BITS) for value in self.sums)


@dataclass
class Run:
    start: int
    end: int
    record: Record
    beat: int = -1


@dataclass
class ListEntry:
    start: int
    end: int
    label: int


def grade_scores(words, record):
    """Return the eight scores of a record; raise if a needed word is unset."""
    missing = [index for index in range(COEF_WORDS) if words[index] is None]
    if missing:
        raise CoefficientError(f"coefficient words never written: {missing}")
    values = []
    for word in words[:COEF_WORDS]:
        for slot in range(4):
            value = (word >> (16 * slot)) & 0xFFFF
            values.append(value - 0x10000 if value & 0x8000 else value)
    features = record.sums + record.counts
    scores = []
    for grade in range(GRADES):
        score = values[160 + grade] * record.pixels
        for index in range(FEATURES):
            score += values[FEATURES * grade + index] * features[index]
        assert -(1 << (ACC_BITS - 1)) <= score < (1 << (ACC_BITS - 1))
        scores.append(score)
    return scores


def best_grade(scores):
    grade = 0
    for index in range(1, GRADES):
        if scores[index] > scores[grade]:
            grade = index
    return grade


def result_word(grade, limit, record, last_line):
    return (grade
            | (limit << 3)
            | (record.pixels << 4)
            | (record.x_min << 20)
            | (record.x_max << 31)
            | ((last_line & 0xFFFF) << 42))


def summary_word(objects, dropped, lines, flags):
    return (min(objects, 0xFFFF)
            | (min(dropped, 0xFFFF) << 16)
            | (min(lines, 0xFFFF) << 32)
            | (flags << 48)
            | (1 << 63))


class Ocu:
    def __init__(self):
        self.outputs = []
        self.line_stats = []
        self.grade_wins = [0] * GRADES
        self.ties = 0
        self._pixel_cache = {}
        self.reset()

    def reset(self):
        """State after rst_n, coefficients included."""
        self.beats = 0
        self.width = WIDTH_MAX
        self.belt = 0
        self.coef = [None] * 64
        self.in_packet = False
        self.frame = 0
        # labels closed by the last close pass, at a line end or a frame end
        self.recent = set()
        self._clear_frame()

    def _clear_frame(self):
        # front end
        self.line_open = False
        self.discard = False
        self.x = 0
        self.run = None
        self.line = 0
        self.line_runs = 0
        self.flags = 0

        # matcher
        self.state = [FREE] * LABELS
        self.continued = [False] * LABELS
        self.free_at = [None] * LABELS
        self.parent = list(range(LABELS))
        self.records = [Record() for _ in range(LABELS)]
        self.last_line = [0] * LABELS
        self.last_allocated = LABELS - 1
        self.previous = []
        self.current = []
        self.tokens = 0
        self.dropped = 0
        self.objects = 0
        self.stats = None
        self._new_stats()

    def _new_stats(self):
        self.stats = {"frame": self.frame, "line": self.line, "runs": 0, "dropped": 0,
                      "inits": 0, "folds": 0, "closes": 0, "limit_closes": 0}

    # Stream port

    def step(self, tuser, tlast, data):
        index = self.beats
        self.beats += 1
        if tuser & 2:
            self._config_beat(tlast, data, index)
            return
        self.in_packet = False

        if self.discard:
            if tuser & 1:
                self.discard = False
            else:
                if tlast:
                    self.discard = False
                return

        if (tuser & 1) and self.line_open:
            self.flags |= FLAG_START_IN_LINE
            self._end_line(index)
        if not self.line_open:
            self.line_open = True
            self.x = 0
            self.line_runs = 0

        decoded = self._pixel_cache.get(data)
        if decoded is None:
            decoded = decode_pixel(data)
            self._pixel_cache[data] = decoded
        bands, top = decoded
        x = self.x
        if top != self.belt:
            if self.run is None:
                self.run = Run(x, x, Record(x_min=x, x_max=x))
            run = self.run
            run.end = x
            record = run.record
            record.pixels += 1
            record.x_max = x
            for band in range(BANDS):
                record.sums[band] += bands[band]
            record.counts[top] += 1
        elif self.run is not None:
            self._push_run(index)

        if tlast:
            if x != self.width - 1:
                self.flags |= FLAG_SHORT_LINE
            self._end_line(index)
        elif x == self.width - 1:
            self.flags |= FLAG_LONG_LINE
            self._end_line(index)
            self.discard = True
        else:
            self.x = x + 1

    def _config_beat(self, tlast, data, index):
        if not self.in_packet:
            self.discard = False
            if self.line_open:
                self.flags |= FLAG_CONFIG_IN_LINE
                self._end_line(index)
            self._frame_end(index)
            self.in_packet = True

        opcode = data & 0xF
        value = (data >> 16) & 0xFFFF
        if opcode == OP_END_FRAME:
            pass
        elif opcode == OP_WIDTH:
            if value == 0 or value > WIDTH_MAX:
                self.flags |= FLAG_WIDTH_REFUSED
            else:
                self.width = value
        elif opcode == OP_BELT:
            self.belt = value & 0x7
        elif opcode == OP_COEF:
            self.coef[value & 0x3F] = (data >> 64) & ((1 << 64) - 1)
        else:
            self.flags |= FLAG_UNKNOWN_OPCODE

        if tlast:
            self.in_packet = False

    # Front end

    def _push_run(self, index):
        run = self.run
        self.run = None
        run.beat = index
        self.line_runs += 1
        self._match(run)

    def _end_line(self, index):
        if self.run is not None:
            self._push_run(index)
        self.line_open = False
        self._line_end_token(index)

    # Matcher

    def _root(self, label):
        root = label
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[label] != root:
            self.parent[label], label = root, self.parent[label]
        return root

    def _allocate(self):
        """The first free label above the last one allocated, in rotating order, that the
        last close pass did not close, or else the first free label."""
        fallback = None
        for step in range(1, LABELS + 1):
            label = (self.last_allocated + step) % LABELS
            if self.state[label] != FREE:
                continue
            if label not in self.recent:
                self.last_allocated = label
                return label
            if fallback is None:
                fallback = label
        if fallback is not None:
            self.last_allocated = fallback
        return fallback

    def _match(self, run):
        self.stats["runs"] += 1
        roots = []
        for entry in self.previous:
            if entry.start <= run.end + 1 and entry.end + 1 >= run.start:
                root = self._root(entry.label)
                assert self.state[root] == LIVE
                if root not in roots:
                    roots.append(root)

        if len(self.current) >= LIST_ENTRIES:
            self._drop(FLAG_LIST_FULL)
            return

        line = self.line & 0xFFFF
        if not roots:
            label = self._allocate()
            if label is None:
                self._drop(FLAG_NO_LABEL)
                return
            self.state[label] = LIVE
            self.parent[label] = label
            self.free_at[label] = None
            self.records[label] = run.record.copy()
            self.last_line[label] = line
            self.stats["inits"] += 1
            target = label
        else:
            target = roots[0]
            self._contribute(target, run.record, line, run.beat)
            for source in roots[1:]:
                self._contribute(target, self.records[source], line, run.beat)
                self.records[source] = Record()
                self.parent[source] = target
                self.state[source] = MERGED
                self.free_at[source] = self.tokens + 2
                self.stats["folds"] += 1

        self.current.append(ListEntry(run.start, run.end, target))
        self.continued[target] = True

    def _drop(self, flag):
        self.flags |= flag
        self.dropped += 1
        self.stats["dropped"] += 1

    def _contribute(self, target, contribution, line, beat):
        record = self.records[target]
        total = record.pixels + contribution.pixels
        if total < PIXEL_LIMIT:
            record.add(contribution)
        elif total == PIXEL_LIMIT:
            record.add(contribution)
            self._emit_result(record, 1, line, KIND_LIMIT, beat)
            self.records[target] = Record()
        else:
            self._emit_result(record, 1, line, KIND_LIMIT, beat)
            self.records[target] = contribution.copy()
        self.last_line[target] = line
        if total >= PIXEL_LIMIT:
            self.stats["limit_closes"] += 1

    def _line_end_token(self, index):
        self.tokens += 1
        quiet = self.line_runs == 0 and self.x + 1 >= QUIET_LINE_PIXELS
        kind = KIND_EMPTY_LINE if quiet else KIND_LINE_END
        self.recent = set()
        for label in range(LABELS):
            if self.state[label] == LIVE and not self.continued[label]:
                # An empty record left by an exact limit gives no result, but its fetch still
                # delays the next close, so only the line's first close is timed.
                self._close(label, kind, index)
                kind = KIND_LINE_END
                self.stats["closes"] += 1
            elif self.state[label] == MERGED and self.free_at[label] == self.tokens:
                self.state[label] = FREE
                self.free_at[label] = None
        self.continued = [False] * LABELS
        self.previous = self.current
        self.current = []
        self.line_stats.append(self.stats)
        self.line += 1
        self.line_runs = 0
        self._new_stats()

    def _close(self, label, kind, index):
        record = self.records[label]
        self.state[label] = FREE
        self.recent.add(label)
        self.records[label] = Record()
        if record.pixels > 0:
            self._emit_result(record, 0, self.last_line[label], kind, index)

    def _emit_result(self, record, limit, last_line, kind, index):
        scores = grade_scores(self.coef, record)
        grade = best_grade(scores)
        self.grade_wins[grade] += 1
        if scores.count(scores[grade]) > 1:
            self.ties += 1
        self.objects += 1
        # A limit piece holds only part of its object, so it carries the limit grade and the
        # scheduler diverts it on the grade alone
        if limit:
            grade = LIMIT_GRADE
        self.outputs.append(Output(0, result_word(grade, limit, record, last_line), kind, index))

    def _frame_end(self, index):
        self.recent = set()
        for label in range(LABELS):
            if self.state[label] == LIVE:
                self._close(label, KIND_FRAME_END, index)
        summary = summary_word(self.objects, self.dropped, self.line, self.flags)
        self.outputs.append(Output(1, summary, KIND_SUMMARY, index))
        self.frame += 1
        self._clear_frame()


def run(beats):
    """Outputs for a list of (tuser, tlast, tdata) beats after a reset."""
    model = Ocu()
    for tuser, tlast, data in beats:
        model.step(tuser, tlast, data)
    return model.outputs


# Result fields

def unpack_result(data):
    return {
        "grade": data & 0x7,
        "limit": (data >> 3) & 1,
        "pixels": (data >> 4) & 0xFFFF,
        "x_min": (data >> 20) & 0x7FF,
        "x_max": (data >> 31) & 0x7FF,
        "last_line": (data >> 42) & 0xFFFF,
    }


def unpack_summary(data):
    return {
        "objects": data & 0xFFFF,
        "dropped": (data >> 16) & 0xFFFF,
        "lines": (data >> 32) & 0xFFFF,
        "flags": (data >> 48) & 0xFF,
    }
