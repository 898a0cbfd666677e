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


class Track:
    # registers of one labelled peak: the fragment it belongs to, and the place in the list where a fragment
    # that starts directly below it goes: directly after node `point` (None: the head of the list). The peak
    # that holds its fragment's node (home) has point equal to the node, and `pred` names the node before it.
    __slots__ = ("root", "point", "home", "pred")

    def __init__(self, root, point, home, pred):
        self.root = root
        self.point = point
        self.home = home
        self.pred = pred


class Tables:
    def __init__(self):
        self.parent = []
        self.fragment = []
        self.line = []
        self.requests = []
        self.head = None
        # tracks of the previous column's peaks (None where unlabelled), and the current column's peaks as
        # (previous peak continued, whether it is a further branch of it)
        self.previous = []
        self.current = []
        self.moves = 0
        self.carried = 0

    def find(self, label):
        while self.parent[label] != label:
            self.parent[label] = self.parent[self.parent[label]]
            label = self.parent[label]
        return label

    def next_of(self, node):
        return self.head if node is None else self.fragment[node].next

    def set_next(self, node, value):
        if node is None:
            self.head = value
        else:
            self.fragment[node].next = value

    def link_after(self, node, after):
        self.fragment[node].next = self.next_of(after)
        self.set_next(after, node)

    def carry(self, root, after, limit):
        # A node that moves up past live peaks takes with it the ended nodes right before it that share a
        # column with its fragment and with none of the nodes that they would pass. The nodes from right
        # after `after` to `limit`, the place of the last peak passed, stay; so does each node between
        # `limit` and the moved node that shares a column with the span (hull) of the columns of the nodes
        # that stay before it or with none of the fragment's. The others, in their order, go with the moved
        # node to right before it. Returns the first node of the moved block, the node that is now right
        # before the moved node where it was, and the last node carried (None if none).
        mover = self.fragment[root]
        low = high = None
        if after != limit:
            node = self.next_of(after)
            while True:
                fragment = self.fragment[node]
                low = fragment.first if low is None else min(low, fragment.first)
                high = fragment.last if high is None else max(high, fragment.last)
                if node == limit:
                    break
                node = fragment.next
        kept = limit
        moved = []
        node = self.next_of(limit)
        while node != root:
            fragment = self.fragment[node]
            follower = fragment.next
            if (fragment.first <= mover.last and mover.first <= fragment.last and
                    (low is None or fragment.first > high or fragment.last < low)):
                moved.append(node)
            else:
                self.set_next(kept, node)
                kept = node
                low = fragment.first if low is None else min(low, fragment.first)
                high = fragment.last if high is None else max(high, fragment.last)
            node = follower
        self.set_next(kept, root)
        if not moved:
            return root, kept, None
        for node, follower in zip(moved, moved[1:] + [root]):
            self.fragment[node].next = follower
        self.carried += len(moved)
        return moved[0], kept, moved[-1]

    def start_column(self, previous_peaks, current_peaks):
        assert len(self.previous) == previous_peaks
        self.current = [None] * current_peaks

    def allocate(self, label, column, key, mask, peak, above=None, below=None):
        # peak: index of the labelled peak in the previous column; above and below: indices of the nearest
        # labelled peaks above and below it there, or None
        assert label == len(self.parent)
        self.requests.append(("allocate", label))
        tracks = self.previous
        if above is not None:
            after = tracks[above].point
        elif below is not None:
            after = tracks[below].pred if tracks[below].home else tracks[below].point
        else:
            after = None
        fragment = Fragment(column, key, mask)
        self.parent.append(label)
        self.fragment.append(fragment)
        self.line.append(None)
        self.link_after(label, after)
        # places right after `after` below the new peak now follow the new node, and so does a node there
        for index, track in enumerate(tracks):
            if track is None:
                continue
            if index > peak and not track.home and track.point == after:
                track.point = label
            if track.home and track.pred == after:
                track.pred = label
        tracks[peak] = Track(label, label, True, after)

    def order(self, labels):
        # list position of each label
        position = {}
        node = self.head
        for index in range(labels):
            position[node] = index
            node = self.fragment[node].next
        return position

    def add(self, label, column, depth, mask, peak=None, source=None, branch=False):
        self.requests.append(("add", label))
        fragment = self.fragment[self.find(label)]
        fragment.first = min(fragment.first, column)
        fragment.last = max(fragment.last, column)
        fragment.count = min(fragment.count + 1, COUNT_MAX)
        fragment.mask &= mask
        if peak is not None:
            self.current[peak] = (source, branch)

    def union(self, label_a, label_b, peak=None):
        # peak: index of label_a's peak in the previous column; label_b's is the next one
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
        if peak is None:
            return
        upper, lower = self.previous[peak], self.previous[peak + 1]
        # the later root's node is left in the list as no fragment's own: places at it, and the place of the
        # peak that held it, go to the node before it
        home = [track for track in self.previous if track is not None and track.root == high and track.home]
        assert len(home) == 1
        before = home[0].pred
        for track in self.previous:
            if track is not None and not track.home and track.point == high:
                track.point = before
        home[0].home = False
        home[0].point = before
        # Only nodes of ended fragments lie between the places of the two peaks. The later fragment's joined
        # peak, and its peaks on the far side whose place equals that peak's, take the other side of them:
        # right before the lower peak's node or at its place, or at the upper peak's place.
        upper_place = upper.root if upper.home else upper.point
        lower_place = lower.root if lower.home else lower.point
        if upper.root == high:
            moved, target, peaks = upper_place, lower.pred if lower.home else lower.point, range(peak + 1)
        else:
            moved, target, peaks = lower_place, upper_place, range(peak + 1, len(self.previous))
        for index in peaks:
            track = self.previous[index]
            if track is not None and track.root == high and (track.root if track.home else track.point) == moved:
                track.point = target
                track.home = False
        for track in self.previous:
            if track is None:
                continue
            if track.root == high:
                track.root = low
                if track.home:
                    track.home = False

    def column_end(self, peaks):
        previous = self.previous
        current = [None] * peaks
        continued = set()
        for index, entry in enumerate(self.current):
            if entry is None:
                continue
            source, branch = entry
            track = previous[source]
            home = track.home and not branch
            current[index] = Track(track.root, track.point, home, track.pred if home else None)
            if not branch:
                continued.add(source)
        ended = [index for index, track in enumerate(previous)
                 if track is not None and track.home and index not in continued]
        sources = [entry[0] if entry is not None else None for entry in self.current]
        done = set()
        for phase in (0, 1):
            for index in ended:
                if index in done:
                    continue
                root = previous[index].root
                mine = [k for k, track in enumerate(current) if track is not None and track.root == root]
                if not mine:
                    done.add(index)
                    continue
                below = [k for k in mine if sources[k] > index]
                if below:
                    target = below[0]
                    between = [k for k in range(target) if current[k] is not None and sources[k] > index]
                else:
                    target = [k for k in mine if sources[k] < index][-1]
                    between = [k for k in range(target + 1, peaks) if current[k] is not None and sources[k] < index]
                if not between:
                    # nothing live between: the target takes the node where it is
                    old = current[target].point
                    for k in range(target + 1, peaks):
                        track = current[k]
                        if track is not None and not track.home and track.point == old and track.root == root:
                            track.point = root
                    current[target] = Track(root, root, True, previous[index].pred)
                    done.add(index)
                    continue
                if phase == 0:
                    continue
                done.add(index)
                self.moves += 1
                before = previous[index].pred
                start = root
                carried = None
                if not below:
                    first = current[between[0]]
                    last = current[between[-1]]
                    limit = last.root if last.home else last.point
                    if limit != before:
                        start, before, carried = self.carry(root, first.pred if first.home else first.point, limit)
                # unlink the node
                self.set_next(before, self.fragment[root].next)
                waiting = [previous[other] for other in ended if other not in done]
                for track in current + waiting:
                    if track is None:
                        continue
                    if not track.home and track.point == root:
                        track.point = before
                    if track.home and track.pred == root:
                        track.pred = before
                if below:
                    # down past the live fragments between: right after the place of the peak above the target
                    edge = between[-1]
                    after = current[edge].point
                else:
                    # up before them: right before the place of the first peak below the target
                    edge = target
                    first = current[between[0]]
                    after = first.pred if first.home else first.point
                self.fragment[root].next = self.next_of(after)
                self.set_next(after, start)
                for k, track in enumerate(current):
                    if track is None:
                        continue
                    if k > edge and not track.home and track.point == after:
                        track.point = root
                    if track.home and track.pred == after:
                        track.pred = root
                for track in waiting:
                    if track.pred == after:
                        track.pred = root
                current[target] = Track(root, root, True, after if carried is None else carried)
        self.previous = current
        self.current = []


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
    # candidates in list order; each key is raised to the largest key among the candidates before it in the list
    # that share a column with it (column array `most` holds that largest key per column)
    most = [None] * COLUMNS
    candidates = []
    for node in sorted(position, key=position.get):
        if tables.parent[node] != node:
            continue
        fragment = tables.fragment[node]
        if fragment.count < config.min_points:
            continue
        key = fragment.key
        for column in range(fragment.first, fragment.last + 1):
            if most[column] is not None and most[column] > key:
                key = most[column]
        for column in range(fragment.first, fragment.last + 1):
            most[column] = key
        candidates.append((key, position[node], node))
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


