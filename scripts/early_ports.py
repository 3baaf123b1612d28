#!/usr/bin/env python3

import argparse
import sys

from layout_figures import rst_table


class InputError(Exception):
    pass


def read_arrivals(paths):
    """Clock arrival of each register by corner, from lines of corner, instance, pin and arrival in ns."""
    arrivals = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4:
                    raise InputError("%s line %d: expected corner, instance, pin and arrival" % (path, number))
                corner, instance, pin, arrival = words
                try:
                    value = float(arrival)
                except ValueError:
                    raise InputError("%s line %d: arrival '%s' is not a number" % (path, number, arrival))
                registers = arrivals.setdefault(corner, {})
                if instance in registers:
                    raise InputError("%s line %d: %s appears twice at the %s corner" % (path, number, instance, corner))
                registers[instance] = (pin, value)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="arrival tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit", type=float, default=0.300, help="largest distance from the group's mean (ns)")
    parser.add_argument("--group", default="early port registers")
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.tables)
    except (OSError, InputError) as error:
        print("FAIL  %s" % error)
        return 1

    rows, failures = [], []
    for corner in args.corners:
        registers = arrivals.get(corner)
        if not registers:
            failures.append("no arrivals at the %s corner" % corner)
            continue
        values = [value for _, value in registers.values()]
        mean = sum(values) / len(values)
        offsets = sorted(((value - mean, name) for name, (_, value) in registers.items()),
                         key=lambda item: -abs(item[0]))
        rows.append([corner, str(len(values)), "%.3f" % min(values), "%.3f" % max(values), "%.3f" % mean,
                     "%.3f" % abs(offsets[0][0])])
        outside = [(offset, name) for offset, name in offsets if abs(offset) > args.limit]
        for offset, name in outside[:10]:
            failures.append("%s: %s arrives %+.3f ns from the mean" % (corner, name, offset))
        if len(outside) > 10:
            failures.append("%s: %d more registers outside %.3f ns" % (corner, len(outside) - 10, args.limit))
    extra = sorted(set(arrivals) - set(args.corners))
    if extra:
        failures.append("arrivals at unexpected corners: %s" % " ".join(extra))

    title = "Clock arrival at the %s" % args.group
    print(title)
    print("-" * len(title))
    print()
    print("Late rising-edge arrival at each register's clock pin, derates included. Every register must lie")
    print("within %.3f ns of the group's mean at each corner." % args.limit)
    print()
    if rows:
        print(rst_table(["corner", "registers", "min (ns)", "max (ns)", "mean (ns)", "worst distance (ns)"], rows))
        print()
    if failures:
        for failure in failures:
            print("FAIL  %s" % failure)
        return 1
    print("ok    %s within %.3f ns of their mean at %s" % (args.group, args.limit, ", ".join(args.corners)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
