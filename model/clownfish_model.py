#!/usr/bin/env python3
import sys

PEAKS = 16
LABELS = 512
COLUMNS = 1024
PIXELS = 1024
KNOTS = 64
LINES = 8
MAX_WIDTH = 64
MIN_SPACING = 24
COUNT_MAX = 4095
COUNTER_MAX = 0xFFFF
MAP_LABELS = 32
INTERVALS = 4

THRESHOLD_DEFAULT = 0x40
LINK_WINDOW_DEFAULT = 0x40
MIN_POINTS_DEFAULT = 0x08


class Config:
    def __init__(self, threshold=THRESHOLD_DEFAULT, link_window=LINK_WINDOW_DEFAULT,
                 min_points=MIN_POINTS_DEFAULT, limits=None, peaks=PEAKS):
        self.threshold = threshold & 0xFF
        self.link_window = link_window & 0xFFF
        self.min_points = min_points & 0xFFF
        self.peaks = peaks
        self.limits = list(limits) if limits is not None else [None] * (KNOTS * LINES)

    def bound(self, line, knot, upper):
        word = self.limits[LINES * knot + line]
        if word is None:
            raise ValueError("depth limit of line %d at knot %d is not loaded" % (line, knot))
        if upper:
            return (word >> 16) & 0x7FFF
        return word & 0x7FFF


def make_limit_word(lower, upper):
    return ((upper & 0x7FFF) << 16) | (lower & 0x7FFF)


# peak finder