# linker

def link_column(config, tables, previous, current, column):
    # requests of one column, in the linker's order; returns the number of allocations refused for want of labels
    refused = 0
    requested = set()
    taken = set()
    tables.start_column(len(previous), len(current))
    for index, peak in enumerate(current):
        span = [j for j, old in enumerate(previous) if abs(peak["depth"] - old["depth"]) <= config.link_window]
        for j in span:
            if previous[j]["label"] is None:
                if len(tables.parent) < LABELS:
                    above = [k for k in range(j) if previous[k]["label"] is not None]
                    below = [k for k in range(j + 1, len(previous)) if previous[k]["label"] is not None]
                    previous[j]["label"] = len(tables.parent)
                    tables.allocate(len(tables.parent), column - 1, start_key(config, column - 1, previous[j]["depth"]),
                                    previous[j]["mask"], j, above[-1] if above else None, below[0] if below else None)
                else:
                    refused += 1
        for j in span:
            if previous[j]["label"] is not None:
                peak["label"] = previous[j]["label"]
                tables.add(peak["label"], column, peak["depth"], peak["mask"], index, j, j in taken)
                taken.add(j)
                break
        for j in span[:-1]:
            if previous[j]["label"] is not None and previous[j + 1]["label"] is not None and j not in requested:
                requested.add(j)
                tables.union(previous[j]["label"], previous[j + 1]["label"], j)
    return refused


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
                refused = link_column(config, tables, previous, current, column)
                if refused:
                    self.count("LABEL_OVERFLOW", refused)
                    ran_out = True
            if not skipped:
                tables.column_end(len(current))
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
        tables.column_end(4)
        for label in range(4):
            tables.allocate(label, 10 + label, 100 * (label + 1), 0xFF ^ (1 << label), label)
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
    # short one at 296 pixels in column 51, 60 pixels under it; the short one is placed after the long one in the
    # list, and its key is raised to the long line's because they share columns, so both are assigned
    limits = ([make_limit_word(4800, 14400), make_limit_word(7680, 10240)]
              + [make_limit_word(32767, 0)] * (LINES - 2)) * KNOTS
    config = Config(limits=limits)
    expect("start keys", (start_key(config, 0, 389 * 32), start_key(config, 51, 296 * 32)), (356, -16))
    tables = Tables()
    tables.column_end(2)
    tables.allocate(0, 0, start_key(config, 0, 389 * 32), 0x01, 0)
    tables.allocate(1, 51, start_key(config, 51, 296 * 32), 0x03, 1, above=0)
    tables.fragment[0].last, tables.fragment[0].count = 63, 64
    tables.fragment[1].last, tables.fragment[1].count = 63, 13
    codes, assignment = assign(config, tables, 2)
    expect("raised key", (assignment["keys"], assignment["order"], codes), ([356, 356], [0, 1], [8, 9]))
    expect("s2 viterbi", viterbi([(0, 63, 64, 0x01), (0, 12, 13, 0x03)]), ([0, 1], 77))

    # a key is raised only by candidates before it in the list that share a column with it: three fragments in
    # list order 0, 1, 2 with falling keys take the first one's key while each shares columns with the one
    # before; once fragment 1 shares none with fragment 0, it and fragment 2 keep the key of fragment 1
    tables = Tables()
    tables.column_end(3)
    for label, (first, last, key) in enumerate([(0, 9, 500), (5, 20, 100), (15, 30, 50)]):
        tables.allocate(label, first, key, 0xFF, label, above=label - 1 if label else None)
        tables.fragment[label].last, tables.fragment[label].count = last, 20
    codes, assignment = assign(Config(limits=limits, min_points=8), tables, 3)
    expect("raised along shared columns", (assignment["order"], assignment["keys"]), ([0, 1, 2], [500, 500, 500]))
    tables.fragment[1].first = 12
    codes, assignment = assign(Config(limits=limits, min_points=8), tables, 3)
    expect("no shared column", (assignment["order"], assignment["keys"]), ([1, 2, 0], [100, 100, 500]))

    # enclosures, at peak level with the review frames' geometry: a line F forks in column 10 into an upper and
    # a lower branch, X lies between the branches, and a third line lies below the lower branch (Y), or between X
    # and the lower branch after the upper branch has ended (Z), or between the upper branch and X after the
    # lower branch has ended (W)
    def fork(c, upper_end=63, lower_end=63):
        if c < 10:
            return [430 - 20 * c]
        depths = []
        if c <= upper_end:
            depths.append(230 - 20 * (c - 10) if c < 15 else 150)
        if c <= lower_end:
            depths.append(270 + 20 * (c - 10) if c < 15 else 350)
        return depths

    def peak_frame(config, lines):
        tables = Tables()
        previous = None
        for column in range(64):
            depths = sorted(d for line in lines for d in line(column))
            current = [{"depth": d * 32, "mask": line_mask(config, column, d * 32), "label": None} for d in depths]
            if previous is not None:
                link_column(config, tables, previous, current, column)
            tables.column_end(len(current))
            previous = current
        return assign(config, tables, len(tables.parent))

    def windows(*bounds):
        words = [make_limit_word(lower * 32, upper * 32) for lower, upper in bounds]
        return (words + [make_limit_word(32767, 0)] * (LINES - len(words))) * KNOTS

    config = Config(limits=windows((100, 460), (100, 460), (380, 420)), link_window=0x400)
    codes, assignment = peak_frame(config, [fork, lambda c: [250] if 20 <= c <= 40 else [],
                                            lambda c: [400] if c >= 25 else []])
    expect("enclosure, line below", (assignment["order"][2], sorted(codes[:2]), codes[2]), (2, [8, 9], 10))
    config = Config(limits=windows((200, 280), (280, 320), (100, 460)), link_window=0x400)
    codes, assignment = peak_frame(config, [lambda c: fork(c, upper_end=30), lambda c: [250] if c >= 20 else [],
                                            lambda c: [300] if c >= 35 else []])
    expect("enclosure opened above", (assignment["order"], codes), ([1, 2, 0], [10, 8, 9]))
    config = Config(limits=windows((100, 460), (180, 220), (230, 270)), link_window=0x400)
    codes, assignment = peak_frame(config, [lambda c: fork(c, lower_end=30), lambda c: [250] if c >= 20 else [],
                                            lambda c: [200] if c >= 35 else []])
    expect("enclosure opened below", (assignment["order"], codes), ([0, 2, 1], [8, 10, 9]))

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
