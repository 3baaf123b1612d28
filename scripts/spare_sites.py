#!/usr/bin/env python3
"""Pick the lower-left corners of the spare-cell clusters of one level.

Reads the query that the spare stage writes (rows, keepouts, registers,
groups, the cluster's footprint and capacity, the planned distance) and
writes one 'cluster X Y' line a cluster. Clusters are chosen greedily until
every register lies within the distance of a cluster's centre, then added
next to each group's registers until the group's demand is met.
"""
import argparse
import fnmatch
import sys


def read_query(path):
    query = {"rows": [], "keepouts": [], "registers": [], "groups": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            try:
                if kind == "row":
                    query["rows"].append(tuple(float(v) for v in values[:4]))
                elif kind == "keepout":
                    query["keepouts"].append(tuple(float(v) for v in values[:4]))
                elif kind == "register":
                    query["registers"].append((values[0], float(values[1]), float(values[2])))
                elif kind == "group":
                    query["groups"].append((values[0], int(values[1]), int(values[2])))
                elif kind in ("footprint", "capacity"):
                    query[kind] = tuple(float(v) for v in values[:2])
                elif kind in ("distance", "gap", "step"):
                    query[kind] = float(values[0])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"spare_sites: line {number} of {path} not understood: {line.rstrip()}")
    for key in ("footprint", "capacity", "distance", "gap", "step"):
        if key not in query:
            sys.exit(f"spare_sites: {path} gives no {key}")
    if not query["rows"] or not query["registers"]:
        sys.exit(f"spare_sites: {path} gives no rows or no registers")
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
    for y in sorted(spans):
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
    sites = candidates(query)
    if not sites:
        sys.exit("spare_sites: no row has room for a cluster")

    def centre(site):
        return site[0] + width / 2, site[1] + height / 2

    def reach(site):
        cx, cy = centre(site)
        mask = 0
        for index, (_, x, y) in enumerate(registers):
            if abs(x - cx) + abs(y - cy) <= distance:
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
    flops, gates = query["capacity"]
    for pattern, need_flops, need_gates in query["groups"]:
        members = [(x, y) for name, x, y in registers if fnmatch.fnmatchcase(name, pattern)]
        if not members:
            sys.exit(f"spare_sites: no register matches the group {pattern}")
        gx = sum(x for x, _ in members) / len(members)
        gy = sum(y for _, y in members) / len(members)

        def near(site):
            cx, cy = centre(site)
            return abs(cx - gx) + abs(cy - gy)

        while True:
            count = sum(1 for site in chosen if near(site) <= distance)
            if count * flops >= need_flops and count * gates >= need_gates:
                break
            options = [site for site in sites if free(site) and near(site) <= distance]
            if not options:
                sys.exit(f"spare_sites: no free site within {distance} um of the group {pattern}")
            chosen.append(min(options, key=near))
        print(f"spare_sites: group {pattern}: {len(members)} registers, centroid ({gx:.1f}, {gy:.1f}), "
              f"{count} clusters within {distance:.0f} um")

    worst = 0.0
    for _, x, y in registers:
        worst = max(worst, min(abs(x - centre(site)[0]) + abs(y - centre(site)[1]) for site in chosen))
    print(f"spare_sites: {len(sites)} free sites, {covered} clusters cover {len(registers)} registers, "
          f"{len(chosen) - covered} more for groups, worst distance {worst:.1f} um")
    with open(args.clusters, "w") as handle:
        for x, y in chosen:
            handle.write(f"cluster {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
