#!/usr/bin/env python3
"""Random frames at peak level through the model's linker, merge engine and line assigner, checking the order
in which candidates reach the Viterbi pass.

Of two candidates that share columns where one lies above the other in every column that they share, the
upper one must come first; candidates of which one lies on both sides of the other in some column may come
in either order. Each frame has 64 columns of peak depths from one of two generators:

  branching  two to five lines, most of which fork once into two branches that move apart and may end,
             with pieces that start between the branches and pieces above and below the lines
  forks      lines that fork, end and start at random in every column, up to 16 peaks a column

Usage: order_check.py KIND FIRST_SEED FRAMES [PROCESSES]
Prints the number of frames and of candidate pairs out of order, and the first seeds that show one, and exits
with 1 when any pair is out of order.
"""
import multiprocessing
import sys

import clownfish_model as model
from scenes import Random

LINK_WINDOW = 0x400
MIN_POINTS = 8
COLUMNS = 64


def make_config(centre, slope):
    # line 0's window is a single depth that tilts by frame, so that start keys differ; the masks are all set
    limits = []
    for knot in range(model.KNOTS):
        depth = max(0, min(0x7FFF, centre + slope * 16 * knot))
        limits += [model.make_limit_word(depth, depth)] + [model.make_limit_word(0, 0x7FFF)] * (model.LINES - 1)
    return model.Config(link_window=LINK_WINDOW, limits=limits, min_points=MIN_POINTS)


def uniform(rng, low, high):
    return low + (high - low) * rng.below(1 << 16) / (1 << 16)


def branching(rng):
    tracks = []
    for _ in range(rng.between(2, 5)):
        c0 = rng.between(0, 40) if rng.below(3) == 0 else 0
        c1 = rng.between(min(c0 + 8, 63), 63) if rng.below(3) == 0 else 63
        d0 = uniform(rng, 80, 940)
        s = uniform(rng, -8, 8)

        def base(c, d0=d0, s=s, c0=c0):
            return d0 + s * (c - c0)

        if rng.below(5) < 3:
            cf = rng.between(c0 + 1, max(c0 + 1, min(c1 - 4, c0 + 30)))
            g = uniform(rng, 8, 20)
            w = uniform(rng, 40, 140)
            upper_end = c1 if rng.below(2) else rng.between(min(cf + 3, c1), c1)
            lower_end = c1 if rng.below(2) else rng.between(min(cf + 3, c1), c1)
            tracks.append((c0, cf - 1, base))
            tracks.append((cf, upper_end, lambda c, b=base, cf=cf, g=g, w=w: b(c) - min(w, 10 + g * (c - cf))))
            tracks.append((cf, lower_end, lambda c, b=base, cf=cf, g=g, w=w: b(c) + min(w, 10 + g * (c - cf))))
            for _ in range(rng.between(0, 2)):
                p0 = min(60, rng.between(cf + 3, max(cf + 3, c1 - 2)))
                p1 = rng.between(p0 + 2, 63)
                share = uniform(rng, -0.6, 0.6)
                tracks.append((p0, p1, lambda c, b=base, share=share, cf=cf, g=g, w=w:
                               b(c) + share * min(w, 10 + g * (c - cf))))
        else:
            tracks.append((c0, c1, base))
        for _ in range(rng.between(0, 2)):
            p0 = rng.between(c0, min(c1, 60))
            p1 = rng.between(p0 + 2, 63)
            off = (1 if rng.below(2) else -1) * uniform(rng, 30, 70)
            tracks.append((p0, p1, lambda c, b=base, off=off: b(c) + off * 1.6))
    return [sorted(f(c) for c0, c1, f in tracks if c0 <= c <= c1) for c in range(COLUMNS)]


