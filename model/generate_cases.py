#!/usr/bin/env python3
import os
import sys
import traceback

import clownfish_model as model
import scenes

CASES = os.environ.get("CASES_DIR", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
PAIRS_MAX = 600000

ADDRESS = {"ID": 0x00, "THRESHOLD": 0x02, "LINK_WINDOW": 0x03, "MIN_POINTS": 0x04, "STATUS": 0x05,
           "FRAMES": 0x11, "FRAMES_SKIPPED": 0x12, "RUNS_DROPPED": 0x13, "COLUMNS_LOST": 0x14,
           "LABEL_OVERFLOW": 0x15, "COLUMN_CYCLES_MAX": 0x16, "LABELS_LAST": 0x17}

# STATUS bits checked after a run: all but ASSIGNER_BUSY read 0 after ordinary traffic
STATUS_MASK = 0xFF7F
# after the BIST run: BIST_PASS set, the sticky bits left to the run's own checks
STATUS_MASK_BIST = 0xFF2B
STATUS_BIST = 0x0020

# map code bytes of labels 0 to 2 in the enclosure scenes, either of two where F and X may come in either order
ENCLOSURE_CODES = {"enclosure_below": ([0x89, 0xA0], [0x98, 0xA0]),
                   "enclosure_below_wide": ([0x89, 0xA0], [0x98, 0xA0]),
                   "enclosure_opened": ([0xA8, 0x90],),
                   "enclosure_opened_wide": ([0xA8, 0x90],)}

# map code bytes of labels 0 to 4 in union_passed and union_forked: U on line 0, X on line 1, and B with D and
# the line between D's branches (F or E) on lines 2 and 3 in either order
UNION_PASSED_CODES = ([0x89, 0xAA, 0xB0], [0x89, 0xBB, 0xA0])


def write(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def build(scene):
    random = scenes.Random(scene.seed * 1000 + 17)
    frames = []
    pixels = []
    for scene_frame in scene.frames:
        columns = []
        for spots in scene_frame.spots:
            values = scenes.render(spots, random, scene.threshold, scene.noise)
            columns.append(values)
            for m in range(model.PIXELS // 2):
                pixels.append((values[2 * m + 1] << 8) | values[2 * m])
        frames.append(model.Frame(columns, scene_frame.blanking, scene_frame.gap, scene_frame.cut,
                                  scene_frame.wait_idle, scene_frame.reset_before))

    limits = [None] * scene.first_limit + scene.limits
    limits += [None] * (model.KNOTS * model.LINES - len(limits))
    config = model.Config(scene.threshold, scene.link_window, scene.min_points, limits, scene.peaks)
    chip = model.run(config, frames)
    return frames, pixels, config, chip


def registers(scene, config, chip):
    checks = [("ID", 0xC15F, 0xFFFF), ("THRESHOLD", config.threshold, 0xFFFF),
              ("LINK_WINDOW", config.link_window, 0xFFFF), ("MIN_POINTS", config.min_points, 0xFFFF)]
    for name in ("FRAMES", "FRAMES_SKIPPED", "RUNS_DROPPED", "COLUMNS_LOST", "LABEL_OVERFLOW",
                 "LABELS_LAST"):
        checks.append((name, chip.counters[name], 0xFFFF))
    # the budget is 512 cycles, so bits 15:10 are zero in every run
    checks.append(("COLUMN_CYCLES_MAX", 0, 0xFC00))
    if scene.name == "bist":
        checks.append(("STATUS", STATUS_BIST, STATUS_MASK_BIST))
    else:
        checks.append(("STATUS", 0, STATUS_MASK))
    return [(ADDRESS[name] << 40) | (value << 16) | mask for name, value, mask in checks]


def fragments_of(detail):
    tables = detail["tables"]
    found = []
    for label in range(detail["labels"]):
        if tables.parent[label] == label:
            fragment = tables.fragment[label]
            found.append((label, fragment.first, fragment.last, fragment.count, fragment.mask,
                          tables.line[label]))
    return found


def line_of_columns(detail, first, last):
    for label, begin, end, count, mask, line in fragments_of(detail):
        if begin == first and end == last:
            return line
    raise AssertionError("no fragment over columns %d to %d" % (first, last))


def hex_text(values):
    return " ".join("%02x" % value for value in values)


def code_lines(codes, labels):
    # line of each label from the map code bytes, None where its code is not an assigned one
    nibbles = [(codes[label // 2] >> (0 if label % 2 else 4)) & 0xF for label in range(labels)]
    return [nibble & 7 if nibble & 8 else None for nibble in nibbles]


def union_order_holds(codes):
    # lines 0 to 3 of union_passed_wide and union_forked_wide have the same window, so only the order is
    # checked. Label 4 (F or E) shares columns with U, which lies above it, and with B's line on both sides of
    # it, and none with X.
    if len(codes) != 3 or codes[2] & 0xF:
        return False
    lines = code_lines(codes, 5)
    if None in lines or max(lines) > 3:
        return False
    upper, middle, lower, joined, between = lines
    return upper < middle < lower == joined and upper < between and between != lower


def root_of(tables, label):
    while tables.parent[label] != label:
        label = tables.parent[label]
    return label


def column_labels(chip):
    # the labels of each column record's points, by frame, from the expected bytes
    frames = [[]]
    records = chip.records
    position = 0
    while position < len(records):
        if records[position] == 0x03:
            frames.append([])
            position += 6
            continue
        count = records[position + 4]
        points = records[position + 5:position + 5 + 4 * count]
        frames[-1].append([None if points[4 * point] & 0x80 else (points[4 * point + 2] << 8) | points[4 * point + 3]
                           for point in range(count)])
        position += 5 + 4 * count
    return frames[:-1]


def allocations(columns):
    # the labels above and below each allocation. A label is allocated to the one peak that carries it in the
    # first column where it appears, and the peaks of that column labelled by then carry lower labels.
    found = {}
    for labels in columns:
        for index, label in enumerate(labels):
            if label is None or label in found:
                continue
            above = [other for other in labels[:index] if other is not None and other < label]
            below = [other for other in labels[index + 1:] if other is not None and other < label]
            found[label] = (above[-1] if above else None, below[0] if below else None)
    return found


def list_order(tables):
    order = []
    node = tables.head
    while node is not None and len(order) <= len(tables.parent):
        order.append(node)
        node = tables.fragment[node].next
    return order


def replay(config, frame):
    # the frame's requests again at peak level: for each column the registers of the previous column's peaks as
    # the column end finds them (root, place, whether it holds its node, the node before it), those of the
    # column's own peaks after it, the moves of the column end and the list after it
    tables = model.Tables()
    previous = None
    steps = []
    for column, pixels in enumerate(frame.columns):
        depths = model.find_peaks(pixels, config.threshold, config.peaks)[0]
        current = [{"depth": depth, "mask": model.line_mask(config, column, depth), "label": None} for depth in depths]
        if previous is not None:
            model.link_column(config, tables, previous, current, column)
        before = [None if track is None else (track.root, track.point, track.home, track.pred)
                  for track in tables.previous]
        moves = tables.moves
        tables.column_end(len(current))
        after = [None if track is None else (track.root, track.point, track.home, track.pred)
                 for track in tables.previous]
        steps.append({"before": before, "after": after, "moves": tables.moves - moves, "order": list_order(tables)})
        previous = current
    return steps


def within(order, run):
    return any(order[index:index + len(run)] == run for index in range(len(order)))


def check(scene, frames, config, chip):
    details = chip.frame_details
    peak_counts = [[len(model.find_peaks(column, scene.threshold, scene.peaks)[0]) for column in frame.columns]
                   for frame in frames]
    assert chip.counters["COLUMNS_LOST"] == 0
    if scene.name == "workload":
        assert all(count == 16 for counts in peak_counts for count in counts)
        assert chip.counters["RUNS_DROPPED"] == 0
    if scene.name == "merge_reset":
        # full columns, unions before each cut, and a labelled frame with a map after it
        assert all(count == scene.peaks for counts in peak_counts for count in counts)
        for cut, after in zip(details[0::2], details[1::2]):
            tables = cut["tables"]
            assert cut["discarded"] and any(tables.parent[label] != label for label in range(cut["labels"]))
            assert not after["discarded"] and not after["skipped"] and after["labels"] > 0 and after["codes"]
    if scene.name == "tilted":
        assert line_of_columns(details[0], 0, 50) == 5
        assert line_of_columns(details[0], 60, 100) == 5
        assert line_of_columns(details[0], 0, 40) in (2, 3)
        assert line_of_columns(details[0], 56, 111) == 2
    if scene.name in ("s2", "s2_falling", "steep_start"):
        assert chip.maps[-1] == 0x89, "%s: map code byte %02x" % (scene.name, chip.maps[-1])
    if scene.name in ("side_piece_steep", "side_piece_falling", "side_piece_wide"):
        codes = chip.maps[5:]
        assert codes == [0x88, 0x90], "%s: map code bytes %s" % (scene.name, " ".join("%02x" % code for code in codes))
    if scene.name in ENCLOSURE_CODES:
        # F is label 0 with both branches, X label 1 and the third line label 2, each a fragment of its own
        tables = details[0]["tables"]
        assert details[0]["labels"] == 3, "%s: %d labels" % (scene.name, details[0]["labels"])
        assert column_labels(chip)[0][10] == [0, 0], "%s: column 10 does not carry label 0 twice" % scene.name
        assert all(tables.parent[label] == label for label in range(3)), "%s: a union was made" % scene.name
        assert chip.maps[:5] == [0x02, 0, 0, 0, 3], "%s: map record %s" % (scene.name, hex_text(chip.maps))
        codes = chip.maps[5:]
        expected = ENCLOSURE_CODES[scene.name]
        assert codes in expected, "%s: map code bytes %s, expected %s" % (
            scene.name, hex_text(codes), " or ".join(hex_text(choice) for choice in expected))
    if scene.name == "node_moves":
        # labels S 0, fork 0 1, fork 1 2, X 3, P 4, R 5, W 6, B 7, C 8, each a fragment of its own but B, joined
        # under W
        tables = details[0]["tables"]
        assert details[0]["labels"] == 9, "node_moves: %d labels" % details[0]["labels"]
        assert [request for request in tables.requests if request[0] == "union"] == [("union", 7, 6)]
        assert [root_of(tables, label) for label in range(9)] == [0, 1, 2, 3, 4, 5, 6, 6, 8]
        columns = column_labels(chip)[0]
        assert all(labels[0] == 0 for labels in columns[1:]), "node_moves: S is not label 0 in every column"
        steps = replay(config, frames[0])
        moves = {column: step["moves"] for column, step in enumerate(steps) if step["moves"]}
        assert moves == {12: 2, 40: 2} and tables.moves == 4, "node_moves: moves by column %r" % moves
        # S heads the list after every column end, so no moved node is at the head or goes there
        assert all(step["order"][:1] == [0] for step in steps[1:])
        # column 12: both forks' upper branches end, fork 1's node right after fork 0's
        assert columns[11][:6] == [0, 1, 2, 3, 2, 1] and columns[12][:4] == [0, 3, 2, 1]
        homes = [track for track in steps[12]["before"] if track is not None and track[2]]
        assert (1, 1, True, 0) in homes and (2, 2, True, 1) in homes, "node_moves: column 12 finds %r" % homes
        # column 17: the upper one of P's three peaks ends; the one below it takes the node where it is, and the
        # lowest has the same place, P's node
        assert columns[16] == [0, 3, 2, 1, 4, 4, 4] and columns[17] == [0, 3, 2, 1, 4, 4]
        tracks = [track for track in steps[17]["before"] if track is not None and track[0] == 4]
        assert [track[1:3] for track in tracks] == [(4, True), (4, False), (4, False)], "node_moves: P %r" % tracks
        # column 40: R's upper branch and W's lower peak end; W's node right after C's, which is right after B's,
        # and W's upper peak placed right after B's node
        assert columns[39][-5:] == [5, 7, 8, 6, 5] and columns[40][-3:] == [7, 8, 5]
        tracks = [track for track in steps[40]["before"] if track is not None and track[0] in (5, 6, 8)][-5:]
        assert tracks[0][:3] == (5, 5, True) and tracks[0][3] is not None, "node_moves: R finds %r" % tracks
        assert tracks[1:4] == [(6, 7, False, None), (8, 8, True, 7), (6, 6, True, 8)], \
            "node_moves: column 40 finds %r" % tracks
        assert within(steps[39]["order"], [5, 7, 8, 6]) and within(steps[40]["order"], [7, 6, 8, 5])
    if scene.name == "label_reuse":
        columns = column_labels(chip)
        placed = [allocations(columns[frame]) for frame in (0, 1)]
        # frame 0: the last allocation with a label below names a label that has left the roots
        below = [placed[0][label][1] for label in sorted(placed[0]) if placed[0][label][1] is not None]
        reused = below[-1]
        old_root = root_of(details[0]["tables"], reused)
        assert old_root != reused
        # frame 1: the first union comes before any allocation with a label below, and the reused label is
        # added to after it. There the label and that old root are roots on different lines with no line in
        # common, so a point of the label added to the old root's fragment would leave it no line.
        tables = details[1]["tables"]
        requests = tables.requests
        union = next(index for index, request in enumerate(requests) if request[0] == "union")
        with_below = [index for index, request in enumerate(requests)
                      if request[0] == "allocate" and placed[1][request[1]][1] is not None]
        assert all(index > union for index in with_below)
        assert ("add", reused) in requests[union + 1:min(with_below, default=len(requests))]
        assert root_of(tables, reused) == reused and root_of(tables, old_root) == old_root
        assert tables.fragment[reused].mask & tables.fragment[old_root].mask == 0
        assert None not in (tables.line[reused], tables.line[old_root])
        assert tables.line[reused] != tables.line[old_root]
    if scene.name in ("node_up", "node_up_deep"):
        # under unlabelled runs, B (label 0) and A (label 1) join in column 6 at the peak of index `slot`, which
        # continues A's peak; B's peak, the next index, ends there and its node goes up to the joined peak where
        # it is, with the node before it, A. C (label 2) is then linked right after B.
        slot = 7 if scene.name == "node_up" else 10
        tables = details[0]["tables"]
        assert details[0]["labels"] == 3, "%s: %d labels" % (scene.name, details[0]["labels"])
        assert [request for request in tables.requests if request[0] == "union"] == [("union", 1, 0)]
        columns = column_labels(chip)[0]
        assert columns[5] == [None] * slot + [1, 0] and columns[6] == [None] * slot + [1], \
            "%s: columns 5 and 6 carry %r" % (scene.name, columns[5:7])
        steps = replay(config, frames[0])
        assert not any(step["moves"] for step in steps)
        assert steps[6]["before"][slot + 1] == (0, 0, True, 1) and steps[6]["before"][slot][:3] == (0, 1, False)
        assert steps[6]["after"][slot] == (0, 0, True, 1), "%s: column 6 ends with %r" % (scene.name, steps[6]["after"])
        assert allocations(columns)[2] == (1, None) and steps[11]["order"] == [1, 0, 2]
        assert chip.maps[5:] == [0x88, 0x90], "%s: map code bytes %s" % (scene.name, hex_text(chip.maps[5:]))
    if scene.name == "union_below":
        # under ten unlabelled runs, A (label 0, index 10) and B (label 1, index 11) join in column 6 under A.
        # B's peak holds no node after the union, and its place moves up to A's node. The joined peak keeps A's
        # node with the head before it, so D (label 2), which starts above it, goes to the head of the list.
        tables = details[0]["tables"]
        assert details[0]["labels"] == 3, "union_below: %d labels" % details[0]["labels"]
        assert [request for request in tables.requests if request[0] == "union"] == [("union", 0, 1)]
        columns = column_labels(chip)[0]
        assert columns[5] == [None] * 10 + [0, 1] and columns[6] == [None] * 10 + [0], \
            "union_below: columns 5 and 6 carry %r" % columns[5:7]
        steps = replay(config, frames[0])
        assert not any(step["moves"] for step in steps)
        assert steps[6]["before"][11][:3] == (0, 0, False) and steps[6]["before"][10] == (0, 0, True, None)
        assert steps[6]["after"][10] == (0, 0, True, None), "union_below: column 6 ends with %r" % steps[6]["after"]
        assert allocations(columns)[2] == (None, 0) and steps[11]["order"] == [2, 0, 1]
        assert chip.maps[5:] == [0x99, 0x80], "union_below: map code bytes %s" % hex_text(chip.maps[5:])
    if scene.name == "peak_sources":
        # under eleven unlabelled runs, P (label 0) at index 11 and Q (label 1) below it, each continued in every
        # column, and D (label 2) between them from column 10, linked right after P's node. The last add of each
        # column is Q's, and the previous peak that it names is not P's.
        tables = details[0]["tables"]
        assert details[0]["labels"] == 3, "peak_sources: %d labels" % details[0]["labels"]
        assert all(tables.parent[label] == label for label in range(3)), "peak_sources: a union was made"
        columns = column_labels(chip)[0]
        assert all(labels == [None] * 11 + ([0, 1] if c < 10 else [0, 2, 1])
                   for c, labels in enumerate(columns)), "peak_sources: labels by column %r" % columns
        steps = replay(config, frames[0])
        assert not any(step["moves"] for step in steps)
        assert all(step["after"][11] == (0, 0, True, None) for step in steps[1:])
        assert allocations(columns)[2] == (0, 1) and steps[11]["order"] == [0, 2, 1]
        assert chip.maps[5:] == [0x8A, 0x90], "peak_sources: map code bytes %s" % hex_text(chip.maps[5:])
    if scene.name in ("union_passed", "union_passed_wide", "union_passed_deep"):
        # U, X and B are labels 0 to 2, D label 3 on both branches, joined under B in column 25, and F label 4
        tables = details[0]["tables"]
        assert details[0]["labels"] == 5, "%s: %d labels" % (scene.name, details[0]["labels"])
        assert [request for request in tables.requests if request[0] == "union"] == [("union", 3, 2)]
        assert [root_of(tables, label) for label in range(5)] == [0, 1, 2, 2, 4]
        columns = column_labels(chip)[0]
        runs = 5 if scene.name == "union_passed_deep" else 0
        assert columns[20] == [None] * runs + [0, 3, 3, 2] and columns[25] == [None] * runs + [0, 3, 3] and \
            columns[30] == [None] * runs + [0, 3, 4, 3], \
            "%s: columns 20, 25 and 30 carry %r" % (scene.name, [columns[20], columns[25], columns[30]])
        assert chip.maps[:5] == [0x02, 0, 0, 0, 5], "%s: map record %s" % (scene.name, hex_text(chip.maps))
        codes = chip.maps[5:]
        if scene.name != "union_passed_wide":
            assert codes in UNION_PASSED_CODES, "%s: map code bytes %s, expected %s" % (
                scene.name, hex_text(codes), " or ".join(hex_text(choice) for choice in UNION_PASSED_CODES))
        else:
            assert union_order_holds(codes), "union_passed_wide: map code bytes %s, expected all five labels " \
                "on lines 0 to 3, U's line below X's, X's below B's, D on B's line, F after U and off B's line" % (
                    hex_text(codes))
    if scene.name in ("union_forked", "union_forked_wide"):
        # U, X and B are labels 0 to 2, D label 3 on both branches, joined under B in column 25, and E label 4,
        # which starts in column 23 between D's branches
        tables = details[0]["tables"]
        assert details[0]["labels"] == 5, "%s: %d labels" % (scene.name, details[0]["labels"])
        assert [request for request in tables.requests if request[0] == "union"] == [("union", 3, 2)], \
            "%s: unions %r, expected D under B" % (scene.name, [request for request in tables.requests
                                                              if request[0] == "union"])
        assert [root_of(tables, label) for label in range(5)] == [0, 1, 2, 2, 4], "%s: roots %r" % (
            scene.name, [root_of(tables, label) for label in range(5)])
        columns = column_labels(chip)[0]
        expected = {20: [0, 3, 3, 2], 22: [0, 3, 3, 2], 25: [0, 3, 4, 3], 30: [0, 3, 4, 3]}
        found = {column: columns[column] for column in expected}
        assert found == expected, "%s: columns 20, 22, 25 and 30 carry %r, expected %r" % (scene.name, found,
                                                                                           expected)
        assert chip.maps[:5] == [0x02, 0, 0, 0, 5], "%s: map record %s" % (scene.name, hex_text(chip.maps))
        codes = chip.maps[5:]
        if scene.name == "union_forked":
            assert codes in UNION_PASSED_CODES, "union_forked: map code bytes %s, expected %s (U on line 0, X " \
                "on line 1, B with D and E on lines 2 and 3)" % (
                    hex_text(codes), " or ".join(hex_text(choice) for choice in UNION_PASSED_CODES))
        else:
            assert union_order_holds(codes), "union_forked_wide: map code bytes %s, expected all five labels " \
                "on lines 0 to 3, U's line below X's, X's below B's, D on B's line, E after U and off B's line" % (
                    hex_text(codes))
    if scene.name == "reflections":
        assert details[0]["labels"] == 8
        assert all(count == 16 for count in peak_counts[0])
    if scene.name == "noise":
        lines = details[0]["assignment"]["lines"]
        first = lines.index(0)
        assert any(line is None for line in lines[first:])
    if scene.name == "curved":
        for label, first, last, count, mask, line in fragments_of(details[0]):
            assert line is not None and first == 0 and last == 127
    if scene.name == "dense":
        assert sum(count == 16 for count in peak_counts[0]) >= 50
        assert any(line is not None for label, *rest, line in fragments_of(details[0]))
    if scene.name == "lastknot":
        assigned = sorted(line for label, *rest, line in fragments_of(details[0]) if line is not None)
        assert assigned == [0, 3, 7]
    if scene.name == "labels":
        assert details[0]["labels"] == 512 and details[0]["ran_out"]
        assert not details[1]["skipped"] and details[2]["skipped"] and not details[3]["skipped"]
        assert chip.counters["LABEL_OVERFLOW"] > 0
    if scene.name == "column_budget":
        group = [0, 1, scene.peaks, scene.peaks - 1]
        assert peak_counts[0] == [group[c % 4] for c in range(len(peak_counts[0]))]
        assert chip.counters["RUNS_DROPPED"] == 0 and not details[0]["ran_out"]
        # second frame: every fork's node moves in the column where the upper branches end, and nowhere else
        levels = (scene.peaks - 1) // 2
        counts = peak_counts[1]
        ends = [c for c in range(1, len(counts)) if counts[c - 1] == 2 * levels + 1 and counts[c] == levels + 1]
        assert len(ends) == 1, "column_budget: %d columns where the upper branches end" % len(ends)
        end = ends[0]
        moves = [model.run(config, [model.Frame(frames[1].columns[:length])]).frame_details[0]["tables"].moves
                 for length in (end, end + 1)]
        tables = details[1]["tables"]
        assert moves == [0, levels] and tables.moves == levels, "column_budget: moves %r" % moves
        assert not details[1]["skipped"] and not details[1]["ran_out"] and details[1]["labels"] == levels + 2
        assert all(tables.parent[label] == label for label in range(details[1]["labels"]))
        # each fork's label on both branches before the end, and X's own label beside them
        before, after = column_labels(chip)[1][end - 1:end + 1]
        assert None not in before and None not in after and set(before) == set(after)
        assert sorted(before.count(label) for label in set(before)) == [1] + [2] * levels
    if scene.name == "frame_gap":
        assert frames[0].gap == 0 and frames[0].columns == frames[1].columns
        assert not details[1]["skipped"] and details[0]["labels"] == details[1]["labels"] > 0
        assert details[0]["codes"] == details[1]["codes"]


def summary(scene, chip):
    parts = []
    for detail in chip.frame_details:
        text = "f%d:%dc/%dl" % (detail["frame"], detail["columns"], detail["labels"])
        if detail["skipped"]:
            text += "/skipped"
        if detail["discarded"]:
            text += "/cut"
        if "assignment" in detail:
            assigned = sum(line is not None for line in detail["assignment"]["lines"])
            text += "/%da" % assigned
        parts.append(text)
    return " ".join(parts)


def main():
    names = sys.argv[1:]
    # --keep-going writes the files of a scene whose checks fail, reports the failure and exits with 1 at the end
    keep_going = "--keep-going" in names
    names = [name for name in names if name != "--keep-going"]
    failed = []
    makers = scenes.SCENES
    if names[:1] == ["--peaks"]:
        peaks = int(names[1])
        names = names[2:]
        makers = [lambda make=make: make(peaks) for make in scenes.BUDGET_SCENES]
    if names[:1] == ["--walk"]:
        pieces = int(names[1])
        names = names[2:]
        makers = [lambda make=make: make(pieces) for make in scenes.WALK_SCENES]
    maxima = {"pairs": 0, "records": 0, "maps": 0, "frames": 0}
    print("%-21s %6s %7s %7s %5s %4s %3s  %s" % ("case", "frames", "pairs", "records", "maps", "L", "K",
                                                  "per frame: columns, labels, assigned"))
    for make in makers:
        scene = make()
        if names and scene.name not in names:
            continue
        frames, pixels, config, chip = build(scene)
        try:
            check(scene, frames, config, chip)
        except AssertionError as error:
            if not keep_going:
                raise
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("CHECK FAIL %s" % (str(error) or "%s: assertion at line %d" % (scene.name, line)), file=sys.stderr)
            failed.append(scene.name)
        assert len(pixels) < PAIRS_MAX

        folder = os.path.join(CASES, scene.name)
        os.makedirs(folder, exist_ok=True)
        frame_words = [(frame.gap << 24) | (frame.blanking << 16) | len(frame.columns) for frame in frames]
        config_words = [(0x02 << 16) | config.threshold, (0x03 << 16) | config.link_window,
                        (0x04 << 16) | config.min_points]
        limit_words = [word if word is not None else 0 for word in config.limits]
        register_words = registers(scene, config, chip)
        meta = [len(frames), len(pixels), len(chip.records), len(chip.maps), len(config_words),
                len(scene.limits), len(register_words), scene.seed, scene.first_limit]
        write(folder, "meta.hex", meta, 8)
        write(folder, "frames.hex", frame_words, 8)
        write(folder, "pixels.hex", pixels, 4)
        write(folder, "config.hex", config_words, 6)
        write(folder, "limits.hex", limit_words, 8)
        write(folder, "records.hex", chip.records, 2)
        write(folder, "maps.hex", chip.maps, 2)
        write(folder, "registers.hex", register_words, 12)

        maxima["pairs"] = max(maxima["pairs"], len(pixels))
        maxima["records"] = max(maxima["records"], len(chip.records))
        maxima["maps"] = max(maxima["maps"], len(chip.maps))
        maxima["frames"] = max(maxima["frames"], len(frames))
        print("%-21s %6d %7d %7d %5d %4d %3d  %s" % (scene.name, len(frames), len(pixels), len(chip.records),
                                                      len(chip.maps), len(scene.limits), len(register_words),
                                                      summary(scene, chip)))
    print("maxima: frames %d, pixel pairs %d, record bytes %d, map bytes %d" % (
        maxima["frames"], maxima["pairs"], maxima["records"], maxima["maps"]))
    if failed:
        print("written although their checks failed: %s" % " ".join(failed), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
