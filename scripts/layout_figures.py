#!/usr/bin/env python3

import argparse
import os
import re
import sys

FILLER = re.compile(r"fill|decap")
NUMBER = r"-?\d+(?:\.\d+)?"


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    """Size of each site and macro, and which macros are blocks."""
    sites, sizes, blocks = {}, {}, set()
    for path in paths:
        kind, name = None, None
        with open(path) as lef:
            for raw in lef:
                words = raw.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    kind, name = words[0], words[0]
                elif words[0] in ("SITE", "MACRO") and kind is None:
                    kind, name = words[0], words[1]
                elif kind in ("SITE", "MACRO") and words[0] == "SIZE":
                    (sites if kind == "SITE" else sizes)[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "COVER", "PAD"):
                    blocks.add(name)
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind, name = None, None
    return sites, sizes, blocks


# DEF
def utilization(path, sites, sizes, blocks):
    """Standard-cell area over the rows, fill left out."""
    unit, row_area, cell_area, cells = None, 0.0, 0.0, 0
    missing = set()
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "ROW":
                site = words[2]
                if site not in sites:
                    raise InputError("%s: site %s has no size in the LEFs" % (path, site))
                count = int(words[words.index("DO") + 1]) * int(words[words.index("BY") + 1])
                row_area += count * sites[site][0] * sites[site][1]
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section and words[0] == "-":
                master = words[2]
                if master not in sizes:
                    missing.add(master)
                elif master not in blocks and not FILLER.search(master):
                    cell_area += sizes[master][0] * sizes[master][1]
                    cells += 1
    if unit is None:
        raise InputError("%s has no UNITS" % path)
    if missing:
        raise InputError("%s: no LEF size for %s" % (path, " ".join(sorted(missing)[:5])))
    if row_area == 0:
        raise InputError("%s has no rows" % path)
    return cells, cell_area, 100 * cell_area / row_area


# CLOCK REPORT
def clock_figures(path, corners):
    """Per corner and clock: insertion delay from and to, and skew, from the rise latency report.

    Each corner holds a skew report and then a latency report, a block for each clock."""
    found, kind, clock, edge = [], None, None, None
    with open(path) as handle:
        lines = [(number, line.strip()) for number, line in enumerate(handle.read().splitlines(), 1)]
    lines = [(number, text) for number, text in lines if text and not text.startswith("[") and set(text) - set("-")]
    for index, (number, text) in enumerate(lines):
        match = re.fullmatch(r"Clock (\S+)", text)
        if match:
            clock, edge = match.group(1), None
            following = lines[index + 1][1] if index + 1 < len(lines) else ""
            block = "latency" if re.fullmatch(r"(rise|fall) -> (rise|fall)", following) else "skew"
            if block == "skew" and kind != "skew":
                found.append({})
            if not found:
                raise InputError("%s line %d: a latency report before any skew report" % (path, number))
            kind = block
            found[-1].setdefault(clock, {})
            continue
        if clock is None:
            raise InputError("%s line %d: '%s' before any clock" % (path, number, text))
        values = found[-1][clock]
        if kind == "latency" and re.fullmatch(r"(rise|fall) -> (rise|fall)", text):
            edge = text
            continue
        if kind == "skew" and re.fullmatch(r"%s (source latency|target latency|clock uncertainty|CRPR).*" % NUMBER, text):
            continue
        if kind == "skew" and re.fullmatch(r"No launch/capture paths found\.?", text):
            continue
        match = re.fullmatch(r"(%s) setup skew" % NUMBER, text)
        if kind == "skew" and match:
            values["setup_skew"] = float(match.group(1))
            continue
        if kind == "latency" and (re.fullmatch(r"min\s+max", text) or re.search(r"(source|network) latency", text)):
            continue
        match = re.fullmatch(r"(%s)\s+(%s) latency" % (NUMBER, NUMBER), text)
        if kind == "latency" and match:
            if edge == "rise -> rise":
                values["latency"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.fullmatch(r"(%s) skew" % NUMBER, text)
        if kind == "latency" and match:
            if edge == "rise -> rise":
                values["skew"] = float(match.group(1))
            continue
        raise InputError("%s line %d: unexpected '%s'" % (path, number, text))
    if len(found) != len(corners):
        raise InputError("%s holds %d corners, %d expected (%s)" % (path, len(found), len(corners), " ".join(corners)))
    figures = []
    for name, clocks in zip(corners, found):
        for clock, values in clocks.items():
            if "latency" not in values or "skew" not in values:
                raise InputError("%s: no rise latency for %s at %s" % (path, clock, name))
            figures.append((name, clock, values["latency"], values["skew"]))
    return figures


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "CLOCK_REPORT"),
                        help="a level, its final DEF and the clock report of its final database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the sites, cells and macros")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners in the order of the clock reports")
    args = parser.parse_args()

    for path in args.lef:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1
    sites, sizes, blocks = read_lefs(args.lef)
    rows, failures = [], []
    for name, def_file, clock_report in args.level:
        missing = [path for path in (def_file, clock_report) if not os.path.isfile(path)]
        if missing:
            for path in missing:
                print("FAIL  %s: missing input %s" % (name, path))
            failures.append(name)
            continue
        try:
            cells, area, used = utilization(def_file, sites, sizes, blocks)
            figures = clock_figures(clock_report, args.corners)
        except (InputError, ValueError, IndexError) as error:
            print("FAIL  %s: %s" % (name, error))
            failures.append(name)
            continue
        for index, (corner, clock, (early, late), skew) in enumerate(figures):
            first = index == 0
            rows.append([name if first else "", "{:,}".format(cells) if first else "", "%.1f" % used if first else "",
                         clock, corner, "%.2f to %.2f" % (early, late), "%.2f" % skew])

    title = "Layout figures"
    print(title)
    print("-" * len(title))
    print()
    print("Utilization is the standard-cell area, fill left out, over the rows. Insertion delay runs from the clock")
    print("pin to the clock pins of registers and macros, and skew is the spread of those arrivals (rising edge).")
    print()
    if rows:
        print(rst_table(["level", "cells", "utilization (%)", "clock", "corner", "insertion delay (ns)", "skew (ns)"], rows))
        print()
    if failures:
        print("FAIL  no figures for %s" % ", ".join(failures))
        return 1
    print("ok    figures for %s" % ", ".join(level[0] for level in args.level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