def forks(rng):
    tracks = []

    def start(d, s):
        tracks.append({"d": d, "s": s, "alive": True})

    for _ in range(rng.between(1, 5)):
        start(uniform(rng, 60, 960), uniform(rng, -12, 12))
    columns = []
    for _ in range(COLUMNS):
        for track in list(tracks):
            if not track["alive"]:
                continue
            r = rng.below(100)
            if r < 3:
                track["alive"] = False
            elif r < 9:
                off = uniform(rng, 8, 24) * (1 if rng.below(2) else -1)
                start(track["d"] + off, track["s"] + off / 4)
                track["s"] -= off / 4
            if rng.below(100) < 5:
                track["s"] = uniform(rng, -12, 12)
        if rng.below(4) == 0:
            start(uniform(rng, 60, 960), uniform(rng, -12, 12))
        depths = []
        for track in tracks:
            if track["alive"]:
                if not 20 < track["d"] < 1000:
                    track["alive"] = False
                    continue
                depths.append(track["d"])
        columns.append(sorted(depths))
        for track in tracks:
            if track["alive"]:
                track["d"] += track["s"]
    return columns


GENERATORS = {"branching": branching, "forks": forks}


def frame(kind, seed):
    rng = Random(seed)
    depths = GENERATORS[kind](rng)
    # peaks closer than 8 pixels are one, and a column holds at most 16
    columns = []
    for column in depths:
        kept = []
        for d in column:
            if 20 < d < 1000 and (not kept or d - kept[-1] >= 8):
                kept.append(d)
        while len(kept) > model.PEAKS:
            kept.pop(rng.below(len(kept)))
        columns.append([int(d * 32) for d in kept])
    return columns, make_config(rng.between(100, 900) * 32, rng.between(-8, 8) * 2)


def run(kind, seed):
    columns, config = frame(kind, seed)
    tables = model.Tables()
    previous = None
    labels = []
    for column, depths in enumerate(columns):
        current = [{"depth": d, "mask": 0xFF, "label": None} for d in depths]
        if previous is not None:
            model.link_column(config, tables, previous, current, column)
            labels.append([peak["label"] for peak in previous])
        tables.column_end(len(current))
        previous = current
    labels.append([peak["label"] for peak in previous])
    codes, assignment = model.assign(config, tables, len(tables.parent))
    return out_of_order(tables, labels, assignment["order"])


def out_of_order(tables, labels, order):
    place = {label: index for index, label in enumerate(order)}
    relation = {}
    for column in labels:
        rows = {}
        for row, label in enumerate(column):
            if label is None:
                continue
            root = tables.find(label)
            if root in place:
                rows.setdefault(root, []).append(row)
        roots = sorted(rows)
        for i, a in enumerate(roots):
            for b in roots[i + 1:]:
                if max(rows[a]) < min(rows[b]):
                    seen = "above"
                elif max(rows[b]) < min(rows[a]):
                    seen = "below"
                else:
                    seen = "both"
                relation.setdefault((a, b), set()).add(seen)
    wrong = []
    for (a, b), seen in relation.items():
        if seen == {"above"} and place[a] > place[b]:
            wrong.append((a, b))
        elif seen == {"below"} and place[b] > place[a]:
            wrong.append((b, a))
    return wrong


def chunk(arguments):
    kind, first, count = arguments
    found = []
    for seed in range(first, first + count):
        wrong = run(kind, seed)
        if wrong:
            found.append((seed, wrong))
    return found


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in GENERATORS:
        print(__doc__)
        return 2
    kind, first, frames = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    processes = int(sys.argv[4]) if len(sys.argv) == 5 else 1
    step = (frames + processes - 1) // processes
    parts = [(kind, first + k, min(step, frames - k)) for k in range(0, frames, step)]
    with multiprocessing.Pool(processes) as pool:
        found = [item for part in pool.map(chunk, parts) for item in part]
    pairs = sum(len(wrong) for seed, wrong in found)
    print("order check %s: %d frames from seed %d, %d with candidates out of order, %d pairs" % (
        kind, frames, first, len(found), pairs))
    for seed, wrong in found[:10]:
        print("  seed %d: upper before lower expected for %s" % (seed, wrong))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
