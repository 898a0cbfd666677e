#!/usr/bin/env python3
"""Compare shift timing under the tester clock alone and under the group clocks, at one corner."""

import sys

TOLERANCE = 0.001
GROUP_CLOCKS = {"scan_clk_g0", "scan_clk_g1", "scan_clk_g2", "scan_clk_g3"}


def value(text):
    if text == "inf":
        return float("inf")
    if text == "none":
        return None
    return float(text)


def load(path):
    clocks = {}
    ends = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) >= 3 and fields[1] == "corner":
                    corner = fields[2]
            elif fields[0] == "clock" and len(fields) == 7:
                clocks[fields[1]] = (fields[2].split(","), [value(x) for x in fields[3:]])
            elif fields[0] == "end" and len(fields) == 4:
                ends[fields[1]] = [value(x) for x in fields[2:]]
            else:
                sys.exit(f"clock groups: FAIL, line {number} of {path} not understood: {line.strip()}")
    if corner is None or not clocks or not ends:
        sys.exit(f"clock groups: FAIL, {path} has no corner, clock pins or endpoints")
    return corner, clocks, ends


def table_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("slow_", "fast_", "PASS ", "FAIL ", "STAGGER ")):
                rows.append(line.split())
    if not rows or rows[-1][0] != "STAGGER":
        sys.exit(f"clock groups: FAIL, {path} holds no finished stagger report")
    return rows


def compare_stagger(one_path, group_path):
    one_rows = table_rows(one_path)
    group_rows = table_rows(group_path)
    differences = []
    if len(one_rows) != len(group_rows):
        differences.append(f"{len(one_rows)} rows against {len(group_rows)}")
    for one, group in zip(one_rows, group_rows):
        same = len(one) == len(group)
        for one_field, group_field in zip(one, group):
            try:
                same = same and abs(float(one_field) - float(group_field)) <= TOLERANCE + 0.0005
            except ValueError:
                same = same and one_field == group_field
        if not same:
            differences.append(f"{' '.join(one)} | {' '.join(group)}")
    for text in differences[:20]:
        print(f"clock groups stagger: {text}")
    if differences:
        print(f"clock groups stagger: FAIL, {len(differences)} rows differ")
        sys.exit(1)
    print(f"clock groups stagger: {len(one_rows)} rows of the stagger report equal within "
          f"{TOLERANCE * 1000:.0f} ps, last {' '.join(group_rows[-1])}")
    print("clock groups stagger: PASS")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--stagger":
        compare_stagger(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py ONE_CLOCK.txt GROUPS.txt, or compare.py --stagger ONE_CLOCK.txt GROUPS.txt")
    corner, one_clocks, one_ends = load(sys.argv[1])
    group_corner, group_clocks, group_ends = load(sys.argv[2])
    findings = []
    kinds = {}

    def finding(kind, text):
        kinds[kind] = kinds.get(kind, 0) + 1
        if kinds[kind] <= 8:
            findings.append(text)

    if corner != group_corner:
        finding("corner", f"corners differ: {corner} and {group_corner}")

    # every register clock pin: the same pins, one clock each, equal arrivals
    by_clock = {}
    worst_arrival = 0.0
    for pin in sorted(set(one_clocks) | set(group_clocks)):
        if pin not in one_clocks or pin not in group_clocks:
            finding("pins", f"register clock pin {pin} in one declaration only")
            continue
        one_names, one_values = one_clocks[pin]
        group_names, group_values = group_clocks[pin]
        if one_names != ["scan_clk"]:
            finding("clocks", f"{pin} takes {','.join(one_names)} under the tester clock alone")
        if len(group_names) != 1 or group_names[0] not in GROUP_CLOCKS:
            finding("clocks", f"{pin} takes {','.join(group_names)} under the group clocks, not one group clock")
        by_clock[group_names[0]] = by_clock.get(group_names[0], 0) + 1
        for label, one, group in zip(("late rise", "early rise", "late fall", "early fall"), one_values, group_values):
            if one is None or group is None:
                if one != group:
                    finding("arrival", f"{pin} {label} arrival {one} against {group}")
                continue
            difference = abs(one - group)
            worst_arrival = max(worst_arrival, difference)
            if difference > TOLERANCE:
                finding("arrival", f"{pin} {label} arrival {one:.4f} against {group:.4f} ns")

    # every endpoint: the same slack or a smaller one
    counts = {"equal": 0, "worse": 0}
    for pin in sorted(one_ends):
        if pin not in group_ends:
            finding("untimed", f"endpoint {pin} is not timed under the group clocks")
            continue
        for label, one, group in zip(("setup", "hold"), one_ends[pin], group_ends[pin]):
            if one is None or group is None:
                if one != group:
                    finding("kinder", f"{pin} {label} slack {one} against {group}")
                continue
            if group > one + TOLERANCE:
                finding("kinder", f"{pin} {label} slack kinder: {one:.4f} against {group:.4f} ns")
            elif group < one - TOLERANCE:
                counts["worse"] += 1
            else:
                counts["equal"] += 1
    added = sorted(set(group_ends) - set(one_ends))
    added_timed = [pin for pin in added
                   if any(slack is not None and slack != float("inf") for slack in group_ends[pin])]
    counts["worse"] += len(added_timed)

    print(f"clock groups at {corner}: {len(one_clocks)} register clock pins "
          f"({', '.join(f'{name} {count}' for name, count in sorted(by_clock.items()))}), "
          f"largest arrival difference {worst_arrival * 1000:.1f} ps")
    print(f"clock groups at {corner}: {len(one_ends)} endpoints, {counts['equal']} slacks equal within "
          f"{TOLERANCE * 1000:.0f} ps, {counts['worse']} worse; {len(added)} endpoints only under the group clocks, "
          f"{len(added_timed)} of them timed ({', '.join(added[:4])}{' ...' if len(added) > 4 else ''})")
    for text in findings:
        print(f"clock groups at {corner}: {text}")
    if kinds:
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"clock groups at {corner}: FAIL, findings by kind: {summary}")
        sys.exit(1)
    print(f"clock groups at {corner}: PASS")


if __name__ == "__main__":
    main()