def find_peaks(pixels, threshold, peaks=PEAKS):
    accepted = []
    dropped = 0
    last_end = None
    runs = []
    start = None
    weight_sum = 0
    moment = 0
    for x in range(PIXELS):
        value = pixels[x]
        if value > threshold:
            if start is None:
                start = x
                weight_sum = 0
                moment = 0
            weight = value - threshold
            weight_sum += weight
            moment += weight * (x - start)
        elif start is not None:
            runs.append((start, x - 1, weight_sum, moment))
            start = None
    if start is not None:
        runs.append((start, PIXELS - 1, weight_sum, moment))

    for start, end, weight_sum, moment in runs:
        if end - start + 1 > MAX_WIDTH:
            dropped += 1
            continue
        if last_end is not None and end - last_end < MIN_SPACING:
            dropped += 1
            continue
        if len(accepted) >= peaks:
            dropped += 1
            continue
        accepted.append(32 * start + (32 * moment) // weight_sum)
        last_end = end
    return accepted, dropped


# depth windows

def interpolate(config, line, column, upper):
    knot = column >> 4
    step = column & 15
    if knot < KNOTS - 1:
        here = config.bound(line, knot, upper)
        there = config.bound(line, knot + 1, upper)
        return here + (((there - here) * step) >> 4)
    here = config.bound(line, knot, upper)
    before = config.bound(line, knot - 1, upper)
    value = here + (((here - before) * step) >> 4)
    return min(max(value, 0), 0x7FFF)


def window(config, line, column):
    return interpolate(config, line, column, False), interpolate(config, line, column, True)


def line_mask(config, column, depth):
    mask = 0
    for line in range(LINES):
        lower, upper = window(config, line, column)
        if lower <= depth <= upper:
            mask |= 1 << line
    return mask


# merge engine

KEY_OFFSET = 1 << 13


def start_key(config, column, depth):
    # depth in 1/4 pixel less the centre of line 0's window in the fragment's first column
    lower, upper = window(config, 0, column)
    return (depth >> 3) - (((lower + upper) >> 1) >> 3)


class Fragment:
    __slots__ = ("first", "last", "count", "key", "next", "mask")

    def __init__(self, column, key, mask):
        self.first = column
        self.last = column
        self.count = 1
        self.key = key
        self.next = None
        self.mask = mask

    def word(self):
        link = 0 if self.next is None else self.next
        return ((self.mask << 56) | (link << 46) | ((self.key + KEY_OFFSET) << 32) | (self.count << 20)
                | (self.last << 10) | self.first)


class Tables:
    def __init__(self):
        self.parent = []
        self.fragment = []
        self.line = []
        self.requests = []
        self.head = None
        # (column, fragment above, label) of the last allocation placed against a fragment above
        self.chain = None

    def find(self, label):
        while self.parent[label] != label:
            self.parent[label] = self.parent[self.parent[label]]
            label = self.parent[label]
        return label

    def allocate(self, label, column, key, mask, above=None, below=None):
        # above and below: labels of the nearest labelled peaks above and below in the column, or None.
        # The fragments of those labels (their roots) place the new one: it goes into the list directly after
        # the fragment above, or after the label allocated last in this column where that one was placed
        # against the same fragment above, or at the head. Its key is raised to the key of the label it
        # follows, or else lowered to the key of the fragment below, where it lies outside them.
        assert label == len(self.parent)
        self.requests.append(("allocate", label))
        after = None
        if above is not None:
            root = self.find(above)
            after = root
            if self.chain is not None and self.chain[0] == column and self.chain[1] == root:
                after = self.chain[2]
            self.chain = (column, root, label)
        else:
            self.chain = None
        below_root = None if below is None else self.find(below)
        if after is not None and key < self.fragment[after].key:
            key = self.fragment[after].key
        elif below_root is not None and key > self.fragment[below_root].key:
            key = self.fragment[below_root].key
        fragment = Fragment(column, key, mask)
        if after is not None:
            fragment.next = self.fragment[after].next
            self.fragment[after].next = label
        else:
            fragment.next = self.head
            self.head = label
        self.parent.append(label)
        self.fragment.append(fragment)
        self.line.append(None)

    def order(self, labels):
        # list position of each label
        position = {}
        node = self.head
        for index in range(labels):
            position[node] = index
            node = self.fragment[node].next
        return position

    def add(self, label, column, depth, mask):
        self.requests.append(("add", label))
        fragment = self.fragment[self.find(label)]
        fragment.first = min(fragment.first, column)
        fragment.last = max(fragment.last, column)
        fragment.count = min(fragment.count + 1, COUNT_MAX)
        fragment.mask &= mask

    def union(self, label_a, label_b):
        self.requests.append(("union", label_a, label_b))
        root_a = self.find(label_a)
        root_b = self.find(label_b)
        if root_a == root_b:
            return
        low, high = min(root_a, root_b), max(root_a, root_b)
        self.parent[high] = low
        kept = self.fragment[low]
        gone = self.fragment[high]
        kept.first = min(kept.first, gone.first)
        kept.last = max(kept.last, gone.last)
        kept.count = min(kept.count + gone.count, COUNT_MAX)
        kept.mask &= gone.mask


# line assigner

def viterbi(candidates):
    # candidates are (first, last, count, mask) in sorted order, and each gets a line or None
    states = [(0, ())] + [None] * (LINES - 1)
    pointers = []
    for first, last, count, mask in candidates:
        new_states = []
        choices = []
        for line in range(LINES):
            best = None
            choice = None
            if (mask >> line) & 1:
                for source in range(line + 1):
                    state = states[source]
                    if state is None:
                        continue
                    score, intervals = state
                    if source == line:
                        if len(intervals) >= INTERVALS:
                            continue
                        if any(first <= end and begin <= last for begin, end in intervals):
                            continue
                        option = (score + count, intervals + ((first, last),))
                    else:
                        option = (score + count, ((first, last),))
                    if best is None or option[0] > best[0]:
                        best = option
                        choice = (source, True)
            if states[line] is not None:
                if best is None or states[line][0] > best[0]:
                    best = states[line]
                    choice = (line, False)
            new_states.append(best)
            choices.append(choice)
        states = new_states
        pointers.append(choices)

    final = None
    for line in range(LINES):
        if states[line] is not None and (final is None or states[line][0] > states[final][0]):
            final = line
    lines = [None] * len(candidates)
    state = final
    for index in range(len(candidates) - 1, -1, -1):
        source, assigned = pointers[index][state]
        if assigned:
            lines[index] = state
        state = source
    return lines, (states[final][0] if final is not None else 0)


def assign(config, tables, labels):
    position = tables.order(labels)
    candidates = []
    for label in range(labels):
        if tables.parent[label] != label:
            continue
        fragment = tables.fragment[label]
        if fragment.count < config.min_points:
            continue
        candidates.append((fragment.key, position[label], label))
    candidates.sort()
    order = [label for key, index, label in candidates]
    steps = [(tables.fragment[label].first, tables.fragment[label].last,
              tables.fragment[label].count, tables.fragment[label].mask) for label in order]
    lines, score = viterbi(steps)
    for label, line in zip(order, lines):
        tables.line[label] = line
    codes = []
    for label in range(labels):
        line = tables.line[tables.find(label)]
        codes.append(0 if line is None else 8 + line)
    return codes, {"order": order, "keys": [key for key, index, label in candidates],
                   "lines": lines, "score": score}


# records

def column_record(frame_number, column, points):
    data = [0x01, frame_number & 0xFF, (column >> 8) & 3, column & 0xFF, len(points)]
    for depth, label in points:
        if label is None:
            data += [0x80 | ((depth >> 8) & 0x7F), depth & 0xFF, 0, 0]
        else:
            data += [(depth >> 8) & 0x7F, depth & 0xFF, (label >> 8) & 1, label & 0xFF]
    return data


def frame_record(frame_number, skipped, ran_out, labels, columns):
    return [0x03, frame_number & 0xFF,
            (0x80 if skipped else 0) | (0x40 if ran_out else 0) | ((labels >> 8) & 3),
            labels & 0xFF, (columns >> 8) & 7, columns & 0xFF]


def map_records(frame_number, codes):
    data = []
    for first in range(0, len(codes), MAP_LABELS):
        chunk = codes[first:first + MAP_LABELS]
        data += [0x02, frame_number & 0xFF, (first >> 8) & 1, first & 0xFF, len(chunk)]
        for q in range(0, len(chunk), 2):
            high = chunk[q]
            low = chunk[q + 1] if q + 1 < len(chunk) else 0
            data.append((high << 4) | low)
    return data


# chip

class Frame:
    def __init__(self, columns, blanking=2, gap=1, cut=None, wait_idle=False, reset_before=None):
        # columns: lists of 1024 pixel values
        # cut: None, or (reset, line) where reset is "rst", "pixel" or "core"
        # wait_idle: the line assigner is idle when the frame starts
        # reset_before: "core" when the core-datapath soft reset is applied before the frame
        self.columns = columns
        self.reset_before = reset_before
        self.blanking = blanking
        self.gap = gap
        self.cut = cut
        self.wait_idle = wait_idle


class Chip:
    def __init__(self, config):
        self.config = config
        self.records = []
        self.maps = []
        self.counters = {}
        self.frame_details = []
        self.reset_all()

    def reset_all(self):
        self.counters = {"FRAMES": 0, "FRAMES_SKIPPED": 0, "RUNS_DROPPED": 0, "COLUMNS_LOST": 0,
                         "LABEL_OVERFLOW": 0, "LABELS_LAST": 0}
        self.reset_datapath()

    def reset_datapath(self):
        self.frame_number = 0
        self.last_pair = 1
        self.held = set()

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    def run_frame(self, frame):
        config = self.config
        if frame.reset_before == "core":
            self.reset_datapath()
        if frame.wait_idle:
            self.held = set()
        self.count("FRAMES")
        pair = 1 - self.last_pair
        skipped = pair in self.held
        if skipped:
            self.count("FRAMES_SKIPPED")

        columns = frame.columns
        discard = False
        if frame.cut is not None:
            reset, line = frame.cut
            columns = columns[:line]
            discard = reset in ("rst", "core")
        columns = columns[:COLUMNS]

        tables = Tables()
        records = []
        previous = None
        ran_out = False
        for column, pixels in enumerate(columns):
            depths, dropped = find_peaks(pixels, config.threshold, config.peaks)
            self.count("RUNS_DROPPED", dropped)
            current = [{"depth": d, "mask": line_mask(config, column, d) if not skipped else 0,
                        "label": None} for d in depths]
            if previous is not None and not skipped:
                requested = set()
                for peak in current:
                    span = [j for j, old in enumerate(previous)
                            if abs(peak["depth"] - old["depth"]) <= config.link_window]
                    for j in span:
                        if previous[j]["label"] is None:
                            if len(tables.parent) < LABELS:
                                above = [old["label"] for old in previous[:j] if old["label"] is not None]
                                below = [old["label"] for old in previous[j + 1:] if old["label"] is not None]
                                previous[j]["label"] = len(tables.parent)
                                tables.allocate(len(tables.parent), column - 1,
                                                start_key(config, column - 1, previous[j]["depth"]),
                                                previous[j]["mask"], above[-1] if above else None,
                                                below[0] if below else None)
                            else:
                                self.count("LABEL_OVERFLOW")
                                ran_out = True
                    for j in span:
                        if previous[j]["label"] is not None:
                            peak["label"] = previous[j]["label"]
                            tables.add(peak["label"], column, peak["depth"], peak["mask"])
                            break
                    for j in span[:-1]:
                        if (previous[j]["label"] is not None and previous[j + 1]["label"] is not None
                                and j not in requested):
                            requested.add(j)
                            tables.union(previous[j]["label"], previous[j + 1]["label"])
            if previous is not None:
                records.append(column_record(self.frame_number, column - 1,
                                             [(p["depth"], p["label"]) for p in previous]))
            previous = current
        if previous is not None:
            records.append(column_record(self.frame_number, len(columns) - 1,
                                         [(p["depth"], p["label"]) for p in previous]))
        labels = len(tables.parent)
        records.append(frame_record(self.frame_number, skipped, ran_out, labels, len(columns)))

        detail = {"frame": self.frame_number, "skipped": skipped, "pair": pair, "labels": labels,
                  "ran_out": ran_out, "columns": len(columns), "tables": tables, "discarded": discard}
        self.frame_details.append(detail)

        if discard:
            if frame.cut[0] == "rst":
                self.reset_all()
            else:
                self.reset_datapath()
            return

        for record in records:
            self.records.extend(record)
        if not skipped:
            self.last_pair = pair
            self.held.add(pair)
            self.counters["LABELS_LAST"] = labels
            codes, assignment = assign(config, tables, labels)
            detail["codes"] = codes
            detail["assignment"] = assignment
            self.maps.extend(map_records(self.frame_number, codes))
        self.frame_number = (self.frame_number + 1) & 0xFF


def run(config, frames):
    chip = Chip(config)
    for frame in frames:
        chip.run_frame(frame)
    return chip


# self-check

def selftest():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))
        else:
            print("selftest %-28s ok" % name)

    # run 100..102 at threshold 64 with values 74, 94, 84: weights 10, 30, 20
    # S = 60, M = 30 + 40 = 70, 32*M/S = 37.33, depth = 3200 + 37
    pixels = [0] * PIXELS
    pixels[100:103] = [74, 94, 84]
    pixels[110] = 65
    expect("centroid", find_peaks(pixels, 64), ([3237], 1))

    # a run ending 23 pixels after the accepted one is dropped, 24 is accepted
    pixels = [0] * PIXELS
    pixels[200] = 100
    pixels[223] = 100
    pixels[300] = 100
    pixels[324] = 100
    expect("spacing rule", find_peaks(pixels, 64), ([6400, 9600, 10368], 1))

    # knot 3 lower 1000, knot 4 lower 1100, column 3*16 + 5: 1000 + floor(100*5/16) = 1031
    # falling, knot 3 upper 2000, knot 4 upper 1900: 2000 + floor(-500/16) = 2000 - 32 = 1968
    limits = [make_limit_word(0, 0)] * (KNOTS * LINES)
    limits[8 * 3 + 2] = make_limit_word(1000, 2000)
    limits[8 * 4 + 2] = make_limit_word(1100, 1900)
    config = Config(limits=limits)
    expect("interpolation", window(config, 2, 53), (1031, 1968))

    # knot 62 lower 400, knot 63 lower 300, column 1023: 300 + floor(-100*15/16) = 300 - 94 = 206
    # knot 62 upper 32700, knot 63 upper 32760, column 1023: 32760 + 56 clamped to 32767
    limits[8 * 62 + 5] = make_limit_word(400, 32700)
    limits[8 * 63 + 5] = make_limit_word(300, 32760)
    config = Config(limits=limits)
    expect("last knot slope", window(config, 5, 1023), (206, 32767))
    expect("last knot interior", window(config, 5, 1008), (300, 32760))

    # unions in any order leave the lowest label as root with the same word
    words = []
    for order in ([(3, 1), (2, 0), (1, 0)], [(1, 0), (3, 2), (2, 1)]):
        tables = Tables()
        for label in range(4):
            tables.allocate(label, 10 + label, 100 * (label + 1), 0xFF ^ (1 << label))
        for a, b in order:
            tables.union(a, b)
        words.append([tables.find(label) for label in range(4)] + [tables.fragment[0].word()])
    expected_word = (0xF0 << 56) | ((100 + KEY_OFFSET) << 32) | (4 << 20) | (13 << 10) | 10
    expect("union order", words, [[0, 0, 0, 0, expected_word]] * 2)

    # two fragments of one line in reverse column order: the second joins the first on line 3
    lines, score = viterbi([(60, 100, 41, 0x08), (0, 50, 51, 0x08)])
    expect("two-fragment viterbi", (lines, score), ([3, 3], 92))

    # overlapping fragments allowed on line 3 only: the later one is left out
    lines, score = viterbi([(0, 50, 51, 0x18), (40, 60, 21, 0x08)])
    expect("overlap viterbi", (lines, score), ([3, None], 51))
    lines, score = viterbi([(0, 50, 51, 0x08), (40, 60, 21, 0x18)])
    expect("increasing lines", (lines, score), ([3, 4], 72))

    # deferred labels over three columns of single-pixel runs (depth 32x)
    # column 0 at pixels 31 and 150, column 1 at 32 and 280, column 2 at 33 and 281
    # 992 gets label 0 when 1024 links to it, 4800 never links, 8960 gets label 1 from column 2
    columns = []
    for xs in ([31, 150], [32, 280], [33, 281]):
        pixels = [0] * PIXELS
        for x in xs:
            pixels[x] = 100
        columns.append(pixels)
    chip = run(Config(limits=[make_limit_word(0, 0x7FFF)] * (KNOTS * LINES), min_points=2),
               [Frame(columns)])
    expect("deferred labels", chip.records,
           column_record(0, 0, [(992, 0), (4800, None)]) + column_record(0, 1, [(1024, 0), (8960, 1)])
           + column_record(0, 2, [(1056, 0), (8992, 1)]) + frame_record(0, False, False, 2, 3))
    expect("deferred map", chip.maps, [0x02, 0, 0, 0, 2, 0x89])

    # review case S2 on a falling surface: constant windows, the long line starts at 389 pixels in column 0 and the
    # short one at 296 pixels in column 51, 60 pixels under it; its start key is raised to the long line's, and
    # the list puts it after the long line, so both are assigned
    limits = ([make_limit_word(4800, 14400), make_limit_word(7680, 10240)]
              + [make_limit_word(32767, 0)] * (LINES - 2)) * KNOTS
    config = Config(limits=limits)
    expect("start keys", (start_key(config, 0, 389 * 32), start_key(config, 51, 296 * 32)), (356, -16))
    tables = Tables()
    tables.allocate(0, 0, start_key(config, 0, 389 * 32), 0x01)
    tables.allocate(1, 51, start_key(config, 51, 296 * 32), 0x03, above=0)
    tables.fragment[0].last, tables.fragment[0].count = 63, 64
    tables.fragment[1].last, tables.fragment[1].count = 63, 13
    codes, assignment = assign(config, tables, 2)
    expect("raised key", (assignment["keys"], assignment["order"], codes), ([356, 356], [0, 1], [8, 9]))
    expect("s2 viterbi", viterbi([(0, 63, 64, 0x01), (0, 12, 13, 0x03)]), ([0, 1], 77))

    # equal keys keep the list order: C is placed after A with A's key, then B between A and C with the same key
    tables = Tables()
    tables.allocate(0, 0, 100, 0xFF)
    tables.allocate(1, 5, 50, 0xFF, above=0)
    tables.allocate(2, 9, 0, 0xFF, above=0, below=1)
    tables.allocate(3, 9, 900, 0xFF, above=1)
    tables.allocate(4, 9, 500, 0xFF, below=0)
    expect("list order", ([tables.fragment[label].key for label in range(5)], tables.order(5)),
           ([100, 100, 100, 900, 100], {4: 0, 0: 1, 2: 2, 1: 3, 3: 4}))

    # a union with a side piece: the long line (0) keeps its key and place, and a line that starts under the side
    # piece's label (1) in a later column is placed against the fragment of that label, after the long line
    tables = Tables()
    tables.allocate(0, 0, 557, 0x01)
    tables.allocate(1, 25, -362, 0x01, below=0)
    tables.union(1, 0)
    tables.allocate(2, 39, -3, 0x03, above=1)
    expect("placed against roots", ([tables.fragment[label].key for label in range(3)], tables.order(3)),
           ([557, -362, 557], {1: 0, 0: 1, 2: 2}))

    # two labels of one column placed against the same fragment above follow each other in depth order
    tables = Tables()
    tables.allocate(0, 0, 100, 0xFF)
    tables.allocate(1, 9, 40, 0xFF, above=0, below=0)
    tables.allocate(2, 9, 60, 0xFF, above=0, below=0)
    tables.allocate(3, 9, 900, 0xFF, above=0)
    tables.allocate(4, 10, 900, 0xFF, above=0)
    expect("chain in a column", ([tables.fragment[label].key for label in range(5)], tables.order(5)),
           ([100, 100, 100, 900, 900], {0: 0, 4: 1, 1: 2, 2: 3, 3: 4}))

    # equal scores: the lowest source state wins, so the first fragment stays on line 0
    lines, score = viterbi([(0, 10, 5, 0x03), (20, 30, 5, 0x02)])
    expect("tie rule", (lines, score), ([0, 1], 10))

    # map record of three labels, codes 8 + 1, 0, 8 + 7
    expect("map record", map_records(5, [9, 0, 15]), [0x02, 5, 0, 0, 3, 0x90, 0xF0])

    if failures:
        for failure in failures:
            print("selftest FAIL " + failure)
        return 1
    print("selftest PASS")
    return 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    print("usage: clownfish_model.py --selftest")
    sys.exit(2)
