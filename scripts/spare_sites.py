#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reach import Floor  # noqa: E402


def read_query(path):
    query = {"rows": [], "keepouts": [], "blocks": [], "vertical_blocks": [], "registers": [], "groups": [],
             "mix": {}}
    boxes = {"keepout": "keepouts", "block": "blocks", "vblock": "vertical_blocks"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            try:
                if kind == "row":
                    query["rows"].append(tuple(float(v) for v in values[:4]))
                elif kind in boxes:
                    query[boxes[kind]].append(tuple(float(v) for v in values[:4]))
                elif kind == "register":
                    query["registers"].append((values[0], float(values[1]), float(values[2])))
                elif kind == "mix":
                    query["mix"][values[0]] = int(values[1])
                elif kind == "group":
                    # group PATTERN... demand KEY COUNT ...; a key is patterns joined by |
                    split = values.index("demand")
                    demand = [(values[i].split("|"), int(values[i + 1])) for i in range(split + 1, len(values), 2)]
                    query["groups"].append((values[:split], demand))
                elif kind == "footprint":
                    query[kind] = tuple(float(v) for v in values[:2])
                elif kind in ("distance", "gap", "step"):
                    query[kind] = float(values[0])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"spare_sites: line {number} of {path} not understood: {line.rstrip()}")
    for key in ("footprint", "distance", "gap", "step"):
        if key not in query:
            sys.exit(f"spare_sites: {path} gives no {key}")
    if not query["rows"] or not query["registers"] or not query["mix"]:
        sys.exit(f"spare_sites: {path} gives no rows, registers or mix")
    return query


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def candidates(query):
    width, height = query["footprint"]
    step = query["step"]
    rows = sorted(query["rows"], key=lambda row: (row[0], row[1]))
    row_height = min(row[3] for row in rows)
    spans = {}
    for y, x0, x1, _ in rows:
        spans.setdefault(round(y, 3), []).append((x0, x1))
    levels = round(height / row_height)

    def fits(x, y):
        for level in range(levels):
            pieces = spans.get(round(y + level * row_height, 3), [])
            if not any(x0 <= x and x + width <= x1 for x0, x1 in pieces):
                return False
        box = (x, y, x + width, y + height)
        return not any(overlaps(box, keepout) for keepout in query["keepouts"])

    sites = []
    last_y = None
    for y in sorted(spans):
        if last_y is not None and y - last_y < step / 2:
            continue
        last_y = y
        for x0, x1 in sorted(spans[y]):
            x = x0
            while x + width <= x1:
                if fits(x, y):
                    sites.append((x, y))
                x += step
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("query")
    parser.add_argument("clusters")
    args = parser.parse_args()

    query = read_query(args.query)
    width, height = query["footprint"]
    distance = query["distance"]
    gap = query["gap"]
    registers = query["registers"]
    points = [(x, y) for _, x, y in registers]
    sites = candidates(query)
    if not sites:
        sys.exit("spare_sites: no row has room for a cluster")

    xs = [row[1] for row in query["rows"]] + [row[2] for row in query["rows"]]
    ys = [row[0] for row in query["rows"]] + [row[0] + row[3] for row in query["rows"]]
    floor = Floor(query["blocks"], query["vertical_blocks"], (min(xs), min(ys), max(xs), max(ys)))

    def centre(site):
        return site[0] + width / 2, site[1] + height / 2

    def reach(site):
        mask = 0
        for index, value in enumerate(floor.distances(*centre(site), points, distance)):
            if value is not None:
                mask |= 1 << index
        return mask

    masks = [reach(site) for site in sites]
    chosen = []

    def free(site):
        box = (site[0] - gap, site[1] - gap, site[0] + width + gap, site[1] + height + gap)
        return not any(overlaps(box, (x, y, x + width, y + height)) for x, y in chosen)

    # COVER
    uncovered = (1 << len(registers)) - 1
    while uncovered:
        best, best_count = None, 0
        for index, site in enumerate(sites):
            count = bin(masks[index] & uncovered).count("1")
            if count > best_count and free(site):
                best, best_count = index, count
        if best is None:
            names = [registers[i][0] for i in range(len(registers)) if uncovered >> i & 1]
            sys.exit(f"spare_sites: {len(names)} registers out of reach of any free site, such as {names[0]}")
        chosen.append(sites[best])
        uncovered &= ~masks[best]
    covered = len(chosen)

    # GROUP DEMANDS
    # A cluster counts for a group when it reaches every register of it.
    mix = query["mix"]
    for patterns, demand in query["groups"]:
        members = 0
        for index, (name, _, _) in enumerate(registers):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                members |= 1 << index
        if not members:
            sys.exit(f"spare_sites: no register matches the group {' '.join(patterns)}")
        needed = 0
        for keys, count in demand:
            held = sum(number for master, number in mix.items() if any(fnmatch.fnmatchcase(master, k) for k in keys))
            if held == 0:
                sys.exit(f"spare_sites: the mix holds no {'|'.join(keys)}")
            needed = max(needed, math.ceil(count / held))
        serving = [index for index, site in enumerate(sites) if masks[index] & members == members]
        chosen_set = set(chosen)
        count = sum(1 for index in serving if sites[index] in chosen_set)
        while count < needed:
            options = [index for index in serving if sites[index] not in chosen_set and free(sites[index])]
            if not options:
                sys.exit(f"spare_sites: {count} of {needed} clusters fit within reach of the group {' '.join(patterns)}")
            best = max(options, key=lambda index: bin(masks[index]).count("1"))
            chosen.append(sites[best])
            chosen_set.add(sites[best])
            count += 1
        print(f"spare_sites: group {' '.join(patterns)}: {bin(members).count('1')} registers, "
              f"{count} clusters within reach of all, {needed} needed")

    worst = 0.0
    reached = [floor.distances(*centre(site), points, distance) for site in chosen]
    for index, (name, _, _) in enumerate(registers):
        values = [row[index] for row in reached if row[index] is not None]
        if not values:
            sys.exit(f"spare_sites: {name} is out of reach")
        worst = max(worst, min(values))
    print(f"spare_sites: {len(sites)} free sites, {covered} clusters cover {len(registers)} registers, "
          f"{len(chosen) - covered} more for groups, worst wire distance {worst:.1f} um")
    with open(args.clusters, "w") as handle:
        for x, y in chosen:
            handle.write(f"cluster {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
