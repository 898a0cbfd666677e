#!/usr/bin/env python3
"""Attribute every hold cell to the crossing and the mode and corner that need it.

usage: table.py CELLS GROUPS SCENE_FILE... > table
"""
import collections
import re
import sys


def unit(name):
    if name.startswith("port:"):
        return "port"
    match = re.match(r"u_core\.u_([a-z_0-9]+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"u_pad_([a-z_]+?)(_\d+)?/", name)
    if match:
        return "pad_" + match.group(1)
    return "top"


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    cells = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"cells: malformed line: {line!r}")
            name, master, area, driver, endpoints = fields
            # the database escapes brackets in names, the timer does not
            endpoints = [endpoint.replace("\\", "") for endpoint in endpoints.split(",")]
            cells.append((name, master, float(area), driver.replace("\\", ""), endpoints))
    if not cells:
        sys.exit("cells: no hold cell")
    groups = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"groups: malformed line: {line!r}")
            groups[fields[0].replace("\\", "")] = fields[1]

    # on a tie the functional mode is named, then the others in this order
    order = [f"{mode} {corner}" for mode in ("func", "bist", "shift", "capture") for corner in ("fast", "slow")]
    scenes = {}
    for path in sys.argv[3:]:
        match = re.search(r"scene_([a-z]+)_([a-z]+)\.tsv$", path)
        if not match:
            sys.exit(f"{path}: not a scene file")
        paths = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"{path}: malformed line: {line!r}")
                paths[fields[0]] = (float(fields[1]), fields[2])
        scenes[f"{match.group(1)} {match.group(2)}"] = paths
    if sorted(scenes) != sorted(order):
        sys.exit(f"expected the eight scenes of four modes at two corners, found {sorted(scenes)}")
    scenes = {scene: scenes[scene] for scene in order}

    def group(name):
        if name.startswith("port:"):
            return "port"
        return groups.get(instance(name), "comb")

    by_crossing = collections.defaultdict(lambda: [0, 0.0])
    by_scene = collections.defaultdict(lambda: [0, 0.0])
    by_master = collections.defaultdict(lambda: [0, 0.0])
    by_fanout = collections.defaultdict(lambda: [0, 0.0])
    unchecked = []
    for name, master, area, driver, endpoints in cells:
        best = None
        for scene, paths in scenes.items():
            for endpoint in endpoints:
                key = endpoint.replace("port:", "")
                if key in paths:
                    slack, start = paths[key]
                    if best is None or slack < best[0]:
                        best = (slack, scene, endpoint, start)
        if best is None:
            unchecked.append(name)
            continue
        slack, scene, endpoint, start = best
        start_name = start if "/" in start else "port:" + start
        crossing = (f"{group(start_name)} {unit(start_name)}", f"{group(endpoint)} {unit(endpoint)}", scene)
        for table, key in ((by_crossing, crossing), (by_scene, scene), (by_master, master),
                           (by_fanout, "one endpoint" if len(endpoints) == 1 else "ahead of a fan-out")):
            table[key][0] += 1
            table[key][1] += area
    if unchecked:
        sys.exit(f"{len(unchecked)} hold cells reach no timed endpoint, first {unchecked[0]}")

    total = sum(area for _, _, area, _, _ in cells)
    print(f"hold cells {len(cells)}, area {total:.1f} um2")
    print()
    print(f"{'master':<24} {'cells':>6} {'area_um2':>10}")
    for master, (count, area) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        print(f"{master:<24} {count:>6} {area:>10.1f}")
    print()
    print(f"{'placement':<24} {'cells':>6} {'area_um2':>10}")
    for key, (count, area) in sorted(by_fanout.items()):
        print(f"{key:<24} {count:>6} {area:>10.1f}")
    print()
    print(f"{'binding scene':<24} {'cells':>6} {'area_um2':>10}")
    for key, (count, area) in sorted(by_scene.items(), key=lambda item: -item[1][1]):
        print(f"{key:<24} {count:>6} {area:>10.1f}")
    print()
    print(f"{'launch':<24} {'capture':<24} {'scene':<14} {'cells':>6} {'area_um2':>10}")
    for (launch, capture, scene), (count, area) in sorted(by_crossing.items(), key=lambda item: -item[1][1]):
        print(f"{launch:<24} {capture:<24} {scene:<14} {count:>6} {area:>10.1f}")


main()
